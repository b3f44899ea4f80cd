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
# defined in both and must be equal there. The block cells themselves must
# differ by name, and each level's Liberty, SPEF and SDC must name its own
# block cell and never another level's.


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


# ============================================================================
# Liberty
# ============================================================================

LIBRARY_HEAD = re.compile(r'^\s*library\s*\(\s*"?([^"\s)]+)"?\s*\)\s*\{', re.M)
CELL_HEAD = re.compile(r'^\s*cell\s*\(\s*"?([^"\s)]+)"?\s*\)\s*\{', re.M)


# Index just past the brace that closes the group opened at start, with
# strings and comments skipped
def group_end(text, start, path):
    depth = 0
    index = start
    length = len(text)
    while index < length:
        char = text[index]
        if char == '"':
            close = text.find('"', index + 1)
            if close < 0:
                break
            index = close + 1
            continue
        if text.startswith("/*", index):
            close = text.find("*/", index + 2)
            if close < 0:
                break
            index = close + 2
            continue
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ValueError(f"{path}: group at offset {start} is not closed")


def read_liberty(path):
    text = open(path, encoding="latin-1").read()
    libraries = LIBRARY_HEAD.findall(text)
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} library groups, expected 1")
    cells = {}
    for match in CELL_HEAD.finditer(text):
        name = match.group(1)
        if name in cells:
            raise ValueError(f"{path}: cell {name} is defined twice")
        cells[name] = text[match.start():group_end(text, match.start(), path)]
    return {"library": libraries[0], "text": text, "cells": cells}


# ============================================================================
# Levels
# ============================================================================

def whole_word(name):
    return re.compile(r"(?<![\w$\\])" + re.escape(name) + r"(?![\w$])")


def read_level(prefix, modes, corners):
    cell = os.path.basename(prefix)
    level = {"prefix": prefix, "cell": cell}
    level["lef"] = blocks(prefix + ".lef", r"^MACRO (\S+)\s*$", r"^END {name}\s*$")
    level["netlist"] = blocks(prefix + ".v", r"^\s*module\s+([\w$]+)", r"^\s*endmodule\b")
    layout = db.Layout()
    layout.read(prefix + ".gds")
    level["layout"] = layout
    level["gds"] = {item.name: item for item in layout.each_cell()}

    # One Liberty view a mode and corner, paired across levels by that name
    level["liberty"] = {}
    for mode in modes:
        for corner in corners:
            level["liberty"][f"{mode}_{corner}"] = read_liberty(f"{prefix}_{mode}_{corner}.lib")
    level["spef"] = open(prefix + ".spef", encoding="latin-1").read()
    level["sdc"] = {mode: open(f"{prefix}.{mode}.sdc", encoding="latin-1").read() for mode in modes}

    problems = []
    if cell not in level["lef"]:
        problems.append(f"{prefix}.lef has no MACRO {cell}")
    if cell not in level["netlist"]:
        problems.append(f"{prefix}.v has no module {cell}")
    tops = [item.name for item in layout.top_cells()]
    if tops != [cell]:
        problems.append(f"{prefix}.gds has top cells {tops}, expected {cell}")
    for view, liberty in level["liberty"].items():
        if liberty["library"] != f"{cell}_{view}":
            problems.append(f"{prefix}_{view}.lib has library {liberty['library']}, expected {cell}_{view}")
        if cell not in liberty["cells"]:
            problems.append(f"{prefix}_{view}.lib has no cell ({cell})")
    designs = re.findall(r'^\*DESIGN\s+"?([^"\s]+)"?', level["spef"], re.M)
    if designs != [cell]:
        problems.append(f"{prefix}.spef names the design {designs}, expected {cell}")
    for mode, text in level["sdc"].items():
        for name in re.findall(r"^\s*current_design\s+(\S+)", text, re.M):
            if name != cell:
                problems.append(f"{prefix}.{mode}.sdc sets current_design {name}, expected {cell}")
    return level, problems


# Another level's cell named in a level's Liberty, SPEF or SDC
def foreign_names(level, others):
    problems = []
    texts = [(f"{level['prefix']}_{view}.lib", liberty["text"]) for view, liberty in level["liberty"].items()]
    texts.append((level["prefix"] + ".spef", level["spef"]))
    texts += [(f"{level['prefix']}.{mode}.sdc", text) for mode, text in level["sdc"].items()]
    for other in others:
        if other == level["cell"]:
            continue
        pattern = whole_word(other)
        for path, text in texts:
            found = len(pattern.findall(text))
            if found:
                times = "once" if found == 1 else f"{found} times"
                problems.append(f"{path} names {other}, another level's cell, {times}")
    return problems


# A GDS cell is compared with its whole tree below, in a silent run that
# stops at the first difference.
def same_gds_cell(first, second):
    return db.LayoutDiff().compare(first, second, db.LayoutDiff.Silent)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", nargs="+",
                        help="each level's hand-off views as FOLDER/CELL, read as CELL.lef, CELL.v, CELL.gds, "
                             "CELL_MODE_CORNER.lib, CELL.spef and CELL.MODE.sdc")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="slow typical fast")
    arguments = parser.parse_args()
    modes = arguments.modes.split()
    corners = arguments.corners.split()
    if len(arguments.views) < 2:
        print(f"CHECK handoff-cells FAIL {len(arguments.views)} level given, at least two needed")
        return 1

    levels = []
    problems = []
    for prefix in arguments.views:
        try:
            level, missing = read_level(prefix, modes, corners)
        except (OSError, ValueError, RuntimeError) as error:
            problems.append(f"{prefix}: {error}")
            continue
        levels.append(level)
        problems.extend(missing)
    if problems:
        for problem in problems:
            print(f"FAIL  {problem}")
        print(f"CHECK handoff-cells FAIL {len(problems)} views unread or without their own cell")
        return 1

    # Block cells by level, then each level's views against the others' names
    names = {}
    for level in levels:
        names.setdefault(level["cell"], []).append(level["prefix"])
    naming = [f"{', '.join(prefixes)} share the cell name {cell}"
              for cell, prefixes in sorted(names.items()) if len(prefixes) > 1]
    for level in levels:
        naming.extend(foreign_names(level, names))

    # A layer that one level lacks would make every cell compare unequal,
    # so each layout gets the others' layers, left empty.
    layers = {str(info): info for level in levels for info in level["layout"].layer_infos()}
    for level in levels:
        present = {str(info) for info in level["layout"].layer_infos()}
        for name, info in layers.items():
            if name not in present:
                level["layout"].layer(info)

    # Cells of each kind that two levels define, and those that differ.
    # Liberty cells are paired view by view, since one chip session reads
    # one mode and corner of every block.
    def liberty_cells(level):
        return {(view, name): text for view, liberty in level["liberty"].items()
                for name, text in liberty["cells"].items()}

    def liberty_libraries(level):
        return {liberty["library"]: liberty["text"] for liberty in level["liberty"].values()}

    for level in levels:
        level["liberty_cells"] = liberty_cells(level)
        level["liberty_libraries"] = liberty_libraries(level)

    def equal(first, second):
        return first == second

    kinds = (("LEF", "lef", equal),
             ("netlist", "netlist", equal),
             ("GDS", "gds", same_gds_cell),
             ("Liberty", "liberty_cells", equal),
             ("Liberty library", "liberty_libraries", equal))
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
                        shown = f"{name[1]} in {name[0]}" if isinstance(name, tuple) else name
                        differing.append((label, shown, first["prefix"], second["prefix"]))

    width = max(len(level["prefix"]) for level in levels) + 2
    print(f"{'level':<{width}}{'LEF macros':>11}{'modules':>9}{'GDS cells':>11}{'Liberty cells':>15}")
    for level in levels:
        print(f"{level['prefix']:<{width}}{len(level['lef']):>11}{len(level['netlist']):>9}{len(level['gds']):>11}"
              f"{len(level['liberty_cells']):>15}")
    print(f"{'shared':<{width}}{shared_counts['lef']:>11}{shared_counts['netlist']:>9}{shared_counts['gds']:>11}"
          f"{shared_counts['liberty_cells']:>15}")
    print()
    for level in levels:
        designs = ", ".join(sorted(set(re.findall(r"^\s*current_design\s+(\S+)", " ".join(level["sdc"].values()),
                                                  re.M)))) or "none"
        print(f"{level['prefix']}: Liberty cell and SPEF design {level['cell']}, "
              f"{len(level['liberty'])} Liberty views, SDC current_design {designs}")
    print()
    for problem in naming:
        print(f"FAIL  {problem}")
    for label, name, first, second in differing:
        print(f"FAIL  {label} cell {name} differs between {first} and {second}")

    counts = (f"{len(levels)} levels, shared LEF macros {shared_counts['lef']}, "
              f"modules {shared_counts['netlist']}, GDS cells {shared_counts['gds']}, "
              f"Liberty cells {shared_counts['liberty_cells']}, libraries {shared_counts['liberty_libraries']}")
    verdicts = []
    if differing:
        views = {}
        for label, name, _, _ in differing:
            views.setdefault(name, []).append(label)
        listed = ", ".join(f"{name} ({' '.join(labels)})" for name, labels in sorted(views.items()))
        verdicts.append(f"{len(views)} shared cells differ: {listed}")
    if naming:
        verdicts.append(f"{len(naming)} views name another level's cell or share its name")
    if verdicts:
        print(f"CHECK handoff-cells FAIL {'; '.join(verdicts)}; {counts}")
        return 1
    print(f"CHECK handoff-cells PASS 0 shared cells differ, each level's Liberty, SPEF and SDC name "
          f"its own cell alone; {counts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
