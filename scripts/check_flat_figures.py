#!/usr/bin/env python3
"""Verdict of the flat timing check over the sessions of each mode and corner."""

import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
CHECKS = ("setup", "hold")
FIGURE = re.compile(r"^(\w+)\s+(\w+)\s+(setup|hold)\s+WNS\s+(-?[0-9.]+) ns\s+TNS\s+(-?[0-9.]+) ns\s+(pass|FAIL)$")


def main():
    report_dir = Path(sys.argv[1])
    figures = {}
    problems = []
    for mode in MODES:
        for corner in CORNERS:
            summary = report_dir / f"{mode}.{corner}.summary.txt"
            if not summary.is_file():
                problems.append(f"no summary for {mode} at {corner}")
                continue
            for line in summary.read_text().splitlines():
                match = FIGURE.match(line)
                if not match:
                    continue
                key = match.group(1, 2, 3)
                if key[:2] != (mode, corner) or key in figures:
                    problems.append(f"unexpected line in {summary.name}: {line}")
                    continue
                figures[key] = (float(match.group(4)), float(match.group(5)))

    lines = []
    misses = 0
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS:
                key = (mode, corner, check)
                if key not in figures:
                    problems.append(f"no {check} figure for {mode} at {corner}")
                    lines.append(f"{mode:6} {corner:5} {check:6} missing")
                    continue
                worst, total = figures[key]
                verdict = "pass" if worst >= 0 else "FAIL"
                misses += worst < 0
                lines.append(f"{mode:6} {corner:5} {check:6} WNS {worst:8.3f} ns  TNS {total:9.3f} ns  {verdict}")

    (report_dir / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    for problem in problems:
        print(f"FLAT FAIL: {problem}")
    if problems or misses:
        print(f"FLAT FAIL: {len(figures)} of 8 figures read, {misses} negative")
        return 1
    print("FLAT PASS: 8 of 8 figures read, every one at least 0")
    return 0


if __name__ == "__main__":
    sys.exit(main())
