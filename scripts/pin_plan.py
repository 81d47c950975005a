#!/usr/bin/env python3
"""Pin plan of both levels from their routed DEF, and the check of the slice's pins.

write: doc/pins.rst, the slice's pin list and a picture of the top's pin groups
check: every pin of the slice's pin list at its place and layer in a DEF
"""

import argparse
import collections
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
FONT = "/usr/share/fonts/truetype/dejavu/DejaVuSans.ttf"


class PlanError(Exception):
    pass


# DEF reading

def read_def(path):
    if not os.path.isfile(path):
        raise PlanError(f"{path}: no such DEF")
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    pins_section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and pins_section):
        raise PlanError(f"{path}: no UNITS, DIEAREA or PINS section")
    dbu = int(units.group(1))
    design = {
        "path": path,
        "dbu": dbu,
        "die": tuple(int(value) for value in die.groups()),
        "pins": {},
        "blocks": {},
    }
    for entry in re.split(r"^\s+- ", pins_section.group(2), flags=re.M)[1:]:
        name = entry.split()[0]
        if "+ SPECIAL" in entry or re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        layers = re.findall(r"\+ LAYER (\S+)", entry)
        place = re.findall(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not direction or len(layers) != 1 or len(place) != 1:
            raise PlanError(f"{path}: pin {name} has no single layer and place")
        design["pins"][name] = {
            "direction": direction.group(1).lower(),
            "layer": layers[0],
            "x": int(place[0][0]),
            "y": int(place[0][1]),
        }
    count = int(pins_section.group(1))
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if components:
        for match in re.finditer(r"^\s+- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)",
                                 components.group(1), re.M):
            name, master, x, y, orient = match.groups()
            if master == "fec_slice" or master.startswith("RM_IHPSG13"):
                design["blocks"][name] = (master, int(x), int(y), orient)
    if not design["pins"] or count < len(design["pins"]):
        raise PlanError(f"{path}: {len(design['pins'])} signal pins read of {count}")
    return design


def edge_of(design, pin):
    x0, y0, x1, y1 = design["die"]
    tolerance = design["dbu"]
    if abs(pin["x"] - x0) <= tolerance:
        return "west"
    if abs(pin["x"] - x1) <= tolerance:
        return "east"
    if abs(pin["y"] - y0) <= tolerance:
        return "south"
    if abs(pin["y"] - y1) <= tolerance:
        return "north"
    raise PlanError(f"pin at ({pin['x']}, {pin['y']}) is on no edge")


# Port budgets from the constraints

def read_budgets(sdc):
    run = subprocess.run(["tclsh", os.path.join(HERE, "sdc_budgets.tcl"), sdc],
                         capture_output=True, text=True, cwd=ROOT)
    if run.returncode != 0:
        raise PlanError(f"{sdc}: the constraints did not read: {run.stderr.strip()[:400]}")
    budgets = {"delay": [], "clock": [], "case": [], "bound": [], "uncertainty": []}
    for line in run.stdout.splitlines():
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if kind == "delay" and len(words) == 6:
            budgets["delay"].append(tuple(words[1:]))
        elif kind == "clock" and len(words) == 4:
            budgets["clock"].append(tuple(words[1:]))
        elif kind == "uncertainty" and len(words) == 4:
            budgets["uncertainty"].append(tuple(words[1:]))
        elif kind in ("case", "bound") and len(words) == 3:
            budgets[kind].append(tuple(words[1:]))
        else:
            raise PlanError(f"{sdc}: unparsed line from the constraints: {line}")
    if not budgets["delay"] or not budgets["clock"]:
        raise PlanError(f"{sdc}: no port delays or no clocks")
    return budgets


def port_matches(token, name, direction):
    _, wanted, pattern = token.split(":", 2)
    if wanted != "any" and wanted != direction:
        return False
    expression = "".join(".*" if char == "*" else re.escape(char) for char in pattern)
    return re.fullmatch(expression, name) is not None


def budget_of(budgets, name, direction):
    clocks = {}
    for kind, bound, clock, value, token in budgets["delay"]:
        if bound == "max" and kind == direction and port_matches(token, name, direction):
            clocks[clock] = float(value)
    minimum = {float(value) for kind, bound, clock, value, token in budgets["delay"]
               if bound == "min" and port_matches(token, name, direction)}
    case = [value for value, token in budgets["case"] if port_matches(token, name, direction)]
    bound = [value for value, token in budgets["bound"] if port_matches(token, name, direction)]
    source = [clock for clock, period, token in budgets["clock"] if port_matches(token, name, direction)]
    return {"max": clocks, "min": minimum, "case": case, "bound": bound, "source": source}


def budget_text(budget, periods):
    if budget["source"]:
        clock = budget["source"][0]
        return f"``{clock}``", f"source of ``{clock}`` ({periods[clock]:g} ns)"
    if budget["bound"] and not budget["max"]:
        return "none", f"asynchronous, {budget['bound'][0]} ns bound, no hold check"
    if not budget["max"]:
        raise PlanError("a port without a delay, a bound or a clock")
    parts = []
    order = sorted(budget["max"], key=lambda clock: (clock != "core_clk", clock))
    for clock in order:
        value = budget["max"][clock]
        share = 100.0 * value / periods[clock]
        parts.append(f"{value:.2f} ns ({share:.0f}%)")
    text = " or ".join(parts)
    if budget["min"] and budget["min"] != {0.0}:
        text += f", min {sorted(budget['min'])}"
    if budget["case"]:
        text += f", held at {budget['case'][0]}"
    return ", ".join(f"``{clock}``" for clock in order), text


# Grouping

TOP_GROUPS = [
    ("Packet-engine ingress", [
        ("s_axis_tdata", r"s_axis_tdata\[\d+\]"),
        ("s_axis_tvalid, s_axis_tlast", r"s_axis_tvalid|s_axis_tlast"),
        ("s_axis_tready", r"s_axis_tready"),
    ]),
    ("Framer egress", [
        ("m_axis_tdata[63:0]", lambda name: bus_slice(name, "m_axis_tdata", 0)),
        ("m_axis_tdata[127:64]", lambda name: bus_slice(name, "m_axis_tdata", 1)),
        ("m_axis_tdata[191:128]", lambda name: bus_slice(name, "m_axis_tdata", 2)),
        ("m_axis_tdata[255:192]", lambda name: bus_slice(name, "m_axis_tdata", 3)),
        ("m_axis_tvalid, m_axis_tlast, m_axis_tuser[15:0]",
         lambda name: name in ("m_axis_tvalid", "m_axis_tlast") or bus_range(name, "m_axis_tuser", 0, 15)),
        ("m_axis_tready", r"m_axis_tready"),
        ("m_axis_tuser[31:16]", lambda name: bus_range(name, "m_axis_tuser", 16, 31)),
    ]),
    ("APB", [
        ("s_apb_paddr, psel, penable, pwrite, pwdata, pstrb, pprot",
         r"s_apb_(paddr\[\d+\]|psel|penable|pwrite|pwdata\[\d+\]|pstrb\[\d+\]|pprot\[\d+\])"),
        ("s_apb_prdata, pready, pslverr", r"s_apb_(prdata\[\d+\]|pready|pslverr)"),
        ("pclk", r"pclk"),
        ("presetn", r"presetn"),
    ]),
    ("Core clock and reset", [
        ("clk", r"clk"),
        ("rst_n", r"rst_n"),
    ]),
    ("Test", [
        ("scan_in[21:0]", lambda name: bus_range(name, "scan_in", 0, 21)),
        ("scan_out[21:0]", lambda name: bus_range(name, "scan_out", 0, 21)),
        ("scan_in[22]", r"scan_in\[22\]"),
        ("scan_out[22]", r"scan_out\[22\]"),
        ("scan_en, test_mode", r"scan_en|test_mode"),
    ]),
]

SLICE_GROUPS = [
    ("Bank commands and source beats", [
        ("sched_*", r"sched_\w+(\[\d+\])?"),
        ("src_data", r"src_data\[\d+\]"),
    ]),
    ("Egress share", [
        ("out_data", r"out_data\[\d+\]"),
        ("out_pop", r"out_pop"),
    ]),
    ("Clock and reset", [
        ("clk", r"clk"),
        ("rst_n", r"rst_n"),
    ]),
    ("Test", [
        ("scan_in", r"scan_in\[\d+\]"),
        ("scan_out", r"scan_out\[\d+\]"),
        ("scan_en, test_mode", r"scan_en|test_mode"),
    ]),
]


def bus_index(name, bus):
    match = re.fullmatch(re.escape(bus) + r"\[(\d+)\]", name)
    return int(match.group(1)) if match else None


def bus_range(name, bus, low, high):
    index = bus_index(name, bus)
    return index is not None and low <= index <= high


def bus_slice(name, bus, slice_index):
    return bus_range(name, bus, 64 * slice_index, 64 * slice_index + 63)


def matches(rule, name):
    if callable(rule):
        return rule(name)
    return re.fullmatch(rule, name) is not None


def group_pins(design, groups, level):
    rows = collections.OrderedDict()
    for title, members in groups:
        for label, rule in members:
            rows[(title, label)] = []
    for name in sorted(design["pins"]):
        owners = [key for key, rule in
                  ((key, rule) for (title, members) in groups for (label, rule) in members
                   for key in [(title, label)])
                  if matches(rule, name)]
        if len(owners) != 1:
            raise PlanError(f"{level}: port {name} is in {len(owners)} groups of the pin plan")
        rows[owners[0]].append(name)
    return rows


def describe(design, names, budgets, periods):
    dbu = design["dbu"]
    pins = [design["pins"][name] for name in names]
    edges = sorted({edge_of(design, pin) for pin in pins})
    layers = sorted({pin["layer"] for pin in pins})
    directions = sorted({pin["direction"] for pin in pins})
    if len(edges) != 1 or len(directions) != 1:
        raise PlanError(f"ports {names[0]} .. span edges {edges} or directions {directions}")
    edge = edges[0]
    along = [pin["y"] if edge in ("west", "east") else pin["x"] for pin in pins]
    axis = "y" if edge in ("west", "east") else "x"
    low, high = min(along) / dbu, max(along) / dbu
    place = f"{axis} = {low:,.2f}" if low == high else f"{axis} = {low:,.2f} to {high:,.2f}"
    texts = {budget_text(budget_of(budgets, name, directions[0]), periods) for name in names}
    if len(texts) != 1:
        raise PlanError(f"ports {names[0]} .. have different budgets: {sorted(texts)}")
    clock, budget = texts.pop()
    return {
        "count": len(names),
        "direction": directions[0],
        "edge": edge,
        "layers": " and ".join(layers),
        "place": place,
        "low": low,
        "high": high,
        "clock": clock,
        "budget": budget,
    }


def periods_of(budgets):
    return {clock: float(period) for clock, period, token in budgets["clock"]}


# Output

def table(headers, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [headers] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def level_tables(rows, design, budgets):
    periods = periods_of(budgets)
    out = []
    described = {}
    for (title, label), names in rows.items():
        if not names:
            continue
        described[(title, label)] = describe(design, names, budgets, periods)
    for title in dict.fromkeys(title for title, label in rows):
        body = []
        for (group, label), info in described.items():
            if group != title:
                continue
            body.append([f"``{label}``", str(info["count"]), info["direction"], info["edge"],
                         info["layers"], info["place"], info["clock"], info["budget"]])
        out.append(title + "\n" + "~" * len(title) + "\n\n" +
                   table(["ports", "pins", "dir", "edge", "layer", "position (um)", "clock", "budget (outside)"], body))
    return out, described


def slice_alignment(top, slice_design, slice_described):
    dbu = top["dbu"]
    rows = []
    east = slice_described[("Egress share", "out_data")]
    clock = slice_described[("Clock and reset", "clk")]
    slice_dbu = slice_design["dbu"]
    west_ys = [pin["y"] / slice_dbu for pin in slice_design["pins"].values() if edge_of(slice_design, pin) == "west"]
    west_low, west_high = min(west_ys), max(west_ys)
    instances = sorted((name, block) for name, block in top["blocks"].items() if block[0] == "fec_slice")
    if len(instances) != 4:
        raise PlanError(f"{top['path']}: {len(instances)} slices placed, 4 planned")
    egress = {}
    for index in range(4):
        names = [name for name in top["pins"] if bus_slice(name, "m_axis_tdata", index)]
        ys = [top["pins"][name]["y"] / dbu for name in names]
        egress[index] = (min(ys), max(ys))
    for name, (master, x, y, orient) in instances:
        if orient != "N":
            raise PlanError(f"{name} stands {orient}, the plan has R0")
        index = int(name[-1])
        ox, oy = x / dbu, y / dbu
        rows.append([
            f"``{name}``",
            f"{ox:,.0f}, {oy:,.0f}",
            f"{oy + west_low:,.1f} to {oy + west_high:,.1f}",
            f"{oy + east['low']:,.1f} to {oy + east['high']:,.1f}",
            f"{egress[index][0]:,.1f} to {egress[index][1]:,.1f}",
            f"{ox + clock['low']:,.0f}, {oy:,.0f}",
        ])
    return table(["slice", "origin x, y", "west band y (commands, beats, test)",
                  "east pins y (``out_data``)", "``m_axis_tdata`` of the slice, y",
                  "clock pin x, y"], rows)


HEAD = """.. This file is generated by scripts/pin_plan.py (make pin-plan) from the
   routed DEF of both levels and the functional-mode constraints. Edit the
   script, not this file.

Pin plan
========

Every signal port of ``sanaga_fec`` and of ``fec_slice`` is listed below with
the edge, layer and stretch on which it is placed in the routed layout of
{run}, and with its budget from the functional-mode constraints
(constraints/LEVEL.func.sdc). A budget is the share of the cycle that the
constraints give to the outside of the port as its maximum input or output
delay, counted from the mean clock arrival at the port registers, and every
such port has a minimum delay of 0. In shift mode both clocks run at 50 ns
and every port has 40% of it. Positions are the pin centres in micrometres from the
level's own origin.

The pins are placed by script at the floorplan (flow/scripts/top_pins.tcl and
slice_pins.tcl), so the placed and the routed positions agree. CI holds the
slice's pins to flow/fec_slice/pins.csv, which this script writes with this
file (``pin-check``).

Top level
---------

The data flows from west to east, and the pins follow it.

* The packet-engine ingress enters on the west edge, in the gap between the
  table memories at the south-west corner and the operation memories at the
  north-west corner. The ingress input registers sit right behind the pins,
  and each slice's share of a beat runs on east to the slice's west band.
* The framer egress leaves on the east edge, from the egress strip. The 64
  data bits of each slice leave beside that slice, so a bit runs from the
  slice's ``out_data`` pin through the egress FIFO to its pin within the
  strip's 200 um. ``m_axis_tready`` sits at the middle of the edge, because it
  drives the egress head's load enable directly and must reach about 290
  flops along the whole strip within its 2.72 ns. The other control and
  sideband bits stand around it in the middle channel.
* APB, test, both resets and both clocks share the south edge between the
  table memories and the slice column (x = 440 to 700 um). APB and its
  registers are slow and local to the top strip. The scan chains of the top
  start and end there, and the scan ports of the slices are reached through
  the top's routing, so the tester sees one group. ``clk`` sits at the east
  end, where the core clock trunk turns north between the top strip and the
  slices.

{top_tables}
Slice
-----

A slice takes every input at its west edge, in the band of the channel
between its two rows of banks, because the banks fill the rest of that edge.
Its outputs leave at the east edge into the egress strip, and its clock
enters on the south edge just east of the bank block.

{slice_tables}
How the slice pins meet the top
-------------------------------

Each slice stands R0 at x = 868 um, so its west band faces the east side of
the top strip. The scheduler sits there, centred on the slice column, and
drives ``sched_*`` into the four bands over at most about 1.3 mm, and the
source beats come from the ingress registers at the strip's west side. Its east
pins face the egress strip, and ``m_axis_tdata`` of the same slice leaves the
die at the same height. Its clock pin opens onto the margin or channel
below the slice (y = 0 to 20 um under ``u_slice0``, the 40 um channels under
the others), where the slice branch of the core clock tree runs. The channels
carry routing and repeaters only.

{alignment}
.. figure:: images/sanaga_fec_pins.png
   :width: 100%

   The top's pin groups on the routed floorplan of {run}, drawn by
   scripts/pin_plan.py.
"""


def write_slice_list(path, design, source):
    dbu = design["dbu"]
    with open(path, "w") as out:
        out.write(f"# generated by scripts/pin_plan.py from {source}; CI compares the slice's placed pins with it\n")
        out.write("pin,direction,layer,x_um,y_um\n")
        for name in sorted(design["pins"]):
            pin = design["pins"][name]
            out.write(f"{name},{pin['direction']},{pin['layer']},{pin['x'] / dbu:.3f},{pin['y'] / dbu:.3f}\n")


def draw_top(path, top, described, build):
    dbu = top["dbu"]
    x0, y0, x1, y1 = top["die"]
    scale = 0.25
    side = 250
    below = 70
    width = int((x1 - x0) / dbu * scale) + 2 * side
    height = int((y1 - y0) / dbu * scale) + 2 * below

    def px(x_um, y_um):
        return side + x_um * scale, height - below - y_um * scale

    commands = ["stroke black", "stroke-width 2", "fill none"]
    left, top_edge = px(0, (y1 - y0) / dbu)
    right, bottom = px((x1 - x0) / dbu, 0)
    commands.append(f"rectangle {left:.1f},{top_edge:.1f} {right:.1f},{bottom:.1f}")
    sizes = {"RM_IHPSG13_1P_512x64_c2_bm_bist": (784.48, 191.34),
             "RM_IHPSG13_1P_512x32_c2_bm_bist": (416.64, 191.34),
             "fec_slice": (2772.0, 600.0)}
    commands.append("stroke-width 1")
    for name, (master, x, y, orient) in sorted(top["blocks"].items()):
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        ax, ay = px(x / dbu, y / dbu + h)
        bx, by = px(x / dbu + w, y / dbu)
        colour = "#d9d9d9" if master == "fec_slice" else "#b7cde8"
        commands.append(f"fill '{colour}'")
        commands.append(f"rectangle {ax:.1f},{ay:.1f} {bx:.1f},{by:.1f}")
        if master == "fec_slice":
            commands.append("fill black")
            commands.append(f"text {ax + 20:.1f},{(ay + by) / 2 + 8:.1f} '{name}'")
    marks = [
        ("Packet-engine ingress", "s_axis_tdata", "#1b9e77", "s_axis (259)"),
        ("Framer egress", "m_axis_tdata[63:0]", "#d95f02", "m_axis_tdata[63:0]"),
        ("Framer egress", "m_axis_tdata[127:64]", "#d95f02", "[127:64]"),
        ("Framer egress", "m_axis_tdata[191:128]", "#d95f02", "[191:128]"),
        ("Framer egress", "m_axis_tdata[255:192]", "#d95f02", "[255:192]"),
        ("Framer egress", "m_axis_tready", "#e7298a", "m_axis_tready and control"),
        ("APB", "s_apb_paddr, psel, penable, pwrite, pwdata, pstrb, pprot", "#7570b3", "APB, test, clocks, resets"),
    ]
    commands.append("stroke-width 6")
    for group, label, colour, text in marks:
        info = described[(group, label)]
        low, high = info["low"], info["high"]
        if label == "m_axis_tready":
            low, high = low - 19, high + 19
        if label.startswith("s_apb"):
            low, high = 440.0, 700.0
        commands.append(f"stroke '{colour}'")
        if info["edge"] == "west":
            ax, ay = px(0, low)
            bx, by = px(0, high)
            ax -= 6
            bx -= 6
            tx, ty = ax - 120, (ay + by) / 2
        elif info["edge"] == "east":
            ax, ay = px((x1 - x0) / dbu, low)
            bx, by = px((x1 - x0) / dbu, high)
            ax += 6
            bx += 6
            tx, ty = ax + 10, (ay + by) / 2
        else:
            ax, ay = px(low, 0)
            bx, by = px(high, 0)
            ay += 6
            by += 6
            tx, ty = ax, ay + 26
        commands.append(f"line {ax:.1f},{ay:.1f} {bx:.1f},{by:.1f}")
        commands.append("stroke none")
        commands.append("fill black")
        commands.append(f"text {tx:.1f},{ty + 5:.1f} '{text}'")
        commands.append("stroke-width 6")
    commands.append("stroke none")
    commands.append("fill black")
    strip_x, strip_y = px(120, 1380)
    commands.append(f"text {strip_x:.1f},{strip_y:.1f} 'top strip'")
    egress_x, egress_y = px(3660, 2300)
    commands.append(f"text {egress_x:.1f},{egress_y:.1f} 'egress'")
    os.makedirs(build, exist_ok=True)
    script = os.path.join(build, "sanaga_fec_pins.mvg")
    with open(script, "w") as out:
        out.write("\n".join(commands) + "\n")
    run = subprocess.run(["convert", "-size", f"{width}x{height}", "xc:white", "-font", FONT,
                          "-pointsize", "16", "-draw", " ".join(commands), "-colors", "32", "-strip", path],
                         capture_output=True, text=True)
    if run.returncode != 0 or not os.path.isfile(path):
        raise PlanError(f"picture not drawn: {run.stderr.strip()[:300]}")


def write(args):
    top = read_def(args.top_def)
    slice_design = read_def(args.slice_def)
    top_budgets = read_budgets(args.top_sdc)
    slice_budgets = read_budgets(args.slice_sdc)
    top_rows = group_pins(top, TOP_GROUPS, "sanaga_fec")
    slice_rows = group_pins(slice_design, SLICE_GROUPS, "fec_slice")
    top_tables, top_described = level_tables(top_rows, top, top_budgets)
    slice_tables, slice_described = level_tables(slice_rows, slice_design, slice_budgets)
    text = HEAD.format(run=args.run, top_tables="\n".join(top_tables), slice_tables="\n".join(slice_tables),
                       alignment=slice_alignment(top, slice_design, slice_described))
    with open(args.out, "w") as out:
        out.write(text)
    write_slice_list(args.slice_list, slice_design, args.run)
    draw_top(args.picture, top, top_described, args.build)
    print(f"wrote {args.out}: {len(top['pins'])} top and {len(slice_design['pins'])} slice pins")


def check(args):
    design = read_def(args.def_file)
    planned = {}
    with open(args.plan) as plan:
        lines = [line.strip() for line in plan if line.strip() and not line.startswith("#")]
    if not lines or lines[0] != "pin,direction,layer,x_um,y_um":
        raise PlanError(f"{args.plan}: not a pin list")
    for line in lines[1:]:
        fields = line.split(",")
        if len(fields) != 5:
            raise PlanError(f"{args.plan}: unparsed line: {line}")
        planned[fields[0]] = fields[1:]
    if not planned:
        raise PlanError(f"{args.plan}: no pins")
    dbu = design["dbu"]
    faults = []
    for name, (direction, layer, x, y) in sorted(planned.items()):
        pin = design["pins"].get(name)
        if pin is None:
            faults.append(f"{name}: planned, not in the layout")
            continue
        place = (round(float(x) * dbu), round(float(y) * dbu))
        if (pin["direction"], pin["layer"]) != (direction, layer) or (pin["x"], pin["y"]) != place:
            faults.append(f"{name}: planned {direction} {layer} at ({x}, {y}), found {pin['direction']} "
                          f"{pin['layer']} at ({pin['x'] / dbu:.3f}, {pin['y'] / dbu:.3f})")
    for name in sorted(set(design["pins"]) - set(planned)):
        faults.append(f"{name}: in the layout, not in the plan")
    for fault in faults:
        print(f"FAIL  {fault}")
    if faults:
        print(f"PINS FAIL: {len(faults)} of {len(planned)} pins off the plan in {args.def_file}")
        return 1
    print(f"PINS PASS: {len(planned)} pins at their planned place and layer in {args.def_file}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("--top-def", required=True)
    writer.add_argument("--slice-def", required=True)
    writer.add_argument("--top-sdc", default="constraints/sanaga_fec.func.sdc")
    writer.add_argument("--slice-sdc", default="constraints/fec_slice.func.sdc")
    writer.add_argument("--run", required=True, help="the run whose layouts these are, for the text")
    writer.add_argument("--out", default="doc/pins.rst")
    writer.add_argument("--slice-list", default="flow/fec_slice/pins.csv")
    writer.add_argument("--picture", default="doc/images/sanaga_fec_pins.png")
    writer.add_argument("--build", default="build/pins")
    checker = commands.add_parser("check")
    checker.add_argument("plan")
    checker.add_argument("def_file")
    args = parser.parse_args()
    try:
        if args.command == "write":
            write(args)
            return 0
        return check(args)
    except (PlanError, OSError) as error:
        print(f"PINS FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
