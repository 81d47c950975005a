#!/usr/bin/env python3
"""usage: compare_liberty.py OLD.lib NEW.lib [CORNER]

Worst and median boundary figures of two timing views of one block, each arc
read at clock and data slews of 0.1 ns and a load of 0.020 pF.
"""

import re
import statistics
import sys

SLEW = 0.1
LOAD = 0.020
POINT = {
    "input_net_transition": SLEW,
    "related_pin_transition": SLEW,
    "constrained_pin_transition": SLEW,
    "total_output_net_capacitance": LOAD,
}


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text)]


def parse(path):
    """Templates and the arcs of every pin: (pin, related, type, early, table kind, template, values)."""
    templates = {}
    arcs = []
    stack = []
    current = {}
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for line in text.split("\n"):
        line = line.strip()
        opened = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", line)
        if opened:
            kind, name = opened.group(1), opened.group(2).strip('" ')
            stack.append((kind, name))
            if kind == "lu_table_template":
                current = {"template": name}
                templates[name] = current
            elif kind == "timing":
                current = {"related": None, "type": None, "early": False}
            continue
        if line.startswith("}"):
            if stack:
                stack.pop()
            continue
        if not stack:
            continue
        kind, name = stack[-1]
        if kind == "lu_table_template":
            variable = re.match(r"variable_(\d)\s*:\s*(\w+)", line)
            index = re.match(r"index_(\d)\s*\(\s*\"([^\"]*)\"", line)
            if variable:
                current["variable_" + variable.group(1)] = variable.group(2)
            elif index:
                current["index_" + index.group(1)] = numbers(index.group(2))
        elif kind == "timing":
            setting = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
            if setting:
                key, value = setting.groups()
                if key == "related_pin":
                    current["related"] = value
                elif key == "timing_type":
                    current["type"] = value
                elif key == "sdf_cond":
                    current["early"] = True
        elif line.startswith("values") and len(stack) >= 2 and stack[-2][0] == "timing":
            pins = [entry for entry in stack if entry[0] == "pin"]
            arcs.append({
                "pin": pins[-1][1] if pins else None,
                "related": current["related"],
                "type": current["type"],
                "early": current["early"],
                "table": kind,
                "template": name,
                "values": numbers(line[line.index("(") + 1:line.rindex(")")]),
            })
    return templates, arcs


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    position = 0
    while position < len(index) - 2 and x > index[position + 1]:
        position += 1
    low, high = index[position], index[position + 1]
    share = (x - low) / (high - low)
    return values[position] + share * (values[position + 1] - values[position])


def lookup(templates, arc):
    values = arc["values"]
    if arc["template"] == "scalar":
        return values[0]
    template = templates[arc["template"]]
    first = template["index_1"]
    x = POINT[template["variable_1"]]
    if "index_2" not in template:
        return interpolate(first, values, x)
    second = template["index_2"]
    y = POINT[template["variable_2"]]
    rows = [values[row * len(second):(row + 1) * len(second)] for row in range(len(first))]
    column = [interpolate(second, row, y) for row in rows]
    return interpolate(first, column, x)


# figure name, timing types, table kinds, early arcs or late ones, worst is max or min
FIGURES = [
    ("clock to output, late", {"rising_edge"}, {"cell_rise", "cell_fall"}, False, max),
    ("clock to output, early", {"rising_edge"}, {"cell_rise", "cell_fall"}, True, min),
    ("setup", {"setup_rising"}, {"rise_constraint", "fall_constraint"}, None, max),
    ("hold", {"hold_rising"}, {"rise_constraint", "fall_constraint"}, None, max),
    ("clock insertion, late", {"max_clock_tree_path"}, {"cell_rise", "cell_fall"}, None, max),
    ("clock insertion, early", {"min_clock_tree_path"}, {"cell_rise", "cell_fall"}, None, min),
]


def figures(path):
    templates, arcs = parse(path)
    result = {}
    for name, types, tables, early, worst in FIGURES:
        per_pin = {}
        for arc in arcs:
            if arc["type"] not in types or arc["table"] not in tables:
                continue
            if early is not None and arc["early"] != early:
                continue
            value = lookup(templates, arc)
            previous = per_pin.get(arc["pin"])
            per_pin[arc["pin"]] = value if previous is None else worst(previous, value)
        if not per_pin:
            sys.exit(f"{path}: no arcs for {name}")
        values = list(per_pin.values())
        result[name] = (len(values), worst(values), statistics.median(values))
    return result


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    old, new = figures(sys.argv[1]), figures(sys.argv[2])
    corner = sys.argv[3] if len(sys.argv) == 4 else ""
    for name, *_ in FIGURES:
        pins, old_worst, old_median = old[name]
        _, new_worst, new_median = new[name]
        print(f"   * - {corner}\n     - {name} ({pins} pins)\n"
              f"     - {old_worst:.3f} / {new_worst:.3f} ({new_worst - old_worst:+.3f})\n"
              f"     - {old_median:.3f} / {new_median:.3f} ({new_median - old_median:+.3f})")


if __name__ == "__main__":
    main()
