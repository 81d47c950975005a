#!/usr/bin/env python3
"""usage: check_views.py VIEWS_DIR

Reads every hand-off view back: LEF and GDS into KLayout, each level's netlist
with its Liberty, SPEF and SDC into the timer, and each level's own Liberty in
a wrapper netlist built from its LEF pins. VIEWS_TIMER is the timer's command
line and LIBS_SLOW, LIBS_TYP and LIBS_FAST the cell and memory Liberty files.
Prints one line a check and fails on any missing, empty or unreadable view.
"""

import hashlib
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

import klayout.db as kdb

LEVELS = {
    "fec_slice": {"grid": "TopMetal1", "memories": ["RM_IHPSG13_1P_512x64_c2_bm_bist"]},
    "sanaga_fec": {"grid": "TopMetal2", "memories": ["RM_IHPSG13_1P_512x64_c2_bm_bist",
                                                     "RM_IHPSG13_1P_512x32_c2_bm_bist"]},
}
CORNERS = ["slow", "typ", "fast"]
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SLICES = 4
HERE = Path(__file__).resolve().parent

failures = []


def result(name, ok, text):
    print(f"{'PASS' if ok else 'FAIL'}  {name:28s} {text}")
    if not ok:
        failures.append(name)


def expected_files(level):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v",
             f"{level}.sdc", f"{level}.func.sdc", f"{level}.shift.sdc"]
    names += [f"{level}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    return names


def check_files(views):
    for level in LEVELS:
        missing = [name for name in expected_files(level)
                   if not (views / level / name).is_file() or (views / level / name).stat().st_size == 0]
        result(f"files/{level}", not missing,
               f"{len(expected_files(level)) - len(missing)} of {len(expected_files(level))} present and not empty"
               + (f"; missing or empty: {' '.join(missing)}" if missing else ""))
    reports = sorted((views / "flat_timing").glob("*.rpt"))
    empty = [report.name for report in reports if report.stat().st_size == 0]
    result("files/flat_timing", reports and not empty,
           f"{len(reports)} reports" + (f"; empty: {' '.join(empty)}" if empty else ""))


def check_manifest(views):
    manifest = views / "MANIFEST"
    if not manifest.is_file():
        result("manifest", False, "no MANIFEST")
        return
    listed = {}
    problems = []
    for line in manifest.read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3:
            problems.append(f"unparsed line: {line}")
            continue
        size, digest, name = fields
        listed[name] = (int(size), digest)
    present = {str(path.relative_to(views)) for path in views.rglob("*")
               if path.is_file() and path.name != "MANIFEST"}
    for name in sorted(present - set(listed)):
        problems.append(f"not listed: {name}")
    for name, (size, digest) in sorted(listed.items()):
        path = views / name
        if not path.is_file():
            problems.append(f"listed but absent: {name}")
            continue
        if path.stat().st_size != size or hashlib.sha256(path.read_bytes()).hexdigest() != digest:
            problems.append(f"size or checksum differs: {name}")
    result("manifest", not problems, f"{len(listed)} files listed" + ("; " + "; ".join(problems[:5]) if problems else ""))


def lef_pins(path):
    """Signal pins {name: direction} and supply pins of a block LEF."""
    signals = {}
    supplies = []
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", path.read_text(), re.M | re.S):
        use = re.search(r"USE\s+(\w+)", body)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies.append(name)
        else:
            signals[name] = direction.group(1).lower() if direction else "inout"
    return signals, supplies


def check_lef(views, level):
    path = views / level / f"{level}.lef"
    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        result(f"lef/{level}", False, f"KLayout: {error}")
        return None
    if not layout.has_cell(level):
        result(f"lef/{level}", False, f"no macro {level}")
        return None
    cell = layout.cell(layout.cell_by_name(level))
    layers = {layout.get_info(index).name: index for index in layout.layer_indexes()}
    labels = set()
    for name, index in layers.items():
        if name.endswith(".LABEL"):
            labels |= {shape.text_string for shape in cell.shapes(index).each() if shape.is_text()}
    signals, supplies = lef_pins(path)
    problems = []
    if not signals:
        problems.append("no signal pins")
    if sorted(supplies) != ["VDD", "VSS"]:
        problems.append(f"supply pins {supplies}")
    missing_labels = set(signals) - labels
    if missing_labels:
        problems.append(f"{len(missing_labels)} pins without shapes")
    grid = LEVELS[level]["grid"]
    grid_pins = layers.get(f"{grid}.PIN")
    if grid_pins is None or cell.shapes(grid_pins).size() == 0:
        problems.append(f"no pin shapes on {grid}")
    for layer in SIGNAL_LAYERS:
        index = layers.get(f"{layer}.OBS")
        if index is None or cell.shapes(index).size() == 0:
            problems.append(f"no blockage on {layer}")
    box = cell.bbox().to_dtype(layout.dbu)
    result(f"lef/{level}", not problems,
           f"{box.width():.2f} x {box.height():.2f} um, {len(signals)} signal pins, supplies on {grid}"
           + ("; " + "; ".join(problems) if problems else ""))
    return box, signals


def check_gds(views, level, lef_box):
    path = views / level / f"{level}.gds"
    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        result(f"gds/{level}", False, f"KLayout: {error}")
        return
    problems = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        problems.append(f"top cells {tops}")
    else:
        box = layout.top_cell().bbox().to_dtype(layout.dbu)
        if lef_box is not None and (abs(box.width() - lef_box.width()) > 1 or abs(box.height() - lef_box.height()) > 1):
            problems.append(f"outline {box.width():.2f} x {box.height():.2f} um against the LEF's")
    needed = list(LEVELS[level]["memories"])
    if level == "sanaga_fec":
        needed.append("fec_slice")
    for name in needed:
        if not layout.has_cell(name) or layout.cell(layout.cell_by_name(name)).is_empty():
            problems.append(f"{name} absent or empty")
    if level == "sanaga_fec" and layout.has_cell("fec_slice"):
        slice_cell = layout.cell(layout.cell_by_name("fec_slice"))
        placed = sum(1 for _ in slice_cell.each_parent_inst())
        own = sum(slice_cell.shapes(index).size() for index in layout.layer_indexes())
        if placed != SLICES:
            problems.append(f"{placed} slices placed, not {SLICES}")
        if own == 0:
            problems.append("the slices are not merged (no shapes of their own)")
    result(f"gds/{level}", not problems, f"{layout.cells()} cells, top {tops}" + ("; " + "; ".join(problems) if problems else ""))


def run_timer(name, script, environment):
    command = shlex.split(os.environ["VIEWS_TIMER"]) + [str(HERE / script)]
    try:
        run = subprocess.run(command, env={**os.environ, **environment}, capture_output=True, text=True, timeout=900)
    except subprocess.TimeoutExpired:
        result(name, False, "timed out")
        return
    lines = [line for line in run.stdout.splitlines() if line.startswith("VIEWS ")]
    # The timer only warns of SPEF entries that the netlist lacks.
    strays = [line for line in (run.stdout + run.stderr).splitlines()
              if re.match(r"Warning \d+: .*\.spef line \d+, (net|instance|pin) .* not found", line)]
    if strays:
        lines.append(f"VIEWS FAIL: {len(strays)} SPEF entries not in the netlist, first: {strays[0]}")
    if run.returncode != 0 or not lines or any(line.startswith("VIEWS FAIL") for line in lines):
        tail = (lines or run.stdout.splitlines() or run.stderr.splitlines() or ["no output"])[-1]
        result(name, False, tail)
        return
    for line in lines:
        result(name, True, line[len("VIEWS "):])


def check_netlists(views):
    for level in LEVELS:
        for corner, mode in [(corner, "func") for corner in CORNERS] + [("slow", "shift")]:
            libs = os.environ[f"LIBS_{corner.upper()}"].split()
            if level == "sanaga_fec":
                libs.append(str(views / "fec_slice" / f"fec_slice_{corner}.lib"))
            run_timer(f"timing/{level}/{corner}/{mode}", "check_views_timing.tcl", {
                "VIEW_LEVEL": level, "VIEW_CORNER": corner, "VIEW_MODE": mode,
                "VIEW_NETLIST": str(views / level / f"{level}.v"),
                "VIEW_SPEF": str(views / level / f"{level}_{corner}.spef"),
                "VIEW_SDC": str(views / level / f"{level}.{mode}.sdc"),
                "VIEW_LIBS": " ".join(libs),
            })


def wrapper(level, signals, path):
    """A netlist that holds the block once, each pin on a port of its own name."""
    buses = {}
    for name, direction in signals.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, [direction, []])[1].append(bit)
    lines = [f"module views_wrapper ({', '.join(buses)});"]
    for base, (direction, bits) in buses.items():
        width = f"[{max(bits)}:{min(bits)}] " if bits[0] is not None else ""
        lines.append(f"  {direction} {width}{base};")
    lines.append(f"  {level} u_block (" + ", ".join(f".{base}({base})" for base in buses) + ");")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def check_models(views, level, signals, scratch):
    netlist = scratch / f"{level}_wrapper.v"
    wrapper(level, signals, netlist)
    pins = scratch / f"{level}_pins.txt"
    pins.write_text("\n".join(sorted(signals)) + "\n")
    for corner in CORNERS:
        run_timer(f"model/{level}/{corner}", "check_views_model.tcl", {
            "VIEW_LEVEL": level, "VIEW_CORNER": corner,
            "VIEW_LIB": str(views / level / f"{level}_{corner}.lib"),
            "VIEW_WRAPPER": str(netlist), "VIEW_PINS": str(pins),
        })


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    views = Path(sys.argv[1]).resolve()
    scratch = views.parent / "views_check"
    scratch.mkdir(exist_ok=True)
    check_files(views)
    check_manifest(views)
    for level in LEVELS:
        lef = check_lef(views, level)
        check_gds(views, level, lef[0] if lef else None)
        if lef:
            check_models(views, level, lef[1], scratch)
    check_netlists(views)
    if failures:
        print(f"VIEWS FAIL: {len(failures)} checks failed: {' '.join(failures)}")
        sys.exit(1)
    print("VIEWS PASS: every view present, listed and read back")


if __name__ == "__main__":
    main()
