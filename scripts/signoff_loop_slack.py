# ============================================================================
# signoff_loop_slack.py
# Each bank's loop slack in the sign-off command's timing table
# ============================================================================

import argparse
import re
import sys

# The command's timing table holds one line for each endpoint's worst path:
# slack, max or min, the check, the endpoint and the startpoint. A bank's
# loop is taken from the lines that start at its table and end at a data
# pin of its own engine.
PIN = re.compile(r"^g_bank\[(\d+)\]\.u_engine\.")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="sta.tsv of the func mode at SS")
    parser.add_argument("--banks", type=int, required=True)
    arguments = parser.parse_args()

    worst = {}
    read = 0
    for line in open(arguments.table):
        fields = line.rstrip("\n").split("\t")
        if fields[:3] != ["slack", "max", "setup"]:
            continue
        read += 1
        if len(fields) < 7:
            sys.exit(f"signoff loop slack: unparsed line '{line[:80]}'")
        end, start = fields[5], fields[6]
        start_bank = PIN.match(start)
        end_bank = PIN.match(end)
        if not start_bank or not end_bank or start_bank.group(1) != end_bank.group(1):
            continue
        if ".u_table_ram.u_macro/rdata_out" not in start or not end.endswith("/D"):
            continue
        bank = int(start_bank.group(1))
        slack = float(fields[4]) * 1000.0
        if bank not in worst or slack < worst[bank][0]:
            worst[bank] = (slack, end)
    if not read:
        sys.exit(f"signoff loop slack: no setup lines in {arguments.table}")
    if sorted(worst) != list(range(arguments.banks)):
        sys.exit(f"signoff loop slack: loop endpoints for banks {sorted(worst)}, expected 0 to {arguments.banks - 1}")
    for bank in sorted(worst):
        print(f"{bank}\t{worst[bank][0]:.1f}\t{worst[bank][1]}")


if __name__ == "__main__":
    main()
