# =============================================================================
# __main__.py -- run one tile on a PRBS7 line
# =============================================================================

import argparse
from collections import Counter

from .drive import TileDriver
from .registers import TileAddress
from .stimulus import prbs_samples

TYPE_NAMES = {1: "rise", 2: "fall", 3: "runt_high", 4: "runt_low", 5: "dwell"}


def main():
    parser = argparse.ArgumentParser(prog="python -m model",
                                     description="Run the channel tile model on a PRBS7 NRZ line.")
    parser.add_argument("--base", type=int, default=1000, help="base level code")
    parser.add_argument("--swing", type=int, default=2000, help="swing in codes")
    parser.add_argument("--noise", type=float, default=8.0, help="noise rms in codes")
    parser.add_argument("--cycles", type=int, default=4000, help="clk cycles to run")
    parser.add_argument("--runts", type=int, default=0, help="UI between runts, 0 for none")
    parser.add_argument("--height", type=float, default=0.6, help="runt height as a fraction of the swing")
    parser.add_argument("--samples-per-ui", type=float, default=4.0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bins", type=int, default=32)
    arguments = parser.parse_args()

    driver = TileDriver(bins=arguments.bins)
    codes, runts = prbs_samples(10 * arguments.cycles, arguments.base, arguments.swing,
                                noise_rms=arguments.noise, seed=arguments.seed,
                                samples_per_ui=arguments.samples_per_ui,
                                runt_spacing=arguments.runts, runt_height=arguments.height)
    driver.feed(codes)
    driver.drain()

    registers = (("TOP_LEVEL", TileAddress.TOP_LEVEL),
                 ("BASE_LEVEL", TileAddress.BASE_LEVEL),
                 ("THRESHOLD_LOW", TileAddress.THRESHOLD_LOW),
                 ("THRESHOLD_MID", TileAddress.THRESHOLD_MID),
                 ("THRESHOLD_HIGH", TileAddress.THRESHOLD_HIGH),
                 ("HALVINGS", TileAddress.HALVINGS),
                 ("STATUS", TileAddress.STATUS))
    for name, address in registers:
        print("%-16s %6d" % (name, driver.read(address)))

    counts = Counter(event.type for event in driver.events if event.qualified)
    for event_type, name in TYPE_NAMES.items():
        print("%-16s %6d" % (name, counts.get(event_type, 0)))
    print("%-16s %6d" % ("runts inserted", len(runts)))


if __name__ == "__main__":
    main()
