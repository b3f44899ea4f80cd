# ============================================================================
# check_loop_hold_cells.py
# No hold cell on any bank's table loop
# ============================================================================

import argparse
import sys


def verdict(ok, text):
    print(f"CHECK loop-hold-cells {'PASS' if ok else 'FAIL'} {text}")
    sys.exit(0 if ok else 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="LOOP lines of the loop hold report at the slow corner")
    parser.add_argument("--banks", type=int, required=True)
    arguments = parser.parse_args()

    try:
        lines = open(arguments.report).read().splitlines()
    except OSError as error:
        verdict(False, f"cannot read {arguments.report}: {error}")
    loops = {}
    for line in lines:
        fields = line.split("\t")
        if len(fields) < 9 or fields[0] != "LOOP":
            verdict(False, f"unparsed line '{line[:80]}'")
        try:
            loops[int(fields[1])] = (int(fields[4]), float(fields[5]), int(fields[6]), int(fields[7]), int(fields[8]))
        except ValueError:
            verdict(False, f"unparsed figures in '{line[:80]}'")
    if sorted(loops) != list(range(arguments.banks)):
        verdict(False, f"loop lines for banks {sorted(loops)}, expected 0 to {arguments.banks - 1}")

    # A hold cell is one that hold repair named, or any delay cell (HB)
    held = {bank: figures for bank, figures in loops.items() if figures[3] or figures[4]}
    cells = sum(figures[2] for figures in loops.values())
    text = f"{arguments.banks} banks, {cells} cells in the loop cones"
    if held:
        verdict(False, f"{text}; hold cells in the cones of banks "
                + ", ".join(f"{bank} ({figures[3]} by name, {figures[4]} delay cells, "
                            f"worst path {figures[0]} for {figures[1]:.1f} ps)"
                            for bank, figures in sorted(held.items())))
    verdict(True, f"{text}, none a hold cell or a delay cell")


if __name__ == "__main__":
    main()
