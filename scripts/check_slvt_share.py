#!/usr/bin/env python3
# ============================================================================
# check_slvt_share.py
# SLVT share of the placed standard cells
# ============================================================================

import argparse
import collections
import re
import sys

# Filler, decap and tap cells hold no logic and are not counted.
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def parse_arguments():
    parser = argparse.ArgumentParser(description="Check the share of SLVT cells in a DEF's components.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    counts = collections.Counter()
    inside = False
    with open(arguments.def_file) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            found = re.match(r"\s*-\s+\S+\s+(\S+)", line) if inside else None
            if not found or PHYSICAL.match(found.group(1)):
                continue
            flavor = FLAVOR.search(found.group(1))
            if flavor:
                counts[NAMES[flavor.group(1)]] += 1

    total = sum(counts.values())
    if not total:
        sys.exit(f"FAIL: no standard cells found in {arguments.def_file}")
    share = 100.0 * counts["SLVT"] / total
    print(f"{total} cells: " + ", ".join(f"{name} {counts[name]}" for name in ("LVT", "SLVT", "RVT") if counts[name]))
    print(f"SLVT share {share:.1f}%, limit {arguments.limit:.0f}%")
    if share > arguments.limit:
        print(f"FAIL: SLVT share {share:.1f}% is over {arguments.limit:.0f}%")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
