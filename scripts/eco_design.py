#!/usr/bin/env python3
# =============================================================================
# eco_design.py -- points a patched copy's design.json into the copy
# =============================================================================

# Release 1.3 only (eco/eco.mk at commit 7230955)
import json
import sys
from pathlib import Path

copy = Path(sys.argv[1])
path = copy / "design.json"
design = json.loads(path.read_text())


def inside(name):
    moved = copy / name
    if not moved.exists():
        sys.exit(f"eco_design: {moved} does not exist")
    return str(moved)


design["files"] = [inside(name) for name in design["files"]]
design["bench"]["files"] = [inside(name) for name in design["bench"]["files"]]
design["bench"]["data"] = [inside(name) for name in design["bench"]["data"]]
design["model"] = inside(design["model"])

path.write_text(json.dumps(design, indent=2) + "\n")
print(f"eco_design: {path} names its files inside {copy}")
