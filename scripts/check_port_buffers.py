# ============================================================================
# check_port_buffers.py -- every input port drives a single buffer
# ============================================================================
"""Every signal input of a level, other than its clocks, drives at most one
pin, and that pin is a buffer's (BUF*) or a hold buffer's (HB*) input. The
clocks, named by the level's create_clock, drive their trees' roots. An
input that the design leaves unloaded passes and is listed.

Run under OpenROAD's Python:  openroad -python check_port_buffers.py LEVEL ODB
"""

import os
import re
import sys
from pathlib import Path

import odb

LEVELS = ("channel_tile", "trigger_top")
BUFFERS = ("BUF", "HB")


def clock_ports(level):
    text = Path(f"constraints/{level}/func.sdc").read_text()
    ports = set(re.findall(r"^create_clock\b.*\[get_ports\s+\{?([\w\[\]]+)\}?\]", text, re.M))
    if not ports:
        print(f"FAIL constraints/{level}/func.sdc creates no clock on a port")
        sys.stdout.flush()
        os._exit(1)
    return ports


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in LEVELS:
        print(f"FAIL usage: {__doc__.splitlines()[-1].strip()}")
        return 1
    level, path = sys.argv[1], Path(sys.argv[2])
    if not path.is_file():
        print(f"FAIL {path} is missing")
        return 1
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    block = database.getChip().getBlock()
    clocks = clock_ports(level)

    failures = []
    buffered = 0
    unloaded = []
    for bterm in block.getBTerms():
        if bterm.getIoType() != "INPUT" or bterm.getSigType() != "SIGNAL" or bterm.getName() in clocks:
            continue
        net = bterm.getNet()
        loads = [iterm for iterm in net.getITerms()] if net is not None else []
        if not loads:
            unloaded.append(bterm.getName())
            continue
        masters = [iterm.getInst().getMaster().getName() for iterm in loads]
        if len(loads) == 1 and masters[0].startswith(BUFFERS):
            buffered += 1
            continue
        shown = ", ".join(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()} ({master})"
                          for iterm, master in list(zip(loads, masters))[:3])
        failures.append(f"{bterm.getName()} drives {len(loads)} pins: {shown}")

    for failure in failures:
        print(f"FAIL {level} input {failure}")
    print(f"{level} {path}: {buffered} inputs drive one buffer each; {len(failures)} drive more or another cell; "
          f"clocks left to their trees: {' '.join(sorted(clocks))}; unloaded: {' '.join(unloaded) or 'none'}")
    if failures:
        print(f"{level}: {len(failures)} failed")
        return 1
    print(f"PASS {level}: no input port drives more than its buffer")
    return 0


if __name__ == "__main__":
    status = main()
    # OpenROAD's Python reports any SystemExit as a failure, so the process
    # ends here with the verdict as its status
    sys.stdout.flush()
    os._exit(status)
