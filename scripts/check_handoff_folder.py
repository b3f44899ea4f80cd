# ============================================================================
# check_handoff_folder.py
# A renamed hand-off folder holds its own cell's views
# ============================================================================

import argparse
import os
import sys


def named_for(name, cell):
    return name.startswith(cell + ".") or name.startswith(cell + "_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell", required=True)
    parser.add_argument("folder")
    parser.add_argument("expected", nargs="+", help="file names that the folder must hold")
    arguments = parser.parse_args()

    if not os.path.isdir(arguments.folder):
        print(f"CHECK handoff-folder FAIL no folder {arguments.folder}")
        return 1

    found = sorted(os.listdir(arguments.folder))
    expected = sorted(set(arguments.expected))
    unnamed = [name for name in found if not named_for(name, arguments.cell)]
    unexpected = [name for name in found if named_for(name, arguments.cell) and name not in expected]
    missing = [name for name in expected if name not in found]
    bad_expected = [name for name in expected if not named_for(name, arguments.cell)]

    for name in found:
        if name in unnamed:
            note = "not named for the cell"
        elif name in unexpected:
            note = "not a view of the hand-off"
        else:
            note = "view"
        print(f"{name:<40} {note}")
    for name in missing:
        print(f"{name:<40} missing")
    for name in bad_expected:
        print(f"{name:<40} expected, but not named for the cell")

    counts = f"{len(found)} files in {arguments.folder}, {len(expected)} views expected"
    problems = []
    if unnamed:
        problems.append(f"{len(unnamed)} not named for {arguments.cell} ({', '.join(unnamed[:6])}"
                        f"{', ...' if len(unnamed) > 6 else ''})")
    if unexpected:
        problems.append(f"{len(unexpected)} not views of the hand-off ({', '.join(unexpected[:6])})")
    if missing:
        problems.append(f"{len(missing)} missing ({', '.join(missing[:6])})")
    if bad_expected:
        problems.append(f"{len(bad_expected)} expected views not named for {arguments.cell}")
    if problems:
        print(f"CHECK handoff-folder FAIL {'; '.join(problems)}; {counts}")
        return 1
    print(f"CHECK handoff-folder PASS every file is a view named for {arguments.cell}; {counts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
