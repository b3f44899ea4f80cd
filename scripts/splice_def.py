#!/usr/bin/env python3
# ============================================================================
# splice_def.py
# Routed nets of a scratch DEF spliced into the patched DEF
# ============================================================================

import argparse
import re
import sys


def fail(text):
    sys.exit(f"splice_def: {text}")


def section(text, name):
    begin = re.search(r"^%s \d+ ;\n" % name, text, re.M)
    if not begin:
        fail(f"no {name} section")
    end = text.index(f"\nEND {name}\n", begin.end())
    return begin.start(), begin.end(), end


def entries(body):
    """Net entries by plain name, each with its text."""
    found = {}
    order = []
    for block in re.split(r"(?m)^(?=    - )", body):
        if not block.startswith("    - "):
            continue
        name = block.split()[1].replace("\\", "")
        found[name] = block if block.endswith("\n") else block + "\n"
        order.append(name)
    return found, order


def connections(entry):
    head = entry.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="patched DEF, the changed nets unrouted")
    parser.add_argument("--routed", required=True, help="scratch DEF with the changed nets routed")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = open(args.base).read()
    routed = open(args.routed).read()
    changed = [line.strip() for line in open(args.nets) if line.strip()]

    # Vias the router defined must already be in the base
    _, via_body_start, via_end = section(base, "VIAS")
    _, routed_via_start, routed_via_end = section(routed, "VIAS")
    base_vias = set(base[via_body_start:via_end].split("\n"))
    for line in routed[routed_via_start:routed_via_end].split("\n"):
        if line.strip() and line not in base_vias:
            fail(f"the routes need a via that the base lacks: {line.strip()}")

    _, body_start, body_end = section(base, "NETS")
    base_nets, order = entries(base[body_start:body_end])
    _, routed_start, routed_end = section(routed, "NETS")
    routed_nets, _ = entries(routed[routed_start:routed_end])

    for name in changed:
        if name not in base_nets:
            fail(f"changed net {name} is not in the base")
        if name not in routed_nets:
            fail(f"changed net {name} is not routed in the scratch DEF")
        if connections(base_nets[name]) != connections(routed_nets[name]):
            fail(f"net {name} joins other pins in the scratch DEF")
        pins = len(connections(base_nets[name]))
        if pins > 1 and "+ ROUTED" not in routed_nets[name]:
            fail(f"net {name} of {pins} pins has no route")
        if "+ ROUTED" in base_nets[name]:
            fail(f"net {name} still has its start wires in the base")
        base_nets[name] = routed_nets[name]

    body = "".join(base_nets[name] for name in order)
    with open(args.out, "w") as handle:
        handle.write(base[:body_start] + body.rstrip("\n") + base[body_end:])
    print(f"splice_def: {len(changed)} nets from {args.routed}")


if __name__ == "__main__":
    main()
