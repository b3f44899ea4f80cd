#!/usr/bin/env python3
# ==============================================================================
# eco_design.py
# Design file of the functional ECO: design.json with every file that the
# ECO's patch touches or adds read from the patched copy
# ==============================================================================

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the design file to start from")
    parser.add_argument("--sums", required=True, help="checksum list of the patched files")
    parser.add_argument("--src", required=True, help="folder of the patched copy")
    parser.add_argument("--out", required=True, help="design file to write")
    args = parser.parse_args()

    patched = set()
    with open(args.sums) as sums:
        for line in sums:
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"eco_design: unreadable checksum line: {line.rstrip()}")
            patched.add(fields[1])

    with open(args.design) as handle:
        design = json.load(handle)

    moved = []

    def place(path):
        if path in patched:
            if not os.path.isfile(os.path.join(args.src, path)):
                sys.exit(f"eco_design: {path} is patched but missing from {args.src}")
            moved.append(path)
            return os.path.join(args.src, path)
        return path

    design["files"] = [place(path) for path in design["files"]]
    design["bench"]["files"] = [place(path) for path in design["bench"]["files"]]
    design["model"] = place(design["model"])
    design["spec"] = place(design["spec"])

    # Every patched source that the design file lists must now point at
    # the copy; a patched file under rtl/, model/ or tb/ that it does not
    # list would be left out of the ECO's design.
    for path in sorted(patched):
        if path.split("/")[0] in ("rtl", "model", "tb") and path not in moved:
            sys.exit(f"eco_design: {path} is patched but not in {args.design}")

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_design: {len(set(moved))} files from {args.src}")


if __name__ == "__main__":
    main()
