#!/usr/bin/env python3
"""Flow's worst setup and hold beside sign-off's, per level, mode and corner.

Usage: flow_signoff_table.py BUILD SIGNOFF_DIR
BUILD holds LEVEL/reports/ihp-sg13g2/LEVEL/base/flow_slack_MODE.txt;
SIGNOFF_DIR holds LEVEL/report.json of a sign-off run with its slack check.
Prints an RST table and exits 1 when a figure is missing or unreadable.
"""

import json
import re
import sys
from pathlib import Path

LEVELS = ("fec_slice", "sanaga_fec")
MODES = ("func", "shift")
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
LINE = re.compile(r"^(\w+) (\w+) (\w+) setup (-?[0-9.]+) hold (-?[0-9.]+) \| (.+) \| (.+)$")
ITEM = re.compile(r"^(-?[0-9.]+) ns \(at least 0\), (.+)$")
AIM = 0.030


def flow_figures(build, level, mode):
    path = build / level / "reports" / "ihp-sg13g2" / level / "base" / f"flow_slack_{mode}.txt"
    figures = {}
    for line in path.read_text().splitlines():
        match = LINE.match(line)
        if not match or match.group(1) != level or match.group(2) != mode:
            raise ValueError(f"{path}: unreadable line '{line}'")
        figures[match.group(3)] = ((float(match.group(4)), match.group(6)), (float(match.group(5)), match.group(7)))
    return figures


def signoff_figures(signoff, level):
    checks = json.loads((signoff / level / "report.json").read_text())["checks"]
    items = {item["name"]: item["text"] for item in checks["slack"]["items"]}
    figures = {}
    for mode in MODES:
        for corner, name in CORNERS.items():
            pair = []
            for check in ("setup", "hold"):
                # The flow's worst slack also counts the reset pins' recovery and removal.
                asynchronous = "recovery" if check == "setup" else "removal"
                keys = (f"{check}/{mode}/{name}", f"output_{check}/{mode}/{name}", f"{asynchronous}/{mode}/{name}")
                values = [ITEM.match(items[key]).group(1, 2) for key in keys if key in items]
                if not values:
                    raise ValueError(f"{level}: no {check} item for {mode} at {name}")
                slack, path = min(values, key=lambda value: float(value[0]))
                pair.append((float(slack), path))
            figures[(mode, corner)] = tuple(pair)
    return figures


def main():
    build, signoff = Path(sys.argv[1]), Path(sys.argv[2])
    rows = []
    try:
        for level in LEVELS:
            theirs = signoff_figures(signoff, level)
            for mode in MODES:
                ours = flow_figures(build, level, mode)
                for corner in CORNERS:
                    for index, check in enumerate(("setup", "hold")):
                        flow, flow_path = ours[corner][index]
                        final, final_path = theirs[(mode, corner)][index]
                        rows.append((level, mode, corner, check, flow, final, flow - final, flow_path, final_path))
    except (OSError, KeyError, ValueError, AttributeError) as error:
        print(f"TABLE FAIL: {error}")
        return 1

    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - level\n     - mode\n     - corner\n     - check\n     - flow (ns)\n     - sign-off (ns)\n     - flow less sign-off")
    for level, mode, corner, check, flow, final, difference, flow_path, final_path in rows:
        flag = "" if abs(difference) <= AIM else " (over 30 ps)"
        print(f"   * - {level}\n     - {mode}\n     - {corner}\n     - {check}\n     - {flow:+.3f}\n     - {final:+.3f}\n"
              f"     - {difference * 1000:+.0f} ps{flag}")
    over = [row for row in rows if abs(row[6]) > AIM]
    print(f"\n{len(rows)} figures, {len(over)} more than 30 ps apart\n")
    for level, mode, corner, check, flow, final, difference, flow_path, final_path in over:
        print(f"* {level} {mode} {corner} {check}: flow ``{flow_path}``, sign-off ``{final_path}``")
    return 0


if __name__ == "__main__":
    sys.exit(main())
