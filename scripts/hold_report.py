#!/usr/bin/env python3
# ============================================================================
# hold_report.py -- tables of added cells, hold endpoints and power by group
# ============================================================================
#
# Reads the TSVs that scripts/cell_classes.tcl, scripts/hold_classes.tcl and
# scripts/hold_buffers.tcl write from a build's saved databases, and
# sign-off's per-instance power table (power/instances.tsv of a signoff
# run), and prints reStructuredText tables:
#
#   cells      instances by class at each stage, with resizes and threshold
#              swaps of the floorplan's cells
#   endpoints  hold endpoints under the margin before repair, by class:
#              count, worst and total slack, mean skew, units
#   buffers    hold buffers by the class of the endpoints that they delay
#   power      power by group: clock network, registers, combinational,
#              hold buffers
#   correlation  FF hold under sign-off's extraction less the flow's
#              estimate, at endpoints grouped by the estimate's slack
#
# Every input named must exist and parse; a missing file or an unknown
# column stops the report with an error.

import argparse
import collections
import csv
import re
import sys


def read_tsv(path, columns):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if rows:
        missing = [c for c in columns if c not in rows[0]]
        if missing:
            sys.exit(f"error: {path} lacks columns {', '.join(missing)}")
    return rows


def table(header, rows):
    widths = [max(len(str(x)) for x in column) for column in zip(header, *rows)]
    rule = " ".join("=" * w for w in widths)
    lines = [rule, " ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    for row in rows:
        lines.append(" ".join(str(x).ljust(w) for x, w in zip(row, widths)))
    lines.append(rule)
    return "\n".join(lines)


def pairs(items, what):
    result = []
    for item in items:
        if "=" not in item:
            sys.exit(f"error: {what} wants LABEL=FILE, not {item}")
        label, path = item.split("=", 1)
        result.append((label, path))
    return result


# ----------------------------------------------------------------------------
# Cells by class and stage
# ----------------------------------------------------------------------------

def flavour(cell):
    match = re.match(r"^(.*)_ASAP7_75t_(\w+)$", cell)
    return match.groups() if match else (cell, "")


def cells_report(stages):
    counts = []
    base = None
    for label, path in stages:
        rows = read_tsv(path, ["instance", "cell", "class"])
        count = collections.Counter(r["class"] for r in rows)
        cells = {r["instance"]: r["cell"] for r in rows}
        resized = swapped = 0
        if base is None:
            base = cells
        else:
            for name, cell in cells.items():
                old = base.get(name)
                if old is None or old == cell:
                    continue
                old_base, old_tag = flavour(old)
                new_base, new_tag = flavour(cell)
                if old_base == new_base and old_tag != new_tag:
                    swapped += 1
                else:
                    resized += 1
        count["resized (of the floorplan's cells)"] = resized
        count["threshold swapped"] = swapped
        counts.append((label, count))
    classes = ["synthesised", "hold buffer", "clock tree", "repair buffer",
               "port buffer", "other", "tap and edge", "fill",
               "resized (of the floorplan's cells)", "threshold swapped"]
    for _, count in counts:
        for key in count:
            if key not in classes:
                sys.exit(f"error: unknown cell class {key}")
    rows = [[c] + [f"{count[c]:,}" for _, count in counts] for c in classes]
    logic = [sum(count[c] for c in classes[:6]) for _, count in counts]
    rows.append(["logic cells (no tap, edge or fill)"] + [f"{n:,}" for n in logic])
    return table(["Class"] + [label for label, _ in counts], rows)


# ----------------------------------------------------------------------------
# Hold endpoints by class
# ----------------------------------------------------------------------------

def endpoint_class(row):
    pin, cell, start = row["end_pin"], row["end_cell"], row["start_kind"]
    if pin == "port":
        return "output port"
    if cell.startswith("ICG"):
        return "clock gate enable"
    if pin == "SE":
        return "scan enable (SE pins)"
    if pin == "SI":
        if start == "port":
            return "shift: chain head from scan_in"
        if row["launch_gate"] == row["capture_gate"]:
            return "shift: link inside one gate branch"
        return "shift: link across gate branches"
    if start == "port":
        return "input " + re.sub(r"\[\d+\]$", "", row["start"])
    leaf = "same leaf" if row["launch_leaf"] == row["capture_leaf"] else "other leaf"
    gate = "same gate" if row["launch_gate"] == row["capture_gate"] else "other gate"
    return f"functional: {leaf}, {gate}"


def unit_of(name):
    match = re.match(r"^(u_\w+)", name.replace("\\", ""))
    return match.group(1) if match else "(top)"


def endpoints_report(path):
    rows = read_tsv(path, ["endpoint", "end_pin", "end_cell", "start", "start_kind",
                           "slack_ps", "launch_ps", "capture_ps", "launch_leaf",
                           "capture_leaf", "launch_gate", "capture_gate"])
    groups = collections.defaultdict(list)
    for row in rows:
        groups[endpoint_class(row)].append(row)
    out = []
    for key, members in sorted(groups.items(), key=lambda kv: sum(float(r["slack_ps"]) for r in kv[1])):
        slacks = [float(r["slack_ps"]) for r in members]
        skews = [float(r["capture_ps"]) - float(r["launch_ps"]) for r in members
                 if r["launch_ps"] not in ("-", "") and r["capture_ps"] not in ("-", "")]
        negative = sum(1 for s in slacks if s < 0)
        units = collections.Counter(unit_of(r["endpoint"]) for r in members)
        top = ", ".join(f"{u} {n}" for u, n in units.most_common(3))
        out.append([key, len(members), negative, f"{min(slacks):+.1f}", f"{sum(slacks):+,.0f}",
                    f"{sum(skews) / len(skews):+.1f}" if skews else "--", top])
    slacks = [float(r["slack_ps"]) for r in rows]
    out.append(["all", len(rows), sum(1 for s in slacks if s < 0),
                f"{min(slacks):+.1f}" if slacks else "--", f"{sum(slacks):+,.0f}", "", ""])
    return table(["Class", "Endpoints", "Negative", "Worst (ps)", "Total (ps)",
                  "Skew (ps)", "Units (most endpoints)"], out), {r["endpoint"].replace("\\", ""): r for r in rows}


# ----------------------------------------------------------------------------
# Hold buffers by what they delay
# ----------------------------------------------------------------------------

def buffers_report(stages, endpoints):
    counts = []
    for label, path in stages:
        rows = read_tsv(path, ["buffer", "cell", "head_kind", "head", "sinks",
                               "sink_pins", "sink_cells"])
        count = collections.Counter()
        cells = collections.Counter()
        for row in rows:
            cells[row["cell"]] += 1
            sinks = row["sinks"].replace("\\", "").split(",")
            pins = row["sink_pins"].split(",")
            keys = set()
            for sink, pin in zip(sinks, pins):
                if pin == "port":
                    keys.add("output port")
                    continue
                end = endpoints.get(f"{sink}/{pin}")
                if end is not None:
                    keys.add(endpoint_class(end))
            if len(keys) == 1:
                count[keys.pop()] += 1
            elif keys:
                count["several classes"] += 1
            elif row["head_kind"] == "port":
                count["input " + re.sub(r"\[\d+\]$", "", row["head"]) + " (before its port buffer)"] += 1
            else:
                count["functional, through logic to an endpoint over the margin"] += 1
        counts.append((label, count, cells))
    keys = sorted(set().union(*[c.keys() for _, c, _ in counts]),
                  key=lambda k: -max(c[k] for _, c, _ in counts))
    rows = [[k] + [f"{c[k]:,}" for _, c, _ in counts] for k in keys]
    rows.append(["all"] + [f"{sum(c.values()):,}" for _, c, _ in counts])
    cell_names = sorted(set().union(*[c.keys() for _, _, c in counts]))
    for name in cell_names:
        rows.append([f"cell {name}"] + [f"{cells[name]:,}" for _, _, cells in counts])
    return table(["Delays (class of endpoint)"] + [label for label, _, _ in counts], rows)


# ----------------------------------------------------------------------------
# Power by group
# ----------------------------------------------------------------------------

def power_group(name, cell):
    leaf = name.split("/")[-1]
    if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "tap and fill"
    if leaf.startswith("hold"):
        return "hold buffers"
    if leaf.startswith(("clkbuf", "clkload", "delaybuf")) or cell.startswith("ICG"):
        return "clock network (tree and gates)"
    if cell.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "registers"
    if not cell.endswith(("_L", "_SL", "_R")) or "ASAP7" not in cell:
        return "hardened blocks"
    return "combinational and other buffers"


def power_report(levels):
    out = []
    for label, path in levels:
        rows = read_tsv(path, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"])
        groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        for row in rows:
            group = groups[power_group(row["instance"], row["cell"])]
            group[0] += 1
            for i, key in enumerate(["internal_w", "switching_w", "leakage_w", "total_w"]):
                try:
                    group[i + 1] += float(row[key])
                except ValueError:
                    sys.exit(f"error: {path}: {row['instance']} has {key} = {row[key]!r}")
        total = sum(g[4] for g in groups.values())
        for key in sorted(groups):
            g = groups[key]
            out.append([label, key, f"{g[0]:,}", f"{g[1] * 1e3:.3f}", f"{g[2] * 1e3:.3f}",
                        f"{g[3] * 1e3:.4f}", f"{g[4] * 1e3:.3f}", f"{100 * g[4] / total:.1f}%"])
        out.append([label, "all", f"{sum(g[0] for g in groups.values()):,}", "", "", "",
                    f"{total * 1e3:.3f}", ""])
    return table(["Level", "Group", "Instances", "Internal (mW)", "Switching (mW)",
                  "Leakage (mW)", "Total (mW)", "Share"], out)


# ----------------------------------------------------------------------------
# Estimates against extraction
# ----------------------------------------------------------------------------

def correlation_report(builds):
    out = []
    for label, path in builds:
        rows = read_tsv(path, ["endpoint", "placement_ff", "global_route_ff", "extracted_ff"])
        for estimate in ["placement", "global_route"]:
            for low, high in [(None, 25), (25, 40), (40, 60)]:
                losses = []
                for row in rows:
                    a, e = row[estimate + "_ff"], row["extracted_ff"]
                    if a == ">" or e == ">":
                        continue
                    a, e = float(a), float(e)
                    if (low is None or a >= low) and a < high:
                        losses.append(e - a)
                if not losses:
                    continue
                losses.sort()
                mean = sum(losses) / len(losses)
                band = f"under {high}" if low is None else f"{low} to {high}"
                out.append([label, estimate.replace("_", " "), band, f"{len(losses):,}", f"{mean:+.2f}",
                            f"{losses[0]:+.2f}", f"{losses[int(0.01 * (len(losses) - 1))]:+.2f}"])
    return table(["Build", "Estimate", "Estimate (ps)", "Endpoints", "Mean (ps)", "Worst (ps)", "1% (ps)"], out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", nargs="*", default=[], help="STAGE=TSV from cell_classes.tcl, floorplan first")
    parser.add_argument("--endpoints", help="TSV from hold_classes.tcl")
    parser.add_argument("--buffers", nargs="*", default=[], help="STAGE=TSV from hold_buffers.tcl")
    parser.add_argument("--power", nargs="*", default=[], help="LEVEL=instances.tsv of a signoff run")
    parser.add_argument("--same-netlist", nargs=2, metavar="TSV",
                        help="two cell_classes.tcl TSVs whose logic cells must match")
    parser.add_argument("--correlation", nargs="*", default=[], help="BUILD=TSV from hold_correlation.tcl")
    args = parser.parse_args()
    if args.same_netlist:
        logic = []
        for path in args.same_netlist:
            rows = read_tsv(path, ["instance", "cell", "class"])
            logic.append({r["instance"]: r["cell"] for r in rows
                          if r["class"] not in ("fill", "tap and edge")})
        added = sorted(set(logic[1]) - set(logic[0]))
        gone = sorted(set(logic[0]) - set(logic[1]))
        changed = sorted(n for n in set(logic[0]) & set(logic[1]) if logic[0][n] != logic[1][n])
        if added or gone or changed:
            sys.exit(f"FAIL netlists differ: {len(added)} cells added, {len(gone)} removed, "
                     f"{len(changed)} changed (first: {(added + gone + changed)[:3]})")
        print(f"same netlist: {len(logic[0]):,} logic cells")
    if args.cells:
        print("Cells by class and stage\n")
        print(cells_report(pairs(args.cells, "--cells")), "\n")
    endpoints = {}
    if args.endpoints:
        text, endpoints = endpoints_report(args.endpoints)
        print("Hold endpoints under the margin before repair\n")
        print(text, "\n")
    if args.buffers:
        if not args.endpoints:
            sys.exit("error: --buffers needs --endpoints to class the buffers")
        print("Hold buffers by the endpoints that they delay\n")
        print(buffers_report(pairs(args.buffers, "--buffers"), endpoints), "\n")
    if args.power:
        print("Power by group at the workload (sign-off's activity)\n")
        print(power_report(pairs(args.power, "--power")), "\n")
    if args.correlation:
        print("Extracted FF hold less the stage's estimate, by the estimate's slack\n")
        print(correlation_report(pairs(args.correlation, "--correlation")), "\n")


if __name__ == "__main__":
    main()
