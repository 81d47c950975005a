#!/usr/bin/env python3
"""Judge of the slice port budgets in the four contexts, and the budget sheet's tables."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from pin_plan import PlanError, port_matches, read_budgets  # noqa: E402

CORNERS = ("slow", "fast")
SLICES = ("u_slice0", "u_slice1", "u_slice2", "u_slice3")
CLOCK = "core_clk"


# Constraints

def clock_terms(budgets, clock, sdc, problems):
    periods = [float(period) for name, period, token in budgets["clock"] if name == clock]
    setup = [float(value) for check, name, value in budgets["uncertainty"] if name == clock and check == "setup"]
    hold = [float(value) for check, name, value in budgets["uncertainty"] if name == clock and check == "hold"]
    if len(periods) != 1 or not setup or not hold:
        problems.append(f"{sdc}: no single period, setup and hold uncertainty for {clock}")
        return None
    return {"period": periods[0], "setup": setup[-1], "hold": hold[-1]}


def port_budget(budgets, port, direction):
    """The last -max and -min delay that the constraints give the port, as the timer takes them."""
    found = {}
    for kind, bound, clock, value, token in budgets["delay"]:
        if kind == direction and port_matches(token, port, direction):
            found[bound] = (clock, float(value), token)
    return found


def group_label(token, ports):
    pattern = token.split(":", 2)[2]
    buses = sorted({port.split("[")[0] for port in ports})
    return f"``{buses[0]}``" if len(buses) == 1 else f"``{pattern}``"


# Measurements

def read_results(report_dir, problems):
    periods, latencies, pins, unread = {}, {}, [], []
    for corner in CORNERS:
        path = report_dir / f"{corner}.txt"
        if not path.is_file():
            problems.append(f"no results for the {corner} corner")
            continue
        for line in path.read_text().splitlines():
            fields = line.split()
            try:
                if fields[1] != corner:
                    raise ValueError
                if fields[0] == "PERIOD" and len(fields) == 4:
                    periods[(corner, fields[2])] = float(fields[3])
                elif fields[0] == "LATENCY" and len(fields) == 7:
                    latencies[(corner, fields[2])] = (int(fields[3]), *map(float, fields[4:7]))
                elif fields[0] == "PIN" and len(fields) == 12:
                    times = [None if value == "-" else float(value) for value in fields[8:12]]
                    pins.append({"corner": corner, "slice": fields[2], "pin": fields[3], "direction": fields[4],
                                 "value": fields[5], "clock": fields[6], "edge": fields[7], "times": times})
                elif fields[0] == "UNREAD" and len(fields) == 4:
                    unread.append((corner, fields[2], fields[3]))
                else:
                    raise ValueError
            except (IndexError, ValueError):
                problems.append(f"unparsed line in {path.name}: {line}")
    return periods, latencies, pins, unread


# Sides of the cycle. Every side counts from the mean clock arrival at the
# slice's port registers, and the setup uncertainty stays on the slice's side,
# as in the slice's own budgets.

def sides(direction, times, reference, terms, maximum, minimum):
    arrival_early, arrival_late, required_early, required_late = times
    period, setup, hold = terms["period"], terms["setup"], terms["hold"]

    def later(value, offset):
        return None if value is None else value - offset

    if direction == "input":
        top_setup = later(arrival_late, reference)
        top_hold = later(arrival_early, reference + minimum)
        slice_setup = None if required_late is None else period - setup + reference - required_late
        slice_hold = None if required_early is None else reference + minimum - required_early
    else:
        top_setup = None if required_late is None else period - setup + reference - required_late
        top_hold = None if required_early is None else reference + hold - minimum - required_early
        slice_setup = later(arrival_late, reference)
        slice_hold = later(arrival_early, reference + hold - minimum)
    return {
        "top setup": (top_setup, maximum),
        "top hold": (top_hold, 0.0),
        "slice setup": (slice_setup, period - setup - maximum),
        "slice hold": (slice_hold, 0.0),
    }


def worse(kind, new, old):
    if old is None:
        return True
    return new > old if kind.endswith("setup") else new < old


def judge(args, problems):
    slice_budgets = read_budgets(args.slice_sdc)
    top_budgets = read_budgets(args.top_sdc)
    terms = clock_terms(slice_budgets, CLOCK, args.slice_sdc, problems)
    top_terms = clock_terms(top_budgets, CLOCK, args.top_sdc, problems)
    if terms and top_terms and terms != top_terms:
        problems.append(f"{CLOCK} differs between {args.slice_sdc} {terms} and {args.top_sdc} {top_terms}; "
                        "the sides assume one period and uncertainty")

    report_dir = Path(args.report_dir)
    periods, latencies, pins, unread = read_results(report_dir, problems)
    for corner in CORNERS:
        period = periods.get((corner, CLOCK))
        if period is None:
            problems.append(f"no {CLOCK} period from the {corner} corner")
        elif terms and abs(period - terms["period"]) > 1e-6:
            problems.append(f"{CLOCK} period {period} in the flat run at {corner}, {terms['period']} in {args.slice_sdc}")
    if not terms:
        return None

    groups = {}
    worst = {}
    misses = []
    constants = []
    unmeasured = []
    for entry in pins:
        corner, slice_name, pin, direction = entry["corner"], entry["slice"], entry["pin"], entry["direction"]
        port = pin.split("/", 1)[1]
        budget = port_budget(slice_budgets, port, direction)
        if "max" not in budget or "min" not in budget:
            problems.append(f"{pin}: no {direction} delay in {args.slice_sdc}")
            continue
        clock, maximum, token = budget["max"]
        minimum = budget["min"][1]
        if clock != CLOCK or budget["min"][0] != CLOCK:
            problems.append(f"{pin}: budget on {clock}, not {CLOCK}")
            continue
        group = (token, direction)
        groups.setdefault(group, {"ports": set(), "maximum": maximum, "minimum": minimum})["ports"].add(port)

        if entry["clock"] == "none":
            if entry["value"] in ("0", "1"):
                constants.append(f"{pin} at {corner} (constant {entry['value']})")
            else:
                problems.append(f"{pin} at {corner}: no arrival from any clock, and not constant")
            continue
        if (entry["clock"], entry["edge"]) != (CLOCK, "^"):
            problems.append(f"{pin} at {corner}: timed from {entry['clock']} {entry['edge']}, which the budgets do not cover")
            continue
        reference = latencies.get((corner, slice_name))
        if reference is None:
            problems.append(f"no port register latency for {slice_name} at {corner}")
            continue

        for kind, (value, limit) in sides(direction, entry["times"], reference[1], terms, maximum, minimum).items():
            if value is None:
                if kind.startswith("top"):
                    problems.append(f"{pin} at {corner}: no {kind} time")
                else:
                    unmeasured.append(f"{kind} of {pin} at {corner}")
                continue
            over = value > limit + 1e-9 if kind.endswith("setup") else value < limit - 1e-9
            key = (corner, slice_name, group, kind)
            if over:
                misses.append((key, value, limit, pin))
            if worse(kind, value, worst.get(key, (None,))[0]):
                worst[key] = (value, limit, pin)

    # every port group of the constraints must be met in every context
    for group in groups:
        for corner in CORNERS:
            for slice_name in SLICES:
                for kind in ("top setup", "top hold", "slice setup", "slice hold"):
                    if (corner, slice_name, group, kind) not in worst and kind.startswith("top"):
                        problems.append(f"no {kind} figure for {group[0]} ({group[1]}) of {slice_name} at {corner}")
    return {"terms": terms, "groups": groups, "worst": worst, "misses": misses, "constants": constants,
            "unmeasured": unmeasured, "unread": unread, "latencies": latencies}


# Budget sheet tables

def table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def figure(worst, key):
    entry = worst.get(key)
    return "--" if entry is None else f"{entry[0]:.3f}"


def write_tables(result, output, run):
    terms, groups, worst = result["terms"], result["groups"], result["worst"]
    setup_rows, hold_rows = [], []
    for group, info in groups.items():
        label = group_label(group[0], info["ports"])
        inside = terms["period"] - terms["setup"] - info["maximum"]
        for corner in CORNERS:
            first = corner == CORNERS[0]
            setup_row = [label if first else "", corner,
                         f"{info['maximum']:.3f} / {inside:.3f}" if first else ""]
            hold_row = [label if first else "", corner, f"{info['minimum']:.3f}" if first else ""]
            for slice_name in SLICES:
                setup_row.append(" / ".join(figure(worst, (corner, slice_name, group, f"{side} setup"))
                                            for side in ("top", "slice")))
                hold_row.append(" / ".join(figure(worst, (corner, slice_name, group, f"{side} hold"))
                                           for side in ("top", "slice")))
            setup_rows.append(setup_row)
            hold_rows.append(hold_row)

    latency_rows = []
    for slice_name in SLICES:
        row = [f"``{slice_name}``"]
        for corner in CORNERS:
            count, mean, least, most = result["latencies"].get((corner, slice_name), (0, 0.0, 0.0, 0.0))
            row.append(f"{mean:.3f} ns ({least:.3f} to {most:.3f}, {count} registers)")
        latency_rows.append(row)

    slices = [f"``{name}``" for name in SLICES]
    lines = [f".. Generated by scripts/slice_contexts_table.py from make check-slice-contexts (run {run}). Do not edit.",
             ""]
    lines += table("Setup: delay used by the top / by the slice, worst pin, ns",
                   ["ports", "corner", "share"] + slices, setup_rows, [18, 8, 14, 15, 15, 15, 15])
    lines += [""]
    lines += table("Hold: margin of the top / of the slice over the minimum, worst pin, ns",
                   ["ports", "corner", "minimum"] + slices, hold_rows, [18, 8, 14, 15, 15, 15, 15])
    lines += [""]
    lines += table("Reference: clock arrival at the slice's port registers, mean (least to latest)",
                   ["context", "slow corner", "fast corner"], latency_rows, [20, 40, 40])
    lines += [""]
    if result["misses"]:
        lines += ["Sides over their share (each the worst pin of its port group):", ""]
        for (corner, slice_name, group, kind), value, limit, pin in summarize(result["misses"]):
            label = group_label(group[0], groups[group]["ports"])
            lines.append(f"- {kind}, {label} of ``{slice_name}`` at the {corner} corner: "
                         f"{miss_text(kind, value, limit, groups[group])} (``{pin}``)")
    else:
        lines.append("No side exceeds its share or falls below its hold minimum.")
    lines += [""]
    notes = []
    if result["constants"]:
        notes.append(f"{len(result['constants'])} pin figures are constant in the functional mode and not judged.")
    if result["unread"]:
        notes.append(f"{len(result['unread'])} pin figures belong to inputs that the slice does not read.")
    if result["unmeasured"]:
        notes.append(f"{len(result['unmeasured'])} slice-side figures have no timed path in the flat run.")
    lines += notes or ["Every pin of these groups has a top-side and a slice-side figure at both corners."]
    output.write_text("\n".join(lines) + "\n")


def miss_text(kind, value, limit, group):
    if kind.endswith("setup"):
        return f"{value:.3f} ns against a share of {limit:.3f} ns"
    return f"margin {value:.3f} ns over the minimum of {group['minimum']:.3f} ns"


def summarize(misses):
    """The worst miss of each context, group and side, with the number of pins over."""
    found = {}
    for key, value, limit, pin in misses:
        if key not in found or worse(key[3], value, found[key][0]):
            found[key] = (value, limit, pin)
    return [(key, *found[key]) for key in sorted(found, key=str)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report_dir")
    parser.add_argument("output", type=Path)
    parser.add_argument("run")
    parser.add_argument("--slice-sdc", default="constraints/fec_slice.func.sdc")
    parser.add_argument("--top-sdc", default="constraints/sanaga_fec.func.sdc")
    args = parser.parse_args()

    problems = []
    try:
        result = judge(args, problems)
    except PlanError as error:
        print(f"CONTEXTS FAIL: {error}")
        return 1
    if result:
        write_tables(result, args.output, args.run)
        for key, value, limit, pin in summarize(result["misses"]):
            corner, slice_name, group, kind = key
            count = sum(1 for miss in result["misses"] if miss[0] == key)
            print(f"CONTEXTS FAIL: {kind}, {miss_text(kind, value, limit, result['groups'][group])}, "
                  f"{group_label(group[0], result['groups'][group]['ports'])} of {slice_name} at {corner}, "
                  f"{count} pin{'s' if count > 1 else ''} over, worst {pin}")
        for line in result["constants"] + [f"{corner} {slice_name} {pin}" for corner, slice_name, pin in result["unread"]]:
            print(f"CONTEXTS NOTE: not judged: {line}")
        for line in result["unmeasured"]:
            print(f"CONTEXTS NOTE: no figure: {line}")
    for problem in problems:
        print(f"CONTEXTS FAIL: {problem}")
    if problems or not result or result["misses"]:
        return 1
    judged = len(result["worst"])
    print(f"CONTEXTS PASS: {judged} worst-pin figures, 4 contexts at 2 corners, every side within its share")
    return 0


if __name__ == "__main__":
    sys.exit(main())
