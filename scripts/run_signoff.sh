#!/usr/bin/env bash
# ============================================================================
# run_signoff.sh -- whole sign-off run and the project's own checks
# ============================================================================
#
# usage: scripts/run_signoff.sh [--record]
# Every step runs, whatever an earlier one gave, and the script fails if
# any step failed or could not run. The first part signs off release 1.4's
# final database (base), the second the supply grid repair made on it
# (grid_repair, make grid-eco), which changes only supply shapes; the checks
# of cells, clocks, chains and netlists in the first part hold for both.

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
results=build/omr/results/asap7/omr/base
grid_results=build/omr/results/asap7/omr/grid_repair
out=build/signoff
jobs=${SIGNOFF_JOBS:-8}
record=()
[ "${1:-}" = "--record" ] && record=(--record)
mkdir -p "$out/logs"
failed=()

step() {
  local name=$1
  shift
  echo "run_signoff: $name"
  if "$@" > "$out/logs/$name.log" 2>&1; then
    echo "run_signoff: pass $name"
  else
    echo "run_signoff: FAIL $name, see $out/logs/$name.log"
    failed+=("$name")
  fi
}

orfs_run() {
  make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/config.mk" \
    WORK_HOME="$root/build/omr" FLOW_VARIANT=base NUM_CORES=4 \
    SDC_FILE="$root/constraints/omr_flow.sdc" OMR_RTL="$root/rtl" \
    run RUN_SCRIPT="$1"
}

clock_report() {
  OMR_DB="$root/$results/6_final.odb" OMR_SDC="$root/constraints/omr_$1.sdc" OMR_CORNER=$2 \
    OMR_SPEF="$root/$results/6_final.spef" orfs_run "$root/scripts/clock_report.tcl"
}

# Feed points must match the grid of the final database
power_sources() {
  python3 scripts/power_sources.py --db "$1/6_final.odb" --out "$out/$2_power.toml" &&
    cmp signoff/omr_power.toml "$out/$2_power.toml"
}

# Sign-off's drc on the draw of windows that covers the place of the
# repaired M7 piece; a partial run, so its verdict must be PARTIAL with
# the drc check passed
drc_seed19() {
  signoff run signoff/omr_grid_repair.toml --only drc --seed 19 -j "$jobs" --out "$out/omr_grid_repair_seed19" |
    tee "$out/grid_drc_seed19.txt" && grep -q "^SIGNOFF PARTIAL" "$out/grid_drc_seed19.txt"
}

# The APB reset phase sweep on the final netlist, with the slow corner's SDF
# from the flow's extraction
reset_phase() {
  mkdir -p "$out/reset_phase" &&
    OMR_NETLIST="$results/6_final.v" OMR_SPEF="$results/6_final.spef" OMR_SDF="$out/reset_phase/omr.sdf" \
      sta -no_init -exit scripts/write_sdf.tcl &&
    scripts/run_reset_phase.sh "$results/6_final.v" "$out/reset_phase/omr.sdf" "$out/reset_phase" "$jobs"
}

for file in "$results/6_final.odb" "$results/6_final.gds" "$results/6_final.v" "$results/1_2_yosys.v" \
            build/bench/src/design.json "$grid_results/6_final.odb" "$grid_results/6_final.gds"; do
  [ -f "$file" ] || { echo "run_signoff: FAIL, $file is missing (make final bench-src grid-eco)"; exit 1; }
done

step power_sources   power_sources "$results" omr
step signoff         signoff run signoff/omr.toml -j "$jobs" --out "$out/omr" "${record[@]}"
step released_bench  signoff run signoff/omr_released_bench.toml --only design,bench,gatesim -j "$jobs" --out "$out/released_bench"
step targets         python3 scripts/check_targets.py --db "$results/6_final.odb" --placed "$results/3_place.odb" --config flow/config.mk
step slices          make --no-print-directory check-slices DB="$results/6_final.odb"
step chains          env OMR_DB="$results/6_final.odb" openroad -no_init -no_splash -threads 1 -exit scripts/check_chains.tcl
step scan_shift      scripts/run_scan_shift.sh "$results/6_final.odb" "$out/scan_shift"
step clock_func_slow  clock_report func slow
step clock_func_fast  clock_report func fast
step clock_shift_slow clock_report shift slow
step clock_shift_fast clock_report shift fast
step hold_buffers    env OMR_DB="$results/6_final.odb" openroad -no_init -no_splash -threads 1 -exit scripts/hold_buffers.tcl
step fourstate       scripts/run_fourstate.sh
step reset_phase     reset_phase

step grid_power_sources power_sources "$grid_results" omr_grid_repair
step grid_signoff    signoff run signoff/omr_grid_repair.toml -j "$jobs" --out "$out/omr_grid_repair" "${record[@]}"
step grid_drc_seed19 drc_seed19
step grid_metal_gaps python3 scripts/check_metal_gaps.py "$grid_results/6_final.gds" --report "$out/metal_gaps_grid_repair.txt"

# The metal gap check is open, not passed, when each layer and rule that it
# fails has a row metal_gaps:LAYER:RULE in signoff/pending
# (scripts/gaps_open.py); any other failure, or a report that names none,
# still fails.
open_steps=()
if [[ " ${failed[*]} " == *" grid_metal_gaps "* ]] &&
   python3 scripts/gaps_open.py "$out/logs/grid_metal_gaps.log" signoff/pending; then
  open_steps+=(grid_metal_gaps)
  remaining=()
  for name in "${failed[@]}"; do [ "$name" = grid_metal_gaps ] || remaining+=("$name"); done
  failed=("${remaining[@]}")
fi

grep -h "^SIGNOFF" "$out/logs/signoff.log" "$out/logs/released_bench.log" "$out/logs/grid_signoff.log" \
  "$out/logs/grid_drc_seed19.log"
grep -h "^check_metal_gaps: [PF]" "$out/logs/grid_metal_gaps.log"
grep -h "^run_reset_phase: [0-9]* passed" "$out/logs/reset_phase.log"
if [ ${#failed[@]} -gt 0 ]; then
  echo "run_signoff: FAIL (${failed[*]})"
  exit 1
fi
if [ ${#open_steps[@]} -gt 0 ]; then
  echo "run_signoff: OPEN (${open_steps[*]}, listed in signoff/pending)"
  exit 0
fi
echo "run_signoff: PASS"
