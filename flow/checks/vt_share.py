#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter

import netlist as nl

LIMIT = 0.10                     # SLVT cells over all standard cells, per level, clock trees included
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def share(path, top):
    module = nl.read_top(path, top)
    flavours = Counter()
    for master, _ in module.instances.values():
        match = CELL.search(master)
        if match and not master.startswith(nl.PHYSICAL):
            flavours[FLAVOURS[match.group(1)]] += 1
    return flavours


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of a level's netlists.")
    parser.add_argument("top")
    parser.add_argument("--netlist", nargs="+", required=True, metavar="STAGE=PATH",
                        help="netlists by stage, such as final=6_final.v")
    args = parser.parse_args()
    faults = []
    for item in args.netlist:
        stage, _, path = item.partition("=")
        if not path:
            print(f"error: {item} names no stage")
            print("FAIL")
            return 2
        try:
            flavours = share(path, args.top)
        except (nl.NetlistError, OSError) as error:
            print(f"error: {error}")
            print("FAIL")
            return 2
        cells = sum(flavours.values())
        if not cells:
            print(f"error: {path} has no standard cells")
            print("FAIL")
            return 2
        slvt = flavours["SLVT"] / cells
        counts = ", ".join(f"{flavours[name]} {name}" for name in ("LVT", "RVT", "SLVT") if flavours[name])
        print(f"{stage} netlist: {cells} standard cells ({counts}), SLVT share {slvt:.2%}")
        if slvt > LIMIT:
            faults.append(f"{stage} netlist has {slvt:.2%} SLVT cells, over {LIMIT:.0%}")
    for fault in faults:
        print(f"fault: {fault}")
    print("FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
