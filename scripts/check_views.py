#!/usr/bin/env python3
"""usage: check_views.py VIEWS_DIR SIGNOFF_DIR [--only timing] [--levels LEVEL ...]

Reads every hand-off view back: LEF and GDS into KLayout, each level's netlist
with its Liberty, SPEF and SDC into the timer, and each level's own Liberty in
a wrapper netlist built from its LEF pins. VIEWS_TIMER is the timer's command
line and LIBS_SLOW, LIBS_TYP and LIBS_FAST the cell and memory Liberty files.
Each mode's worst setup and hold at each corner are held to sign-off's
figures in SIGNOFF_DIR/LEVEL/report.json. Prints one line a check and fails
on any missing, empty or unreadable view.
"""

import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import klayout.db as kdb

LEVELS = {
    "fec_slice": {"grid": "TopMetal1", "memories": ["RM_IHPSG13_1P_512x64_c2_bm_bist"]},
    "sanaga_fec": {"grid": "TopMetal2", "memories": ["RM_IHPSG13_1P_512x64_c2_bm_bist",
                                                     "RM_IHPSG13_1P_512x32_c2_bm_bist"]},
}
CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "shift"]
# Largest difference from sign-off's worst slack that needs no explanation
TOLERANCE_NS = 0.010
# The cap that the top's flow puts on every net, which no view may carry
FLOW_CAP_PF = 0.26
# Timer sessions at a time
JOBS = int(os.environ.get("VIEWS_JOBS", "1"))
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SLICES = 4
HERE = Path(__file__).resolve().parent

failures = []


def result(name, ok, text):
    print(f"{'PASS' if ok else 'FAIL'}  {name:28s} {text}")
    if not ok:
        failures.append(name)


def model_files(level):
    """{(mode, corner): Liberty file name}; the slice's model serves both modes."""
    if level == "fec_slice":
        return {(None, corner): f"{level}_{corner}.lib" for corner in CORNERS}
    return {(mode, corner): f"{level}_{mode}_{corner}.lib" for mode in MODES for corner in CORNERS}


def expected_files(level):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v"]
    names += [f"{level}.{mode}.sdc" for mode in MODES]
    names += [f"{level}_{corner}.spef" for corner in CORNERS]
    names += sorted(model_files(level).values())
    return names


def check_files(views, levels):
    for level in levels:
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


def timer(script, environment):
    """The timer's VIEWS lines as a list of dicts, and the first problem seen."""
    command = shlex.split(os.environ["VIEWS_TIMER"]) + [str(HERE / script)]
    try:
        run = subprocess.run(command, env={**os.environ, **environment}, capture_output=True, text=True, timeout=900)
    except subprocess.TimeoutExpired:
        return None, "timed out"
    output = (run.stdout + run.stderr).splitlines()
    lines = [line for line in run.stdout.splitlines() if line.startswith("VIEWS ")]
    problems = [line for line in lines if line.startswith("VIEWS FAIL")]
    # The timer only warns of SPEF entries that the netlist lacks, and of SDC
    # lines that match nothing.
    warnings = [line for line in output if re.match(r"(Warning|Error)\b", line)]
    if warnings:
        problems.append(f"{len(warnings)} warnings, first: {warnings[0]}")
    records = []
    for line in lines:
        if line.startswith("VIEWS FAIL"):
            continue
        fields = line.split()
        pairs = [field.split("=", 1) for field in fields[2:]]
        if len(fields) < 3 or any(len(pair) != 2 for pair in pairs):
            problems.append(f"unparsed line: {line}")
            continue
        records.append({"kind": fields[1], **dict(pairs)})
    if run.returncode != 0 or not records or problems:
        return None, (problems or output or ["no output"])[-1]
    return records, None


def run_timer(name, script, environment):
    """The timer's records, or None after a failure, which is reported."""
    records, problem = timer(script, environment)
    if records is None:
        result(name, False, problem)
    return records


def signoff_figures(signoff, level):
    """{(check, mode, corner): slack in ns} from sign-off's report of the level."""
    report = signoff / level / "report.json"
    try:
        figures = json.loads(report.read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        result(f"signoff/{level}", False, f"{report}: {error}")
        return None
    found = {}
    for check in ("setup", "hold"):
        for mode in MODES:
            for corner in CORNERS:
                keys = [key for key in figures if re.fullmatch(rf"{check}_slack_{mode}_{corner}_\w+_ns", key)]
                if len(keys) != 1:
                    result(f"signoff/{level}", False, f"{len(keys)} figures {check}_slack_{mode}_{corner}_*_ns in {report}")
                    return None
                found[(check, mode, corner)] = float(figures[keys[0]])
    result(f"signoff/{level}", True, f"{len(found)} worst-slack figures in {report}")
    return found


def parasitics(signoff, level, corner):
    """Sign-off's own extraction of the level at the corner."""
    found = sorted((signoff / level / "parasitics").glob(f"{corner}_*.spef"))
    return found[0] if len(found) == 1 else None


def check_sdc(views, level):
    for mode in MODES:
        path = views / level / f"{level}.{mode}.sdc"
        if not path.is_file():
            result(f"sdc/{level}/{mode}", False, f"no {path.name}")
            continue
        lines = path.read_text().splitlines()
        problems = []
        if not lines or not lines[0].startswith("# ") or "written by make views" not in lines[0]:
            problems.append("first line does not say how the file was made")
        for number, line in enumerate(lines, 1):
            if re.match(r"\s*(source|read_\w+|package)\b", line) or re.search(r"mean_clock_arrival|at_mean_arrival", line):
                problems.append(f"line {number} reads more than the views: {line.strip()[:80]}")
        references = {pin for line in lines for pin in re.findall(r"-reference_pin \[get_pins \{([^}]+)\}\]", line)}
        result(f"sdc/{level}/{mode}", not problems,
               f"{len(lines)} lines, budgets from {len(references)} register clock pins"
               + ("; " + "; ".join(problems[:3]) if problems else ""))


def timing_environment(views, level, mode, corner, spef):
    libs = os.environ[f"LIBS_{corner.upper()}"].split()
    if level == "sanaga_fec":
        libs.append(str(views / "fec_slice" / f"fec_slice_{corner}.lib"))
    return {
        "VIEW_LEVEL": level, "VIEW_CORNER": corner, "VIEW_MODE": mode,
        "VIEW_NETLIST": str(views / level / f"{level}.v"),
        "VIEW_SPEF": str(spef),
        "VIEW_SDC": str(views / level / f"{level}.{mode}.sdc"),
        "VIEW_LIBS": " ".join(libs),
    }


def check_timing(views, signoff, level):
    """Worst setup and hold of each mode and corner against sign-off's. A larger
    difference is explained only where the same netlist and SDC on sign-off's
    own parasitics give sign-off's figure, and the views' worst path is then
    printed with its slack on both."""
    figures = signoff_figures(signoff, level)
    if figures is None:
        return
    cases = [(mode, corner) for mode in MODES for corner in CORNERS]
    with ThreadPoolExecutor(max_workers=JOBS) as pool:
        runs = list(pool.map(lambda case: timer("check_views_timing.tcl", timing_environment(
            views, level, *case, views / level / f"{level}_{case[1]}.spef")), cases))
    for (mode, corner), (records, problem) in zip(cases, runs):
        name = f"timing/{level}/{mode}/{corner}"
        if records is None:
            result(name, False, problem)
            continue
        timing = [record for record in records if record["kind"] == "timing"]
        paths = {record["check"]: record for record in records if record["kind"] == "path"}
        if len(timing) != 1 or set(paths) != {"setup", "hold"}:
            result(name, False, "no worst slack or path in the timer's output")
            continue
        views_slack = {check: float(timing[0][check]) for check in ("setup", "hold")}
        off = {check: views_slack[check] - figures[(check, mode, corner)] for check in ("setup", "hold")}
        text = "  ".join(f"{check} {views_slack[check]:7.3f} ns (sign-off {figures[(check, mode, corner)]:7.3f}, "
                         f"{off[check] * 1000:+5.0f} ps)" for check in ("setup", "hold"))
        wide = [check for check in ("setup", "hold") if abs(off[check]) > TOLERANCE_NS]
        if not wide:
            result(name, True, text)
            continue
        spef = parasitics(signoff, level, corner)
        if spef is None:
            result(name, False, f"{text}; no sign-off parasitics to explain the difference")
            continue
        environment = timing_environment(views, level, mode, corner, spef)
        environment["VIEW_ENDPOINTS"] = " ".join(f"{check} {paths[check]['end']}" for check in wide)
        again = run_timer(f"{name}/signoff-parasitics", "check_views_timing.tcl", environment)
        if again is None:
            result(name, False, f"{text}; the run on sign-off's parasitics failed")
            continue
        timing_again = [record for record in again if record["kind"] == "timing"]
        ends = {record["check"]: record for record in again if record["kind"] == "endpoint"}
        explained = True
        notes = []
        for check in wide:
            if len(timing_again) != 1 or check not in ends:
                explained = False
                notes.append(f"{check}: no figures on sign-off's parasitics")
                continue
            same = float(timing_again[0][check]) - figures[(check, mode, corner)]
            if abs(same) > TOLERANCE_NS:
                explained = False
            notes.append(f"{check}: on sign-off's parasitics {float(timing_again[0][check]):.3f} ns ({same * 1000:+.0f} ps); "
                         f"the views' worst path {paths[check]['start']} to {paths[check]['end']} reads "
                         f"{views_slack[check]:.3f} ns on the views' SPEF and {float(ends[check]['slack']):.3f} ns on sign-off's")
        result(name, explained, text + ("; extraction: " if explained else "; not explained: ") + "; ".join(notes))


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
    for (mode, corner), lib in sorted(model_files(level).items(), key=lambda item: (str(item[0][0]), item[0][1])):
        name = f"model/{level}/{mode}/{corner}" if mode else f"model/{level}/{corner}"
        records = run_timer(name, "check_views_model.tcl", {
            "VIEW_LEVEL": level, "VIEW_CORNER": corner,
            "VIEW_LIB": str(views / level / lib),
            "VIEW_WRAPPER": str(netlist), "VIEW_PINS": str(pins),
        })
        if records is None:
            continue
        arcs, limits = liberty_facts(views / level / lib)
        problems = []
        # Shift mode's model leaves scan_en free, so it must hold its checks.
        if mode == "shift" and not arcs:
            problems.append("no timing arc on scan_en")
        if not limits:
            problems.append("no max_capacitance")
        if any(abs(limit - FLOW_CAP_PF) < 1e-6 for limit in limits):
            problems.append(f"the flow's own {FLOW_CAP_PF} pF cap in place of the kit's limits")
        model = [record for record in records if record["kind"] == "model"]
        if len(model) != 1:
            result(name, False, "no model line in the timer's output")
            continue
        result(name, not problems,
               f"{lib}: {model[0]['pins']} pins, {arcs} arcs on scan_en, max_capacitance {min(limits or [0]):.3f} "
               f"to {max(limits or [0]):.3f} pF, worst arc against 8.533 ns: setup slack {model[0]['setup']} ns"
               + ("; " + "; ".join(problems) if problems else ""))


def liberty_facts(path):
    """Timing arcs in the scan_en pin group, and every max_capacitance of the file."""
    text = path.read_text()
    limits = [float(value) for value in re.findall(r"max_capacitance\s*:\s*([0-9.eE+-]+)", text)]
    match = re.search(r'pin\s*\(\s*"?scan_en"?\s*\)\s*\{', text)
    arcs = 0
    if match:
        depth = 1
        at = match.end()
        while depth and at < len(text):
            depth += {"{": 1, "}": -1}.get(text[at], 0)
            at += 1
        arcs = len(re.findall(r"\btiming_type\s*:", text[match.end():at]))
    return arcs, limits


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("views", type=Path)
    parser.add_argument("signoff", type=Path)
    parser.add_argument("--only", choices=["timing"])
    parser.add_argument("--levels", nargs="+", choices=list(LEVELS), default=list(LEVELS))
    options = parser.parse_args()
    views = options.views.resolve()
    signoff = options.signoff.resolve()
    scratch = views.parent / "views_check"
    scratch.mkdir(exist_ok=True)
    if not options.only:
        check_files(views, options.levels)
        check_manifest(views)
        for level in options.levels:
            lef = check_lef(views, level)
            check_gds(views, level, lef[0] if lef else None)
            if lef:
                check_models(views, level, lef[1], scratch)
    for level in options.levels:
        check_sdc(views, level)
        check_timing(views, signoff, level)
    if failures:
        print(f"VIEWS FAIL: {len(failures)} checks failed: {' '.join(failures)}")
        sys.exit(1)
    print("VIEWS PASS: every view present, listed and read back, and its timing matches sign-off's or is explained")


if __name__ == "__main__":
    main()
