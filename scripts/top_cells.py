#!/usr/bin/env python3
"""Cells of a routed level by the kind of step that put them in, with their causes.

Reads the routed netlist and DEF (6_final.v, 6_final.def) and prints:
kinds   the placed cells by kind, fill and macros left out, spares apart
repair  the repair buffers by the net they serve, traced back through buffers
hold    the hold cells by the pin they pad, traced forward through buffers
nets    the slew, capacitance, fanout and length buffers by the load count and
        span of the net they serve, and whether it reaches a memory
ties    the tie cells by the kind of pin they hold
"""

import collections
import re
import sys

# The flow names the cells that it inserts by the step that inserted them.
KINDS = [
    (r"clkbuf_|clkroot_|clkdelay_|clone_\d+_clkroot_", "clock tree"),
    (r"hold\d", "hold"),
    (r"input\d|output\d", "port buffer"),
    (r"load_slew\d|fanout\d|max_cap\d|wire\d|max_length\d", "slew, capacitance, fanout, length"),
    (r"rebuffer\d|remap\d|clone\d|split\d", "timing"),
]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "out_data", "scan_out"}
BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate)")


def kind_of(name, master):
    if "fill" in master:
        return "fill"
    if name.startswith("spare_"):
        return "spare"
    if master.startswith("RM_") or master == "fec_slice":
        return "macro"
    if "tie" in master:
        return "tie"
    if "antenna" in master:
        return "antenna diode"
    for pattern, kind in KINDS:
        if re.match(pattern, name):
            return kind
    return "synthesized"


def read_netlist(path):
    text = open(path).read()
    body = text.split(");", 1)[1]
    masters, drivers, loads, inputs = {}, {}, collections.defaultdict(list), {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", body, re.S | re.M):
        master, name, pins = match.group(1), match.group(2), match.group(3)
        if master in ("input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        masters[name] = master
        for pin_match in re.finditer(r"\.(\w+)\s*\((.*?)\)\s*(?:,|$)", pins, re.S):
            pin, expression = pin_match.group(1), pin_match.group(2)
            nets = [net.strip().lstrip("\\").strip() for net in expression.strip("{} \n").split(",") if net.strip()]
            for net in nets:
                if pin in OUTPUT_PINS:
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
                    if pin == "A":
                        inputs[name] = net
    if not masters:
        raise SystemExit(f"{path}: no instances read")
    return masters, drivers, loads, inputs


def read_places(path):
    places = {}
    with open(path) as design:
        inside = False
        for line in design:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / 1000.0)
    if not places:
        raise SystemExit(f"{path}: no components read")
    return places


def read_corners(path):
    corners = {}
    with open(path) as design:
        for match in re.finditer(r"^\s*-\s+(\S+)\s+\S+\s.*?(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", design.read(), re.M):
            corners[match.group(1).replace("\\", "")] = (int(match.group(2)) / 1000.0, int(match.group(3)) / 1000.0)
    return corners


def tie_nets(netlist, name):
    # the nets on a tie's output, buses included
    text = open(netlist).read() if netlist not in TEXTS else TEXTS[netlist]
    TEXTS[netlist] = text
    match = re.search(r"^\s*sg13g2_tie\w+\s+\\?" + re.escape(name) + r"\s*\((.*?)\);", text, re.S | re.M)
    if not match:
        return []
    nets = []
    for pin, expression in re.findall(r"\.(L_HI|L_LO)\(((?:[^()]|\{[^}]*\})*)\)", match.group(1)):
        nets += [net.strip().lstrip("\\").strip() for net in expression.strip("{} \n").split(",") if net.strip()]
    return nets


TEXTS = {}


def bus(name):
    return name.split("[")[0]


def region(x):
    if x < 868.0:
        return "top strip"
    if x >= 3640.0:
        return "egress strip"
    return "slice column"


def unit(name):
    return name.split(".")[0]


def main():
    mode, netlist, design = sys.argv[1], sys.argv[2], sys.argv[3]
    masters, drivers, loads, inputs = read_netlist(netlist)
    places = read_places(design)
    kinds = {name: kind_of(name, master) for name, master in masters.items()}
    inserted = {"hold", "port buffer", "slew, capacitance, fanout, length", "timing"}

    def source(name):
        # back through inserted buffers to the net's own driver
        for _ in range(500):
            net = inputs.get(name)
            driver = drivers.get(net)
            if net is None or driver is None:
                return f"port {net}" if net else "unknown"
            if kinds.get(driver[0]) in inserted and BUFFER.match(masters.get(driver[0], "")):
                name = driver[0]
                continue
            return driver[0]
        return "unknown"

    if mode == "kinds":
        # from the DEF, which also holds the diodes that the netlist leaves out
        counts = collections.Counter(kind_of(name, master) for name, (master, x) in places.items())
        for kind, count in counts.most_common():
            print(f"{count:8d}  {kind}")
        placed = sum(count for kind, count in counts.items() if kind not in ("fill", "macro"))
        print(f"{placed:8d}  placed cells")
        print(f"{placed - counts['spare']:8d}  placed cells without spares")
    elif mode == "repair":
        groups = collections.Counter()
        for name, kind in kinds.items():
            if kind not in ("slew, capacitance, fanout, length", "timing") or not BUFFER.match(masters[name]):
                continue
            root = source(name)
            owner = root if root.startswith("port") or root.startswith("_") else unit(root)
            groups[(kind, owner, region(places.get(name, ("", 0.0))[1]))] += 1
        for (kind, owner, where), count in sorted(groups.items(), key=lambda item: -item[1])[:40]:
            print(f"{count:6d}  {kind:34s} {owner:28s} {where}")
    elif mode == "hold":
        outputs = {}
        for net, (name, pin) in drivers.items():
            outputs.setdefault(name, net)
        groups = collections.Counter()
        for name, kind in kinds.items():
            if kind != "hold":
                continue
            frontier, ends = [name], set()
            while frontier:
                cell = frontier.pop()
                net = outputs.get(cell)
                if net is not None and not loads.get(net):
                    ends.add(f"port {bus(net)}")
                for load, pin in loads.get(net, []):
                    if kinds.get(load) in inserted and BUFFER.match(masters.get(load, "")):
                        frontier.append(load)
                        continue
                    master = masters.get(load, "")
                    if master.startswith("RM_"):
                        ends.add(f"memory {bus(pin)}")
                    else:
                        ends.add(f"{unit(load)} {bus(pin)}")
            groups[" + ".join(sorted(ends))] += 1
        for ends, count in groups.most_common(30):
            print(f"{count:6d}  {ends}")
    elif mode == "nets":
        outputs = {}
        for net, (name, pin) in drivers.items():
            outputs.setdefault(name, net)

        def leaves(net, found):
            for load, pin in loads.get(net, []):
                if kinds.get(load) in inserted and BUFFER.match(masters.get(load, "")):
                    leaves(outputs.get(load), found)
                else:
                    found.append(load)
            return found

        served = collections.Counter()
        for name, kind in kinds.items():
            if kind == "slew, capacitance, fanout, length" and BUFFER.match(masters[name]):
                served[source(name)] += 1
        corners = read_corners(design)
        groups, nets = collections.Counter(), collections.Counter()
        for root, count in served.items():
            net = inputs.get(root) if root.startswith("port") else outputs.get(root)
            if root.startswith("port"):
                net = root.split(" ", 1)[1]
            found = leaves(net, [])
            points = [corners[cell] for cell in found + [root] if cell in corners]
            span = (max(x for x, y in points) - min(x for x, y in points)
                    + max(y for x, y in points) - min(y for x, y in points)) if points else 0.0
            if root == "port scan_en":
                group = "scan_en"
            elif root.startswith("port"):
                group = "other input ports"
            elif len(found) > 8:
                group = "more than 8 loads, span " + ("over 1 mm" if span > 1000 else "under 1 mm")
            else:
                group = "8 loads or fewer, span " + ("over 1 mm" if span > 1000 else "0.5 to 1 mm" if span > 500 else "under 0.5 mm")
            if any(masters.get(cell, "").startswith("RM_") for cell in found):
                group += ", into a memory"
            groups[group] += count
            nets[group] += 1
        for group, count in groups.most_common():
            print(f"{count:6d} buffers on {nets[group]:5d} nets  {group}")
    elif mode == "ties":
        groups, pins = collections.Counter(), collections.Counter()
        for name, master in masters.items():
            if "tie" not in master or name.startswith("spare_"):
                continue
            held = [(load, pin) for net in tie_nets(netlist, name) for load, pin in loads.get(net, [])]
            kinds_held = sorted({"memory pins" if masters.get(load, "").startswith("RM_") else
                                 "flop reset pins" if pin == "RESET_B" else "other pins" for load, pin in held}) or ["no load"]
            group = " + ".join(kinds_held)
            groups[group] += 1
            pins[group] += len(held)
        for group, count in groups.most_common():
            print(f"{count:6d} ties holding {pins[group]:6d} pins  {group}")
    else:
        raise SystemExit(f"unknown mode {mode}")


if __name__ == "__main__":
    main()
