#!/usr/bin/env bash
# ============================================================================
# run_bad_inputs.sh -- physical checks against broken database copies
# ============================================================================
#
# usage: tests/flow/run_bad_inputs.sh [DATABASE] [OUTPUT_FOLDER]

set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
source_db=$(realpath "${1:-$root/build/omr/results/asap7/omr/base/3_place.odb}")
out=$(realpath -m "${2:-$root/build/probes}")
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
cd "$root" || exit 2

case $out/ in
  "$root"/build/omr/*) echo "run_bad_inputs: $out lies in the flow's own work area"; exit 2 ;;
esac
for file in "$source_db" constraints/omr_flow.sdc flow/config.mk flow/scripts/check_flow.tcl \
            flow/scripts/check_slices.tcl scripts/check_targets.py tests/flow/bad_copy.tcl \
            tests/flow/unmatched.sdc; do
  [ -f "$file" ] || { echo "run_bad_inputs: missing $file"; exit 2; }
done
rm -rf "$out/cases"
mkdir -p "$out/cases"
cases=$out/cases
start=$SECONDS

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------

cp "$source_db" "$cases/good.odb"
cp constraints/omr_flow.sdc "$cases/good.sdc"

bad_copy() {
  local name=$1 defects=$2
  if ! OMR_DB=$cases/good.odb OMR_BAD_DB=$cases/$name.odb OMR_EXPECT_DIR=$cases \
       OMR_DEFECTS=$defects OMR_FLOW=$root/flow \
       openroad -no_init -no_splash -threads 1 -exit tests/flow/bad_copy.tcl \
       > "$cases/$name.copy.log" 2>&1 || [ ! -f "$cases/$name.odb" ]; then
    tail -n 5 "$cases/$name.copy.log"
    echo "run_bad_inputs: FAIL, no copy $name, see $cases/$name.copy.log"
    exit 1
  fi
}

# check_flow takes about 2.5 minutes a run, so its defects share one copy
# and each is recognised by its own message. Its off-grid test has no case,
# because the ASAP7 manufacturing grid is one database unit.
bad_copy flow_bad "sram_r90 macro_overlap macro_status macro_outside open_supply spare_clock_live"
bad_copy slice_moved slice_moved
bad_copy sram_r180 sram_r180
bad_copy port_edge port_edge
bad_copy slvt_all slvt_all
bad_copy scan_cut scan_cut
bad_copy spare_gone spare_gone
bad_copy spare_in_slice spare_in_slice
bad_copy spare_untied spare_untied

# The mask outputs lose both output delays, and the unmatched line is added.
grep -v 'set_output_delay .*\$mask_outputs$' "$cases/good.sdc" > "$cases/flow_bad.sdc"
removed=$(( $(wc -l < "$cases/good.sdc") - $(wc -l < "$cases/flow_bad.sdc") ))
if [ "$removed" -ne 2 ]; then
  echo "run_bad_inputs: FAIL, $removed output delay lines of mask_outputs removed, 2 expected"
  exit 1
fi
cat tests/flow/unmatched.sdc >> "$cases/flow_bad.sdc"
echo "^check_flow: constraint: .*port 'no_such_port' not found" > "$cases/sdc_unmatched.expect"
{
  echo "^check_flow: timing setup: .*There are [0-9]+ unconstrained endpoints"
  echo "^check_flow: timing setup: mask_valid$"
  echo "^check_flow: timing setup: mask_data\[0\]$"
} > "$cases/sdc_unconstrained.expect"
echo "run_bad_inputs: copies written in $((SECONDS - start)) s"

# ----------------------------------------------------------------------------
# check_flow, good and bad side by side on one thread each
# ----------------------------------------------------------------------------

# Same ORFS call as the ci-place target, with a work area of its own a run.
check_flow() {
  local name=$1 database=$2 constraints=$3
  OMR_DB=$database OMR_SDC=$constraints timeout 900 \
    make --no-print-directory -C "$FLOW_HOME" \
      DESIGN_CONFIG="$root/flow/config.mk" \
      WORK_HOME="$cases/work_$name" \
      FLOW_VARIANT=base \
      NUM_CORES=1 \
      SDC_FILE="$root/constraints/omr_flow.sdc" \
      OMR_RTL="$root/rtl" \
      DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*' \
      run RUN_SCRIPT="$root/flow/scripts/check_flow.tcl" > "$cases/$name.log" 2>&1
  echo $? > "$cases/$name.rc"
}

start=$SECONDS
check_flow flow_good "$cases/good.odb" "$cases/good.sdc" &
check_flow flow_bad "$cases/flow_bad.odb" "$cases/flow_bad.sdc" &
wait
echo "run_bad_inputs: check_flow runs took $((SECONDS - start)) s"

# ----------------------------------------------------------------------------
# check_slices and check_targets, one at a time
# ----------------------------------------------------------------------------

check_slices() {
  local name=$1 database=$2
  timeout 300 make -s --no-print-directory check-slices DB="$database" NUM_CORES=1 > "$cases/$name.log" 2>&1
  echo $? > "$cases/$name.rc"
}

check_targets() {
  local name=$1 database=$2
  timeout 300 python3 scripts/check_targets.py --db "$database" --config flow/config.mk > "$cases/$name.log" 2>&1
  echo $? > "$cases/$name.rc"
}

start=$SECONDS
check_slices slices_good "$cases/good.odb"
check_slices slices_bad "$cases/slice_moved.odb"
check_targets targets_good "$cases/good.odb"
for name in sram_r180 port_edge slvt_all scan_cut spare_gone spare_in_slice spare_untied; do
  check_targets "targets_$name" "$cases/$name.odb"
done
echo "run_bad_inputs: check_slices and check_targets runs took $((SECONDS - start)) s"

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

errors=0

baseline() {
  local check=$1 run=$2 pass=$3
  if [ "$(cat "$cases/$run.rc")" = 0 ] && grep -Eq "$pass" "$cases/$run.log"; then
    echo "baseline PASS: $check on the unmodified copy"
  else
    echo "BASELINE FAILED: $check on the unmodified copy, see $cases/$run.log"
    errors=$((errors + 1))
  fi
}

# A case is seen only when the check exits nonzero, prints its own FAIL
# verdict (so a crash does not count) and prints every expected line.
bad_case() {
  local label=$1 run=$2 verdict=$3 expect=$4 pattern missing=""
  if [ "$(cat "$cases/$run.rc")" = 0 ]; then
    echo "MISSED: $label (the check passed, see $cases/$run.log)"
    errors=$((errors + 1))
    return
  fi
  if ! grep -Eq "$verdict" "$cases/$run.log"; then
    echo "MISSED: $label (no FAIL verdict, exit $(cat "$cases/$run.rc"), see $cases/$run.log)"
    errors=$((errors + 1))
    return
  fi
  if [ ! -s "$cases/$expect.expect" ]; then
    echo "MISSED: $label (no expected message recorded)"
    errors=$((errors + 1))
    return
  fi
  while read -r pattern; do
    grep -Eq -- "$pattern" "$cases/$run.log" || missing=$pattern
  done < "$cases/$expect.expect"
  if [ -n "$missing" ]; then
    echo "MISSED: $label (no line matching '$missing', see $cases/$run.log)"
    errors=$((errors + 1))
    return
  fi
  echo "expected FAIL seen: $label"
  grep -E -m 3 -f "$cases/$expect.expect" "$cases/$run.log" | sed 's/^/    /'
}

flow_fail='^check_flow: FAIL$'
slices_fail='^check_slices: FAIL$'
targets_fail='^check_targets: FAIL \('

baseline check_flow flow_good '^check_flow: PASS$'
baseline check_slices slices_good '^check_slices: PASS$'
baseline check_targets targets_good '^check_targets: PASS \('

bad_case "check_flow, SDC pattern matching nothing"       flow_bad "$flow_fail" sdc_unmatched
bad_case "check_flow, mask output delays removed"         flow_bad "$flow_fail" sdc_unconstrained
bad_case "check_flow, SRAM rotated to R90"                flow_bad "$flow_fail" sram_r90
bad_case "check_flow, SRAM moved onto its neighbour"      flow_bad "$flow_fail" macro_overlap
bad_case "check_flow, SRAM with status PLACED"            flow_bad "$flow_fail" macro_status
bad_case "check_flow, SRAM moved across the die edge"     flow_bad "$flow_fail" macro_outside
bad_case "check_flow, SRAM VDD open and no rule for it"   flow_bad "$flow_fail" open_supply
bad_case "check_flow, spare flop clocked from a live net"  flow_bad "$flow_fail" spare_clock_live
bad_case "check_slices, sliced register 2 um off its slot" slices_bad "$slices_fail" slice_moved
bad_case "check_targets, SRAM in R180"                    targets_sram_r180 "$targets_fail" sram_r180
bad_case "check_targets, mask_valid on the west edge"     targets_port_edge "$targets_fail" port_edge
bad_case "check_targets, every logic cell SLVT"           targets_slvt_all "$targets_fail" slvt_all
bad_case "check_targets, scan chain cut at one SI pin"    targets_scan_cut "$targets_fail" scan_cut
bad_case "check_targets, south-edge spare cluster removed" targets_spare_gone "$targets_fail" spare_gone
bad_case "check_targets, spare gate in a slice column"    targets_spare_in_slice "$targets_fail" spare_in_slice
bad_case "check_targets, spare input open, output loaded" targets_spare_untied "$targets_fail" spare_untied

if [ "$errors" -ne 0 ]; then
  echo "run_bad_inputs: FAIL, $errors problems"
  exit 1
fi
echo "run_bad_inputs: PASS"
