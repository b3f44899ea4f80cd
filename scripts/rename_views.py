# ============================================================================
# rename_views.py
# Hand-off views under another cell name, and their comparison
# ============================================================================

import argparse
import os
import re
import sys

# ============================================================================
# Name declarations of each text view
# ============================================================================

# Each rule is (line start, pattern, text, expected count), the pattern
# and text with {name} for the cell name. Only lines that begin with the
# line start are tried, so that the large netlist and SPEF pass quickly.
# An expected count of None allows any number, none included. A Liberty
# library is named after its file, so its rule takes the file's mode and
# corner suffix.
def declaration_rules(kind, suffix):
    if kind == "lef":
        return [
            ("MACRO", r"^MACRO {name}(?=\s*$)", "MACRO {name}", 1),
            ("  FOREIGN", r"^  FOREIGN {name}(?= )", "  FOREIGN {name}", 1),
            ("END", r"^END {name}(?=\s*$)", "END {name}", 1),
        ]
    if kind == "v":
        return [("module", r"^module {name}(?=[\s(;])", "module {name}", 1)]
    if kind == "spef":
        return [("*DESIGN", r'^\*DESIGN "{name}"', '*DESIGN "{name}"', 1)]
    if kind == "lib":
        return [
            ("library", r"^library \({name}" + re.escape(suffix) + r"\)", "library ({name}" + suffix + ")", 1),
            ("  cell", r'^  cell \("{name}"\)', '  cell ("{name}")', 1),
        ]
    if kind == "sdc":
        # The banner names the file, and a current_design line would name
        # the design; the constraints themselves never do.
        return [
            ("# ", r"^# {name}(?=\.\w+\.sdc\s*$)", "# {name}", None),
            ("current_design", r"^current_design {name}(?=\s*$)", "current_design {name}", None),
        ]
    if kind == "tsv":
        # The chain order names instances below the top, never the cell
        return []
    raise ValueError(kind)


def compiled_rules(kind, suffix, name, flags=0):
    return [(start, re.compile(pattern.replace("{name}", re.escape(name)), flags),
             text.replace("{name}", name), expected)
            for start, pattern, text, expected in declaration_rules(kind, suffix)]


def view_kind(path):
    for ending, kind in ((".gds", "gds"), (".lef", "lef"), (".v", "v"), (".spef", "spef"),
                         (".lib", "lib"), (".sdc", "sdc"), (CHAIN_FILE, "tsv")):
        if path.endswith(ending):
            return kind
    sys.exit(f"rename_views: no view kind for {path}")


# The flow writes the chain order without a cell name; a renamed hand-off
# takes it as CELL.scan_chains.tsv.
CHAIN_FILE = "scan_chains.tsv"


# The part of a view's file name after the cell name
def view_rest(path, cell):
    name = os.path.basename(path)
    if name == CHAIN_FILE:
        return "." + name
    if not name.startswith(cell):
        sys.exit(f"rename_views: {path} is not named after {cell}")
    return name[len(cell):]


# The signed-off file that a renamed view was written from
def signed_name(renamed, old, new):
    rest = view_rest(renamed, new)
    return CHAIN_FILE if rest == "." + CHAIN_FILE else old + rest


# The part of a Liberty file's name between the cell name and ".lib"
def view_suffix(path, cell):
    rest = view_rest(path, cell)
    return rest[:-len(".lib")] if rest.endswith(".lib") else ""


# Text views are read as Latin-1 with their line ends, so that every byte
# other than the name comes out as it went in.
def read_text(path):
    with open(path, encoding="latin-1", newline="") as file:
        return file.read()


def write_atomic(path, write):
    partial = path + ".partial"
    write(partial)
    os.replace(partial, path)


# ============================================================================
# Renaming
# ============================================================================

def rename_text(kind, source, target, old, new):
    text = read_text(source)
    if new in text:
        sys.exit(f"rename_views: {source} already holds the name {new}")
    if view_rest(source, old) != view_rest(target, new):
        sys.exit(f"rename_views: {source} and {target} are not the same view")

    find = compiled_rules(kind, view_suffix(source, old), old)
    replace = compiled_rules(kind, view_suffix(source, old), new)
    counts = [0] * len(find)
    lines = text.splitlines(keepends=True)
    for number, line in enumerate(lines):
        for index, (start, pattern, _, _) in enumerate(find):
            if line.startswith(start):
                renamed, hits = pattern.subn(replace[index][2], line, count=1)
                if hits:
                    lines[number] = renamed
                    counts[index] += 1
                    break

    for (start, pattern, _, expected), count in zip(find, counts):
        if expected is not None and count != expected:
            sys.exit(f"rename_views: {source} has {count} lines matching '{pattern.pattern}', expected {expected}")

    def write(path):
        with open(path, "w", encoding="latin-1", newline="") as file:
            file.writelines(lines)
    write_atomic(target, write)
    print(f"rename_views: {target}, {sum(counts)} names")


VIA_PREFIX = "VIA"


def renamed_cell(name, old, new):
    if name == old:
        return new
    if name.startswith(VIA_PREFIX):
        return f"{new}_{name}"
    return name


def rename_gds(source, target, old, new):
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [old]:
        sys.exit(f"rename_views: {source} has top cells {tops}, expected {old} alone")
    if layout.cell(new) is not None:
        sys.exit(f"rename_views: {source} already has a cell {new}")

    layout.top_cell().name = new

    # Via cells that the merge writes from the routed DEF share their names
    # with the other level's but not always their shapes (the router sizes
    # a generated via's enclosure), so they take the block's prefix too.
    for cell in list(layout.each_cell()):
        if cell.name.startswith(VIA_PREFIX):
            cell.name = f"{new}_{cell.name}"

    # The partial file's suffix does not say GDS, so the format is given
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    write_atomic(target, lambda path: layout.write(path, options))
    print(f"rename_views: {target}, top {new}, {layout.cells()} cells")


# ============================================================================
# Comparison
# ============================================================================

# A text view is equal when the renamed file, with every occurrence of the
# new name mapped back, is the signed-off file byte for byte, and each
# declaration carries the new name. The signed-off file must not hold the
# new name, or the map back could hide a difference.
def compare_text(kind, source, renamed, old, new):
    source_text = read_text(source)
    renamed_text = read_text(renamed)
    if new in source_text:
        return False, 0, [f"the signed-off view already holds {new}, so the name cannot be mapped back"]

    names = renamed_text.count(new)
    notes = []
    mapped = renamed_text.replace(new, old)
    if mapped != source_text:
        source_lines = source_text.splitlines()
        mapped_lines = mapped.splitlines()
        for number, (left, right) in enumerate(zip(source_lines, mapped_lines), 1):
            if left != right:
                notes.append(f"line {number} signed off: {left[:100]}")
                notes.append(f"line {number} renamed:    {right[:100]}")
                break
        if len(source_lines) != len(mapped_lines):
            notes.append(f"{len(source_lines)} lines signed off, {len(mapped_lines)} renamed")
        if not notes:
            notes.append("line ends or trailing bytes differ")

    # The name must be changed in the declarations and nowhere else
    suffix = view_suffix(source, old)
    declared = 0
    for start, pattern, text, expected in compiled_rules(kind, suffix, new, re.M):
        found = len(pattern.findall(renamed_text))
        declared += found
        if expected is not None and found != expected:
            notes.append(f"{found} declarations '{text}', expected {expected}")
    if names != declared:
        notes.append(f"{names - declared} occurrences of {new} outside the declarations")
    stale = compiled_rules(kind, suffix, old, re.M)
    for start, pattern, text, expected in stale:
        if pattern.search(renamed_text):
            notes.append(f"a declaration still reads '{text}'")
    return not notes, names, notes


# Both layouts are read, the top cell's name is mapped back in memory, and
# the whole hierarchy is compared cell by cell, layer by layer and shape
# by shape, with instances and properties.
def compare_gds(source, renamed, old, new):
    import klayout.db as db

    signed = db.Layout()
    signed.read(source)
    layout = db.Layout()
    layout.read(renamed)

    notes = []
    signed_tops = [cell.name for cell in signed.top_cells()]
    renamed_tops = [cell.name for cell in layout.top_cells()]
    if signed_tops != [old]:
        notes.append(f"signed-off top cells {signed_tops}, expected {old}")
    if renamed_tops != [new]:
        notes.append(f"renamed top cells {renamed_tops}, expected {new}")
    if layout.cell(old) is not None:
        notes.append(f"the renamed layout still has a cell {old}")
    if notes:
        return False, 0, notes

    expected_names = {renamed_cell(cell.name, old, new) for cell in signed.each_cell()}
    renamed_names = {cell.name for cell in layout.each_cell()}
    if expected_names != renamed_names:
        missing = sorted(expected_names - renamed_names)[:5]
        added = sorted(renamed_names - expected_names)[:5]
        notes.append(f"cells missing {missing}, cells added {added}")

    layout.top_cell().name = old
    for cell in list(layout.each_cell()):
        if cell.name.startswith(f"{new}_{VIA_PREFIX}"):
            cell.name = cell.name[len(new) + 1:]

    differences = []
    place = {}

    # Differences name the top cell by its new name
    def record(text):
        cell = place.get("cell")
        differences.append(f"{new if cell == old else cell}: {text}")

    def shape_event(kind, side):
        return lambda shape, properties: record(f"{kind} only in {side} on {place.get('layer')}: {shape}")

    diff = db.LayoutDiff()
    diff.on_begin_cell = lambda first, second: place.update(cell=(first or second).name)
    diff.on_begin_layer = lambda info, first, second: place.update(layer=str(info))
    diff.on_dbu_differs = lambda first, second: record(f"database unit {first} against {second}")
    diff.on_layer_in_a_only = lambda info: record(f"layer {info} only in signed-off")
    diff.on_layer_in_b_only = lambda info: record(f"layer {info} only in renamed")
    diff.on_layer_name_differs = lambda first, second: record(f"layer name {first} against {second}")
    diff.on_cell_in_a_only = lambda cell: record(f"cell {cell.name} only in signed-off")
    diff.on_cell_in_b_only = lambda cell: record(f"cell {cell.name} only in renamed")
    diff.on_bbox_differs = lambda first, second: record(f"bounding box {first} against {second}")
    diff.on_instance_in_a_only = lambda instance, properties: record(f"instance only in signed-off: {instance}")
    diff.on_instance_in_b_only = lambda instance, properties: record(f"instance only in renamed: {instance}")
    for kind in ("polygon", "box", "path", "text", "edge"):
        setattr(diff, f"on_{kind}_in_a_only", shape_event(kind, "signed-off"))
        setattr(diff, f"on_{kind}_in_b_only", shape_event(kind, "renamed"))

    # Shape and instance events are only sent in verbose mode
    if not diff.compare(signed, layout, db.LayoutDiff.Verbose):
        if not differences:
            record("the layouts differ in an item that has no event of its own")
        notes.append(f"{len(differences)} differences in the layout")
        notes.extend(differences[:10])

    if notes:
        return False, 1, notes
    return True, 1, [f"{signed.cells()} cells on {len(signed.layer_indexes())} layers equal"]


def compare(arguments):
    rows = []
    details = []
    for renamed in arguments.renamed:
        folder, name = os.path.split(renamed)
        if not name.startswith(arguments.new_cell):
            sys.exit(f"rename_views: {renamed} is not named after {arguments.new_cell}")
        source = os.path.join(arguments.signed or folder, signed_name(renamed, arguments.cell, arguments.new_cell))
        kind = view_kind(renamed)
        missing = [path for path in (source, renamed) if not os.path.isfile(path)]
        if missing:
            equal, names, notes = False, 0, [f"missing {path}" for path in missing]
        elif kind == "gds":
            equal, names, notes = compare_gds(source, renamed, arguments.cell, arguments.new_cell)
        else:
            equal, names, notes = compare_text(kind, source, renamed, arguments.cell, arguments.new_cell)
        rows.append((name, "equal" if equal else "DIFFERS", names, notes[0] if equal and notes else ""))
        if not equal:
            details.append((name, notes))

    width = max(len(row[0]) for row in rows) + 2
    lines = ["Generated by scripts/rename_views.py",
             f"Views of {arguments.new_cell} in {os.path.dirname(arguments.renamed[0]) or '.'} against "
             f"the signed-off views of {arguments.cell} in {arguments.signed or os.path.dirname(arguments.renamed[0]) or '.'}",
             "",
             f"{'view':<{width}}{'result':<9}{'names':>5}  note"]
    for name, result, names, note in rows:
        lines.append(f"{name:<{width}}{result:<9}{names:>5}  {note}".rstrip())
    for name, notes in details:
        lines.append("")
        lines.append(f"{name}:")
        lines.extend(f"  {note}" for note in notes)
    lines.append("")
    verdict = "FAIL" if details else "PASS"
    lines.append(f"rename compare {verdict} {len(rows) - len(details)} of {len(rows)} views equal apart from the name")

    def write(path):
        with open(path, "w") as file:
            file.write("\n".join(lines) + "\n")
    write_atomic(arguments.report, write)
    print("\n".join(lines))
    return 1 if details else 0


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    rename = commands.add_parser("rename", help="write one view under the new cell name")
    rename.add_argument("--cell", required=True, help="cell name of the signed-off view")
    rename.add_argument("--new-cell", required=True)
    rename.add_argument("source")
    rename.add_argument("target")

    check = commands.add_parser("compare", help="compare renamed views with the signed-off ones beside them")
    check.add_argument("--cell", required=True, help="cell name of the signed-off views")
    check.add_argument("--new-cell", required=True)
    check.add_argument("--report", required=True)
    check.add_argument("--signed", help="folder of the signed-off views, by default that of each renamed view")
    check.add_argument("renamed", nargs="+")

    arguments = parser.parse_args()
    if arguments.cell == arguments.new_cell:
        sys.exit("rename_views: the new cell name is the old one")

    if arguments.command == "rename":
        kind = view_kind(arguments.source)
        if view_kind(arguments.target) != kind:
            sys.exit(f"rename_views: {arguments.source} and {arguments.target} are not the same view")
        if kind == "gds":
            rename_gds(arguments.source, arguments.target, arguments.cell, arguments.new_cell)
        else:
            rename_text(kind, arguments.source, arguments.target, arguments.cell, arguments.new_cell)
        return 0

    # A report left from an earlier run must not stand for this one
    if os.path.exists(arguments.report):
        os.remove(arguments.report)
    return compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
