#!/usr/bin/env python3
# SLVT share check

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_masters import CheckError, read_instances  # noqa: E402

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KIT_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
LIMIT_PCT = 32.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", nargs="+", help="Verilog netlists or .odb databases")
    parser.add_argument("--openroad", default="openroad")
    options = parser.parse_args()

    failed = False
    try:
        for path in options.design:
            instances = read_instances(path, options.openroad)
            cells = [master for _, _, master in instances
                     if KIT_CELL.search(master) and not PHYSICAL.match(master)]
            if not cells:
                raise CheckError(f"{path}: no standard cell found")
            slvt = sum(master.endswith("_SL") for master in cells)
            share = 100.0 * slvt / len(cells)
            verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
            print(f"check_slvt: {path}: {slvt} of {len(cells)} cells SLVT, {share:.1f}% "
                  f"(limit {LIMIT_PCT:g}%) {verdict}")
            failed |= share > LIMIT_PCT
    except CheckError as error:
        print(f"check_slvt: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
    print("check_slvt: FAIL" if failed else "check_slvt: PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
