# ============================================================================
# check_handoff_cells.py
# Cells shared by the levels' hand-off views must match
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db

# A chip that reads the hand-offs of both levels holds one definition of
# each cell name, so a name that two levels define differently takes the
# wrong content in one of them. Library cells and register-file macros are
# defined in both and must be equal there.


def blocks(path, start, end):
    found = {}
    text = open(path, encoding="latin-1").read()
    for match in re.finditer(start, text, re.M):
        name = match.group(1)
        finish = re.compile(end.replace("{name}", re.escape(name)), re.M).search(text, match.end())
        if not finish:
            raise ValueError(f"{path}: {name} has no end")
        if name in found:
            raise ValueError(f"{path}: {name} is defined twice")
        found[name] = text[match.start():finish.end()]
    return found


def read_level(prefix):
    cell = os.path.basename(prefix)
    level = {"prefix": prefix, "cell": cell}
    level["lef"] = blocks(prefix + ".lef", r"^MACRO (\S+)\s*$", r"^END {name}\s*$")
    level["netlist"] = blocks(prefix + ".v", r"^\s*module\s+([\w$]+)", r"^\s*endmodule\b")
    layout = db.Layout()
    layout.read(prefix + ".gds")
    level["layout"] = layout
    level["gds"] = {item.name: item for item in layout.each_cell()}

    problems = []
    if cell not in level["lef"]:
        problems.append(f"{prefix}.lef has no MACRO {cell}")
    if cell not in level["netlist"]:
        problems.append(f"{prefix}.v has no module {cell}")
    tops = [item.name for item in layout.top_cells()]
    if tops != [cell]:
        problems.append(f"{prefix}.gds has top cells {tops}, expected {cell}")
    return level, problems


# A GDS cell is compared with its whole tree below, in a silent run that
# stops at the first difference.
def same_gds_cell(first, second):
    return db.LayoutDiff().compare(first, second, db.LayoutDiff.Silent)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", nargs="+",
                        help="each level's hand-off views as FOLDER/CELL, read as CELL.lef, CELL.v and CELL.gds")
    arguments = parser.parse_args()
    if len(arguments.views) < 2:
        print(f"CHECK handoff-cells FAIL {len(arguments.views)} level given, at least two needed")
        return 1

    levels = []
    problems = []
    for prefix in arguments.views:
        try:
            level, missing = read_level(prefix)
        except (OSError, ValueError, RuntimeError) as error:
            problems.append(f"{prefix}: {error}")
            continue
        levels.append(level)
        problems.extend(missing)
    if problems:
        for problem in problems:
            print(f"FAIL  {problem}")
        print(f"CHECK handoff-cells FAIL {len(problems)} views unread or without their top cell")
        return 1

    # A layer that one level lacks would make every cell compare unequal,
    # so each layout gets the others' layers, left empty.
    layers = {str(info): info for level in levels for info in level["layout"].layer_infos()}
    for level in levels:
        present = {str(info) for info in level["layout"].layer_infos()}
        for name, info in layers.items():
            if name not in present:
                level["layout"].layer(info)

    # Cells of each kind that two levels define, and those that differ
    kinds = (("LEF", "lef", lambda first, second: first == second),
             ("netlist", "netlist", lambda first, second: first == second),
             ("GDS", "gds", same_gds_cell))
    shared_counts = {}
    differing = []
    for label, key, same in kinds:
        shared_counts[key] = 0
        for index, first in enumerate(levels):
            for second in levels[index + 1:]:
                shared = sorted(set(first[key]) & set(second[key]))
                shared_counts[key] += len(shared)
                for name in shared:
                    if not same(first[key][name], second[key][name]):
                        differing.append((label, name, first["prefix"], second["prefix"]))

    print(f"{'level':<60}{'LEF macros':>11}{'modules':>9}{'GDS cells':>11}")
    for level in levels:
        print(f"{level['prefix']:<60}{len(level['lef']):>11}{len(level['netlist']):>9}{len(level['gds']):>11}")
    print(f"{'shared':<60}{shared_counts['lef']:>11}{shared_counts['netlist']:>9}{shared_counts['gds']:>11}")
    print()
    for label, name, first, second in differing:
        print(f"FAIL  {label} cell {name} differs between {first} and {second}")

    counts = (f"{len(levels)} levels, shared LEF macros {shared_counts['lef']}, "
              f"modules {shared_counts['netlist']}, GDS cells {shared_counts['gds']}")
    if differing:
        views = {}
        for label, name, _, _ in differing:
            views.setdefault(name, []).append(label)
        listed = ", ".join(f"{name} ({' '.join(labels)})" for name, labels in sorted(views.items()))
        print(f"CHECK handoff-cells FAIL {len(views)} shared cells differ: {listed}; {counts}")
        return 1
    print(f"CHECK handoff-cells PASS 0 shared cells differ; {counts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
