#!/usr/bin/env python3
"""Layer-by-layer antenna check of a GDS, stricter than the kit's deck.

The kit's antenna deck decides once, on the fully connected net, whether a
gate has a diode, and then holds a net with any diffusion on it (a driver's
drain counts) to the ratio with a protection diode, 20000. A gate whose
driver is joined only by a higher metal is then unprotected while the lower
layers are etched, yet it passes. This check writes a copy of the kit's
deck in which a layer's area counts for a gate only where the net, as far as
it is built up to that layer, reaches no diffusion of over 0.16 um2, and in
which every gate is held to the ratios without a diode (Ant.b 200 on metal,
Ant.d 20 on vias). The rest of the deck is the kit's, unchanged.

    antenna_strict.py --gds GDS --top CELL --out DIR [--threads N] [--timeout S]

It passes only when KLayout ends normally, the report holds every category
that the deck writes, and none of them has a marker. It prints one line per
category with markers, then 'PASS antenna_strict: ...' or 'FAIL ...'.
"""

import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ET

KIT_DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
# Categories that the strict deck must write, marker or not
EXPECTED = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
            + ["Ant.b_" + m for m in METALS] + ["Ant.e_" + m for m in METALS]
            + ["Ant.d_" + v for v in VIAS] + ["Ant.f_" + v for v in VIAS])

# (text in the kit's deck, its replacement, how often it must occur)
EDITS = [
    # no net is taken as diode-protected as a whole
    ("put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)", 1),
    # each layer's ratio is evaluated with the diffusion the net reaches so far
    ("{ var => eval(layer.to_s) }", "{ \"d\" => diode, var => eval(layer.to_s) }", 1),
    # and counts nothing where that diffusion protects the gate
    ("area(#{var}) / area", "(area(d) > 0.16 ? 0 : area(#{var}) / area)", 1),
]


def fail(message):
    print("FAIL antenna_strict: " + message)
    sys.exit(1)


def write_deck(out_dir):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    kit_deck = os.path.join(pdk, KIT_DECK)
    if not os.path.isfile(kit_deck):
        fail("the kit's antenna deck is missing: " + kit_deck)
    with open(kit_deck) as handle:
        text = handle.read()
    for old, new, count in EDITS:
        found = text.count(old)
        if found != count:
            fail(f"the kit's deck holds {found} copies of {old!r}, expected {count}")
        text = text.replace(old, new)
    # the deck finds its rule values beside itself
    old_dir = "script_dir = File.expand_path(File.dirname(__FILE__))"
    if text.count(old_dir) != 1:
        fail("the kit's deck does not locate its rule values as expected")
    text = text.replace(old_dir, "script_dir = " + repr(os.path.dirname(kit_deck)))
    deck = os.path.join(out_dir, "antenna_strict.drc")
    with open(deck, "w") as handle:
        handle.write("# Written by tests/antenna_strict.py from the kit's antenna deck\n" + text)
    return deck


def read_report(report):
    if not os.path.isfile(report):
        fail("KLayout wrote no report " + report)
    try:
        root = ET.parse(report).getroot()
    except ET.ParseError as error:
        fail(f"report {report} is unreadable: {error}")
    categories = set()
    for category in root.iter("category"):
        name = category.find("name")
        if name is not None and name.text:
            categories.add(name.text.strip().strip("'"))
    counts = {}
    places = {}
    items = root.find("items")
    if items is None:
        fail("report has no items section")
    for item in items.findall("item"):
        name = item.find("category")
        if name is None or not name.text:
            fail("report holds an item without a category")
        rule = name.text.strip().strip("'")
        counts[rule] = counts.get(rule, 0) + 1
        values = item.find("values")
        if values is not None and rule not in places:
            first = values.find("value")
            if first is not None and first.text:
                places[rule] = first.text.strip()[:120]
    return categories, counts, places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=14400)
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        fail("no GDS " + args.gds)
    os.makedirs(args.out, exist_ok=True)
    deck = write_deck(args.out)
    report = os.path.abspath(os.path.join(args.out, "antenna_strict.lyrdb"))
    if os.path.exists(report):
        os.remove(report)
    log = os.path.join(args.out, "antenna_strict_klayout.log")
    command = ["klayout", "-b", "-r", deck, "-rd", "input=" + os.path.abspath(args.gds),
               "-rd", "topcell=" + args.top, "-rd", "report=" + report,
               "-rd", f"threads={args.threads}"]
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"KLayout did not end within {args.timeout} s")
    if status != 0:
        fail(f"KLayout ended with status {status}, see {log}")

    categories, counts, places = read_report(report)
    missing = [name for name in EXPECTED if name not in categories]
    if missing:
        fail("report lacks the categories " + ", ".join(missing))
    unknown = [name for name in counts if name not in EXPECTED]
    for rule in sorted(counts):
        print(f"{rule}: {counts[rule]} markers, first at {places.get(rule, '?')}")
    total = sum(counts.values())
    if unknown:
        fail("markers in categories the check does not know: " + ", ".join(unknown))
    if total:
        fail(f"{total} markers in {len(counts)} categories of {args.gds} ({args.top})")
    print(f"PASS antenna_strict: no marker in {len(EXPECTED)} categories of {args.gds} ({args.top})")


if __name__ == "__main__":
    main()
