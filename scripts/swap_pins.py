# ==============================================================================
# swap_pins.py
# Copy a DEF with two bits of one bus swapped
# ==============================================================================

import re
import sys

BIT = re.compile(r"^(.+)\[\d+\]$")
PIN = re.compile(r"^\s*-\s+(\S+)[^;]*;", re.MULTILINE)
PLACE = re.compile(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*-?\d+\s+-?\d+\s*\)\s*\w+")


def place_span(section, offset, name):
    found = [pin for pin in PIN.finditer(section) if pin.group(1).replace("\\", "") == name]
    if len(found) != 1:
        sys.exit(f"swap_pins: {len(found)} pins named {name}")
    places = list(PLACE.finditer(found[0].group(0)))
    if len(places) != 1:
        sys.exit(f"swap_pins: {name} has {len(places)} places")
    start = offset + found[0].start() + places[0].start()
    return start, start + len(places[0].group(0))


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: swap_pins.py SOURCE_DEF COPY_DEF BIT BIT")
    source, copy, first, second = sys.argv[1:]
    buses = [BIT.match(name) for name in (first, second)]
    if not all(buses) or buses[0].group(1) != buses[1].group(1) or first == second:
        sys.exit(f"swap_pins: {first} and {second} are not two bits of one bus")

    text = open(source).read()
    begin = re.search(r"^PINS\s+\d+\s*;", text, re.MULTILINE)
    end = re.search(r"^END PINS", text, re.MULTILINE)
    if not begin or not end or end.start() < begin.end():
        sys.exit(f"swap_pins: no PINS section in {source}")
    section = text[begin.end():end.start()]

    spans = sorted([place_span(section, begin.end(), first), place_span(section, begin.end(), second)])
    (start_a, end_a), (start_b, end_b) = spans
    place_a = text[start_a:end_a]
    place_b = text[start_b:end_b]
    if place_a == place_b:
        sys.exit(f"swap_pins: {first} and {second} share one place")
    shown = [" ".join(place.split()[2:]) for place in (place_a, place_b)]

    with open(copy, "w") as out:
        out.write(text[:start_a] + place_b + text[end_a:start_b] + place_a + text[end_b:])
    print(f"swap_pins: {first} and {second} swapped between {shown[0]} and {shown[1]} in {copy}")


if __name__ == "__main__":
    main()
