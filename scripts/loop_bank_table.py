# ============================================================================
# loop_bank_table.py
# Per-bank loop figures of two layouts as an RST table
# ============================================================================

# Each side gives the loop hold report's LOOP lines twice, on the flow's
# parasitics (the project check) and on sign-off's, and the clock-tree
# check's table of read pins.

import argparse
import re
import sys


def read_loops(path):
    """LOOP lines of loop_hold_report.tcl: slack, hold cells on the worst path, cone hold cells."""
    loops = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "LOOP":
            continue
        loops[int(fields[1])] = (float(fields[2]), int(fields[4]), float(fields[5]), int(fields[7]))
    return loops


def read_leads(path):
    """The clock-tree check's table of read pins against their bank's newest_entry registers."""
    leads = {}
    for line in open(path):
        match = re.match(r"^(\d+)\s+g_bank\[\d+\]\S+/rclk\s+\S+\s+\S+\s+\d+\s+(-?[0-9.]+)\s*$", line)
        if match:
            leads[int(match.group(1))] = float(match.group(2))
    return leads


def main():
    parser = argparse.ArgumentParser()
    for side in ("before", "after"):
        parser.add_argument(f"--{side}-loops", required=True)
        parser.add_argument(f"--{side}-signoff", required=True)
        parser.add_argument(f"--{side}-leads", required=True)
    arguments = parser.parse_args()

    sides = {}
    for side in ("before", "after"):
        signoff = {bank: figures[0] for bank, figures in read_loops(getattr(arguments, f"{side}_signoff")).items()}
        sides[side] = (read_loops(getattr(arguments, f"{side}_loops")), signoff,
                       read_leads(getattr(arguments, f"{side}_leads")))
    banks = sorted(sides["before"][0])
    for side, (loops, signoff, leads) in sides.items():
        if sorted(loops) != banks or sorted(signoff) != banks or sorted(leads) != banks:
            sys.exit(f"loop bank table: the {side} inputs do not cover banks {banks}")

    header = ["Bank", "Check, ps", "Sign-off RC, ps", "Hold cells on path", "In cone", "Read lead, ps"]
    rows = []
    for bank in banks:
        cells = []
        for index in range(6):
            pair = []
            for side in ("before", "after"):
                loops, signoff, leads = sides[side]
                slack, on_path, delay, cone = loops[bank]
                pair.append([str(bank), f"{slack:+.1f}", f"{signoff[bank]:+.1f}",
                             f"{on_path}, {delay:.1f} ps" if on_path else "0",
                             str(cone), f"{leads[bank]:.1f}"][index])
            cells.append(pair[0] if index == 0 else f"{pair[0]} / {pair[1]}")
        rows.append(cells)
    widths = [max(len(header[index]), *(len(row[index]) for row in rows)) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
