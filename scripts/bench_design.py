#!/usr/bin/env python3
# =============================================================================
# bench_design.py -- points design.json's bench at the patched copy
# =============================================================================

import json
import sys
from pathlib import Path

copy = Path(sys.argv[1])
path = copy / "design.json"
design = json.loads(path.read_text())


def inside(name):
    moved = copy / name
    if not moved.exists():
        sys.exit(f"bench_design: {moved} does not exist")
    return str(moved)


# The RTL and the model are the project's own files; only the bench moves
for name in design["files"] + [design["model"]]:
    if not Path(name).exists():
        sys.exit(f"bench_design: {name} does not exist")

design["bench"]["files"] = [inside(name) for name in design["bench"]["files"]]
design["bench"]["data"] = [inside(name) for name in design["bench"]["data"]]

path.write_text(json.dumps(design, indent=2) + "\n")
print(f"bench_design: {path} runs {len(design['bench']['plusargs'])} bench runs from {copy}")
