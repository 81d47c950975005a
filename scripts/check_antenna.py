#!/usr/bin/env python3
"""Process-antenna check of a routed GDS, crediting a diode only from the layer
at which it joins the gate's net."""

import argparse
import math
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# The kit's deck credits a diode (the driver's diffusion, too) to the whole
# net, even where only a higher metal joins it. During fabrication the lower
# metals charge the gate before that join, so the strict deck gives each layer
# step the net as it stands there, and no credit unless a diode joins below.
EDITS = [
    ("put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)"),
    ("{ var => eval(layer.to_s) }", "{ 'd' => diode, var => eval(layer.to_s) }"),
    ("area(#{var}) / area", "area(d) > 0.16 ? 0 : area(#{var}) / area"),
]


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def write_deck(kit_deck, deck):
    with open(kit_deck) as stream:
        text = stream.read()
    for old, new in EDITS:
        count = text.count(old)
        if count != 1:
            fail(f"the kit's antenna deck holds '{old}' {count} times, not once")
        text = text.replace(old, new)

    # The deck finds its rule values beside itself, and runs from elsewhere.
    text, count = re.subn(r"^(\s*)script_dir = .*$",
                          lambda match: f"{match.group(1)}script_dir = '{os.path.dirname(kit_deck)}'",
                          text, flags=re.M)
    if count != 1:
        fail(f"the kit's antenna deck sets script_dir {count} times, not once")
    with open(deck, "w") as stream:
        stream.write(text)


def polygon_box(value):
    points = [tuple(float(number) for number in pair.split(","))
              for pair in re.findall(r"-?[\d.]+,-?[\d.]+", value)]
    if not points:
        return None
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return min(xs), min(ys), max(xs), max(ys)


def read_report(report):
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"no readable report {report}: {error}")

    rules = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name:
            rules[name] = []
    if not rules:
        fail(f"{report} names no rule")

    items = root.find("items")
    for item in items.iter("item") if items is not None else []:
        name = (item.findtext("category") or "").strip("'")
        if name not in rules:
            fail(f"{report}: an item of unknown rule '{name}'")
        boxes = [polygon_box(value.text or "") for value in item.iter("value")]
        boxes = [box for box in boxes if box]
        if not boxes:
            fail(f"{report}: an item of {name} without a shape")
        rules[name].append(boxes[0])
    return rules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--shown", type=int, default=20)
    parser.add_argument("--kit", action="store_true",
                        help="run the kit's deck unchanged, for comparison")
    args = parser.parse_args()

    kit_deck = os.path.join(os.environ.get("PDK_ROOT", ""),
                            "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")
    if not os.path.isfile(kit_deck):
        fail(f"no antenna deck at {kit_deck}")
    if not os.path.isfile(args.gds) or os.path.getsize(args.gds) == 0:
        fail(f"no GDS at {args.gds}")

    os.makedirs(args.out, exist_ok=True)
    deck = os.path.join(args.out, "antenna_strict.drc")
    report = os.path.join(args.out, f"{args.top}.lyrdb")
    log = os.path.join(args.out, f"{args.top}.log")
    if args.kit:
        deck = kit_deck
    else:
        write_deck(kit_deck, deck)
    if os.path.exists(report):
        os.remove(report)

    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
               "-rd", f"topcell={args.top}", "-rd", f"report={os.path.abspath(report)}",
               "-rd", f"threads={args.threads}", "-rd", f"log={os.path.abspath(log)}.deck"]
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"the deck stopped with exit code {result.returncode} (log {log})")

    rules = read_report(report)
    total = 0
    gates = {}
    for name in sorted(rules):
        boxes = rules[name]
        total += len(boxes)
        if boxes:
            print(f"{name:18s} {len(boxes):6d}")
        for box in boxes:
            gates.setdefault(box, []).append(name)

    # A gate fails every cumulative step from its first, so list gates once.
    for box, names in sorted(gates.items())[:args.shown]:
        print(f"    gate at ({(box[0] + box[2]) / 2:.2f}, {(box[1] + box[3]) / 2:.2f}) um, "
              f"{box[2] - box[0]:.2f} x {box[3] - box[1]:.2f} um: {', '.join(names)}")
    print(f"{args.top}: {len(rules)} rules read, {total} violations on {len(gates)} gates")
    if total:
        fail(f"{args.top}: {total} antenna violations" + ("" if args.kit else " with diodes credited only below their joining layer"))
    print(f"PASS  {args.top}: no antenna violation")


if __name__ == "__main__":
    main()
