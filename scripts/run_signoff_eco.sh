#!/usr/bin/env bash
# ============================================================================
# run_signoff_eco.sh -- sign-off of a metal-only ECO and its own checks
# ============================================================================
#
# usage: scripts/run_signoff_eco.sh [--record]
# Release 1.3 only, run by make signoff at commit 7230955.
# ECO=NAME picks the change under eco/ (default occlusion_off). Every step
# runs, whatever an earlier one gave, and the script fails if any step
# failed or could not run.

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
eco=${ECO:-occlusion_off}
results=build/omr/results/asap7/omr/$eco
reports=build/omr/reports/asap7/omr/$eco
source_copy=build/eco/$eco/src
out=build/signoff/$eco
jobs=${SIGNOFF_JOBS:-8}
record=()
[ "${1:-}" = "--record" ] && record=(--record)
mkdir -p "$out/logs"
failed=()

step() {
  local name=$1
  shift
  echo "run_signoff_eco: $name"
  if "$@" > "$out/logs/$name.log" 2>&1; then
    echo "run_signoff_eco: pass $name"
  else
    echo "run_signoff_eco: FAIL $name, see $out/logs/$name.log"
    failed+=("$name")
  fi
}

orfs_run() {
  make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/config.mk" \
    WORK_HOME="$root/build/omr" FLOW_VARIANT="$eco" NUM_CORES=4 \
    SDC_FILE="$root/constraints/omr_flow.sdc" OMR_RTL="$root/$source_copy/rtl" \
    run RUN_SCRIPT="$1"
}

clock_report() {
  OMR_DB="$root/$results/6_final.odb" OMR_SDC="$root/constraints/omr_$1.sdc" OMR_CORNER=$2 \
    OMR_SPEF="$root/$results/6_final.spef" orfs_run "$root/scripts/clock_report.tcl"
}

# The supply grid is release 1.2's, so its feed points stand
power_sources() {
  python3 scripts/power_sources.py --db "$results/6_final.odb" --out "$out/omr_power.toml" &&
    cmp signoff/omr_power.toml "$out/omr_power.toml"
}

for file in "$results/6_final.odb" "$results/6_final.gds" "$results/6_final.v" "$results/1_2_yosys.v" \
            "$reports/used_spares.txt" "$source_copy/design.json"; do
  [ -f "$file" ] || { echo "run_signoff_eco: FAIL, $file is missing (make eco)"; exit 1; }
done

step power_sources    power_sources
step signoff          signoff run "signoff/omr_eco.toml" -j "$jobs" --out "$out/omr_eco" "${record[@]}"
step released_bench   signoff run "signoff/omr_eco_released_bench.toml" --only gatesim -j "$jobs" --out "$out/released_bench"
# The change keeps release 1.2's placement, so utilization is judged on it
step targets          python3 scripts/check_targets.py --db "$results/6_final.odb" --config flow/config.mk \
                        --placed build/omr/results/asap7/omr/base/3_place.odb --used-spares "$reports/used_spares.txt"
step slices           make --no-print-directory check-slices DB="$results/6_final.odb"
step chains           env OMR_DB="$results/6_final.odb" openroad -no_init -no_splash -threads 1 -exit scripts/check_chains.tcl
step scan_shift       scripts/run_scan_shift.sh "$results/6_final.odb" "$out/scan_shift"
step clock_func_slow  clock_report func slow
step clock_func_fast  clock_report func fast
step clock_shift_slow clock_report shift slow
step clock_shift_fast clock_report shift fast
step hold_buffers     env OMR_DB="$results/6_final.odb" openroad -no_init -no_splash -threads 1 -exit scripts/hold_buffers.tcl
step fourstate        env FOURSTATE_OUT="$out/fourstate" scripts/run_fourstate.sh "$source_copy"/rtl/*.sv

grep -h "^SIGNOFF" "$out/logs/signoff.log" "$out/logs/released_bench.log"
if [ ${#failed[@]} -gt 0 ]; then
  echo "run_signoff_eco: FAIL (${failed[*]})"
  exit 1
fi
echo "run_signoff_eco: PASS"
