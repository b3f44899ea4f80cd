# ============================================================================
# check_table_loop.py
# Table loop slack of every bank against its floor
# ============================================================================

import argparse
import re
import sys


def verdict(ok, text):
    print(f"CHECK table-loop {'PASS' if ok else 'FAIL'} {text}")
    sys.exit(0 if ok else 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths", help="worst-path lines of the slow corner (PATH, corner, delay, name, slack, ...)")
    parser.add_argument("--banks", type=int, required=True)
    parser.add_argument("--floor-ps", type=float, required=True)
    arguments = parser.parse_args()

    slacks = {}
    try:
        lines = open(arguments.paths).read().splitlines()
    except OSError as error:
        verdict(False, f"cannot read {arguments.paths}: {error}")
    for line in lines:
        fields = line.split("\t")
        if len(fields) < 5 or fields[0] != "PATH":
            verdict(False, f"unparsed line '{line[:80]}'")
        match = re.fullmatch(r"table loop bank (\d+)", fields[3])
        if not match:
            continue
        if fields[1] != "slow" or fields[2] != "max":
            verdict(False, f"table loop line at {fields[1]}/{fields[2]}, expected slow/max")
        try:
            slacks[int(match.group(1))] = float(fields[4])
        except ValueError:
            verdict(False, f"no slack on '{line[:80]}'")

    if sorted(slacks) != list(range(arguments.banks)):
        verdict(False, f"table loop lines for banks {sorted(slacks)}, expected 0 to {arguments.banks - 1}")
    low = {bank: slack for bank, slack in slacks.items() if slack < arguments.floor_ps}
    worst = min(slacks, key=slacks.get)
    text = (f"{arguments.banks} banks, worst bank {worst} at {slacks[worst]:+.1f} ps, floor {arguments.floor_ps:+.1f} ps at SS; "
            + ", ".join(f"{bank} {slacks[bank]:+.1f}" for bank in sorted(slacks)))
    if low:
        verdict(False, f"{len(low)} of {text}")
    verdict(True, text)


if __name__ == "__main__":
    main()
