#!/usr/bin/env bash
# ============================================================================
# make_cases.sh -- case folders that release 1.3 changes
# ============================================================================

set -eu

src=${1:?usage: make_cases.sh SRC_DIR}

# OCCLUSION_OFF cases
python3 "$src/model/make_cases.py" --out "$src/tests/cases" --only config resets commands
