#!/usr/bin/env python3
"""usage: views_manifest.py VIEWS_DIR RUN

Writes VIEWS_DIR/MANIFEST: the commit and run, then each view's size in
bytes, SHA-256 and path.
"""

import hashlib
import subprocess
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3 or not sys.argv[2].strip():
        sys.exit(__doc__)
    views = Path(sys.argv[1])
    run = sys.argv[2].strip()
    commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True,
                            check=True).stdout.strip()
    files = sorted(path for path in views.rglob("*") if path.is_file() and path.name != "MANIFEST")
    if not files:
        sys.exit(f"{views}: no views")
    lines = ["# Sanaga-FEC hand-off views, written by scripts/views_manifest.py",
             f"# commit {commit}",
             f"# run {run}",
             "# bytes sha256 path"]
    for path in files:
        digest = hashlib.sha256(path.read_bytes()).hexdigest()
        lines.append(f"{path.stat().st_size} {digest} {path.relative_to(views)}")
    (views / "MANIFEST").write_text("\n".join(lines) + "\n")
    print(f"MANIFEST: {len(files)} files, commit {commit}, run {run}")


if __name__ == "__main__":
    main()
