#!/usr/bin/env bash
# ============================================================================
# run_reset_phase.sh -- APB reset phase sweep on a netlist with SDF
# ============================================================================
#
# usage: run_reset_phase.sh NETLIST SDF OUTPUT [THREADS]
#        PHASES="FIRST STEP LAST" in ps before the launch edge (default -200 2 300)
#        SCENARIOS="reload control" (default both), RUN_LIMIT_S=600 for one vvp run

set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)
bench_source=${OMR_BENCH:-$root/build/bench/src/tb/omr_tb.sv}
models_folder=${OMR_MODELS:-$root/tb/models}
read -r phase_first phase_step phase_last <<< "${PHASES:--200 2 300}"
read -ra scenarios <<< "${SCENARIOS:-reload control}"
run_limit=${RUN_LIMIT_S:-600}

if [ $# -lt 3 ] || [ $# -gt 4 ]; then
  sed -n 's/^# usage: //p; s/^#        /       /p' "$0"
  exit 2
fi
netlist=$1
sdf=$2
out=$3
threads=${4:-4}

# ----------------------------------------------------------------------------
# Tools and files
# ----------------------------------------------------------------------------

for tool in iverilog vvp python3 patch timeout xargs; do
  command -v "$tool" > /dev/null || { echo "run_reset_phase: $tool not found"; exit 2; }
done
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
kit=("$cells"/asap7sc7p5t_*.v)
models=("$models_folder"/*.v)
for file in "$netlist" "$sdf" "$bench_source" "$here/reset_phase_probe.sv" \
            "$here/netlist_sdf.py" "${kit[@]}" "$cells/empty.v" "${models[@]}"; do
  [ -f "$file" ] || { echo "run_reset_phase: missing $file"; exit 2; }
done
[[ $threads =~ ^[1-9][0-9]*$ ]] || { echo "run_reset_phase: THREADS must be a count, not $threads"; exit 2; }
for number in "$phase_first" "$phase_step" "$phase_last"; do
  [[ $number =~ ^-?[0-9]+$ ]] || { echo "run_reset_phase: PHASES must be FIRST STEP LAST in ps"; exit 2; }
done
[ "$phase_step" -gt 0 ] || { echo "run_reset_phase: the PHASES step must be positive"; exit 2; }
mkdir -p "$out/phases" "$out/runs" || exit 2
out=$(cd "$out" && pwd)
rm -f "$out"/*.edge "$out"/phases/* "$out"/runs/* "$out/summary.txt"
netlist=$(realpath "$netlist")
sdf=$(realpath "$sdf")
started=$(date +%s)

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

# The patched bench of make bench-src, which holds the reset_phase test
mkdir -p "$out/tb"
cp "$bench_source" "$out/tb/omr_tb.sv" || exit 2
grep -q '"reset_phase"' "$out/tb/omr_tb.sv" || { echo "run_reset_phase: $bench_source has no reset_phase test"; exit 2; }

# ----------------------------------------------------------------------------
# Kit cells
# ----------------------------------------------------------------------------

# The kit ships Verilog for regular-Vt cells only, at 10 ps precision. Every
# flavour that the netlist names is taken from its regular twin under its own
# name, and the copies run at 1 ps so that the SDF's delays are not rounded.
cell_models=$out/kit_cells.v
{
  echo '`timescale 1ns/1ps'
  awk '/^`ifdef _udp_def_/,/^`endif/' "${kit[@]}"
} > "$cell_models"
for name in $(grep -ohE '^\s*[A-Za-z0-9]+_ASAP7_75t_(R|L|SL|SRAM)\b' "$netlist" | sort -u); do
  twin=${name%_ASAP7_75t_*}_ASAP7_75t_R
  awk -v twin="$twin" -v name="$name" '
    $1 == "module" && ($2 == twin || index($2, twin "(") == 1 || index($2, twin ";") == 1) { copy = 1 }
    copy { sub(twin, name); print }
    copy && /^endmodule/ { copy = 0; found = 1 }
    END { exit !found }' "${kit[@]}" "$cells/empty.v" >> "$cell_models" || {
    echo "run_reset_phase: the kit has no model of $name"; exit 2; }
done

# ----------------------------------------------------------------------------
# Netlist and SDF for Icarus
# ----------------------------------------------------------------------------

echo "run_reset_phase: $netlist with $sdf, $(iverilog -V 2>&1 | head -n 1)"
if ! python3 "$here/netlist_sdf.py" "$netlist" "$out/netlist.v" "$sdf" "$out/omr.sdf" "$cell_models" omr \
       "$out/netlist_sdf.json" > "$out/netlist_sdf.log" 2>&1; then
  cat "$out/netlist_sdf.log"
  echo "run_reset_phase: FAIL, the netlist or SDF cannot be prepared"
  exit 1
fi
cat "$out/netlist_sdf.log"
if grep -q '"wires": 0,' "$out/netlist_sdf.json"; then
  echo "run_reset_phase: the SDF has no wire delays, so the runs see cell delays alone"
fi

mapfile -t probe_defines < <(python3 -c '
import json, sys
for key, path in json.load(open(sys.argv[1]))["probes"].items():
    print(f"-DOMR_PROBE_{key}={path}")' "$out/netlist_sdf.json") || exit 2

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

echo '`timescale 1ns/1ps' > "$out/timescale.v"
if ! iverilog -g2012 -gspecify -Tmax -o "$out/sim" -s omr_tb -s reset_phase_probe \
       -DOMR_SDF="\"$out/omr.sdf\"" "${probe_defines[@]}" \
       "$out/timescale.v" "$cell_models" "$out/netlist.v" "${models[@]}" "$out/tb/omr_tb.sv" \
       "$here/reset_phase_probe.sv" > "$out/build.log" 2>&1; then
  grep -m 10 -i error "$out/build.log"
  echo "run_reset_phase: build failed, see $out/build.log"
  exit 1
fi
# Icarus runs no timing check, and it drops the ifnone twin of an
# edge-sensitive path, which leaves the conditional paths of the same arc
# to take its SDF delay. Any other warning stops the run.
if grep -v -e 'warning: Timing checks are not supported' -e 'sorry: ifnone with an edge-sensitive path' \
     "$out/build.log" | grep -qi -e warning -e sorry; then
  grep -v -e 'warning: Timing checks are not supported' -e 'sorry: ifnone with an edge-sensitive path' \
    "$out/build.log" | grep -i -m 5 -e warning -e sorry
  echo "run_reset_phase: build warnings, see $out/build.log"
  exit 1
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# One vvp run takes some 30 s to load a netlist of 50,000 cells and its SDF
# and under a second for a phase, so a run sweeps a chunk of phases, each
# from power-up.
# The log of a run is split at the bench's phase lines. The lines before the
# first phase, which hold the annotation's messages, go to the run's
# .prologue file and the closing count to its .end file. A run that stops
# inside a phase is taken up again at the next one.
run_chunk() {
  local scenario=$1 first=$2 count=$3 step=$4
  local edge log code seconds ran header name args failed reported total last
  edge=$(cat "$out/$scenario.edge" 2> /dev/null)
  while [ "$count" -gt 0 ]; do
    log=$out/runs/$scenario.$first.log
    args=("+phase_ps=$first" "+phase_step_ps=$step" "+phase_count=$count")
    [ "$first" = calibrate ] && args=(+calibrate)
    [ -n "$edge" ] && args+=("+launch_edge=$edge")
    SECONDS=0
    (cd "$out" && timeout "$run_limit" vvp -n "$out/sim" +test=reset_phase "+scenario=$scenario" "${args[@]}" \
       +period_ns=1) > "$log" 2>&1
    code=$?
    seconds=$SECONDS
    awk -v folder="$out/phases" -v scenario="$scenario" -v end="$log.end" -v file="$log.prologue" \
        -v calibrate="$([ "$first" = calibrate ] && echo 1)" '
      /^omr_tb: reset_phase phase -?[0-9]+ ps$/ {
        close(file)
        file = folder "/" scenario "." (calibrate ? "calibrate" : $4) ".log"
      }
      /^omr_tb: reset_phase [0-9]+ of [0-9]+ phases failed$/ { close(file); file = end }
      { print > file }' "$log"
    mapfile -t ran < <(awk '/^omr_tb: reset_phase phase -?[0-9]+ ps$/ { print $4 }' "$log")
    if [ ${#ran[@]} -eq 0 ]; then
      for ((header = 0; header < count; header++)); do
        name=$((first + header * step))
        [ "$first" = calibrate ] && name=calibrate
        cp "$log" "$out/phases/$scenario.$name.log"
        echo "$code 1 $seconds 1 $log" > "$out/phases/$scenario.$name.log.run"
      done
      return
    fi
    for header in "${ran[@]}"; do
      name=$header
      [ "$first" = calibrate ] && name=calibrate
      last=0
      [ "$header" = "${ran[-1]}" ] && [ ! -f "$log.end" ] && last=1
      echo "$code $last $seconds ${#ran[@]} $log" > "$out/phases/$scenario.$name.log.run"
    done

    # The closing count must agree with the phases and with the bench's verdict
    if [ -f "$log.end" ]; then
      read -r reported total < <(sed -n '1s/^omr_tb: reset_phase \([0-9]*\) of \([0-9]*\) phases failed$/\1 \2/p' "$log.end")
      failed=$(grep -c '^omr_tb: reset_phase phase -\?[0-9]* ps failed' "$log")
      if [ "${reported:-x}" != "$failed" ] || [ "${total:-x}" != "${#ran[@]}" ]; then
        echo "the bench counts ${reported:-no} of ${total:-no} phases failed, the log has $failed of ${#ran[@]}" > "$log.bad"
      elif [ "$failed" -eq 0 ] && { [ "$code" -ne 0 ] || ! grep -q '^BENCH PASS' "$log.end"; }; then
        echo "no phase failed, but the run ended with exit $code and no BENCH PASS" > "$log.bad"
      elif [ "$failed" -gt 0 ] && ! grep -q '^BENCH FAIL' "$log.end"; then
        echo "$failed phases failed, but the run has no BENCH FAIL" > "$log.bad"
      fi
      return
    fi
    [ "$first" = calibrate ] && return
    count=$((count - ${#ran[@]}))
    first=$((ran[-1] + step))
  done
}
export -f run_chunk
export out run_limit

# PASS needs the phase's own pass line, a clean annotation, and a launch that
# is whole, with every probed register changing at the launch edge, or none,
# with none changing there. A split launch fails even where nothing hangs.
verdict() {
  local log=$1 scenario=$2
  local code last seconds phases run_log last_line expected changed register count=0 total=0 launch reason message
  [ -f "$log" ] && [ -f "$log.run" ] || { echo "FAIL not run"; return; }
  read -r code last seconds phases run_log < "$log.run"
  message=$(cat "$run_log.prologue" "$log" 2> /dev/null |
            grep -m 1 -e '^SDF \(ERROR\|WARNING\)' -e '^\(Error\|ERROR\|Warning\|WARNING\)\b')
  if [ -n "$message" ]; then
    echo "FAIL annotation: $message"
    return
  fi
  if [ "$scenario" = reload ]; then
    expected="request_toggle reload_sent held_command"
  else
    expected="request_toggle held_command committed_occlusion_off"
  fi
  changed=$(awk '/^reset_phase_probe: / { sub(/ ps from.*/, ""); offset = $NF + 0
                   if (offset >= 0 && offset < 10000) print $2 }' "$log" | sort -u | tr '\n' ' ')
  for register in $expected; do
    total=$((total + 1))
    [[ " $changed" == *" $register "* ]] && count=$((count + 1))
  done
  launch="split (took ${changed:-nothing})"
  [ $count -eq $total ] && launch=whole
  [ $count -eq 0 ] && launch=none
  reason=$(sed -n 's/^omr_tb: reset_phase phase -\{0,1\}[0-9]* ps failed [^:]*: //p' "$log" | head -n 1)
  last_line=$(grep -v -e '^FIGURE ' -e '^reset_phase_probe: ' -e '^[[:space:]]*$' -e '\$finish called' "$log" | tail -n 1)
  if grep -q '^omr_tb: reset_phase phase -\{0,1\}[0-9]* ps passed' "$log"; then
    if [ "$launch" = whole ] || [ "$launch" = none ]; then
      echo "pass launch $launch"
    else
      echo "FAIL launch $launch"
    fi
  elif [ -n "$reason" ]; then
    echo "FAIL launch $launch; $reason"
  elif grep -q 'BENCH FAIL' "$log"; then
    echo "FAIL launch $launch; $(grep -m 1 'BENCH FAIL' "$log" | sed 's/^BENCH FAIL //')"
  elif [ "$code" -eq 124 ]; then
    echo "FAIL time-out after $run_limit s"
  else
    echo "FAIL unparsed (exit $code, last line: ${last_line:-none})"
  fi
}

# ----------------------------------------------------------------------------
# Calibration
# ----------------------------------------------------------------------------

# A run without the APB reset finds the launch edge, in pclk edges after the
# bench's reference, from the first change of request_toggle. Where that is
# not the bench's own edge, a second run must see the whole launch there.
calibrate() {
  local scenario result run_log default offset edge log
  for scenario in "$@"; do
    log=$out/phases/$scenario.calibrate.log
    result=$(verdict "$log" "$scenario")
    run_log=$(awk '{ print $5 }' "$log.run" 2> /dev/null)
    default=$(sed -n 's/.*launch at pclk edge \([0-9]*\),.*/\1/p' "$run_log.prologue" 2> /dev/null | head -n 1)
    offset=$(awk '/^reset_phase_probe: request_toggle / { sub(/ ps from.*/, ""); print $NF; exit }' "$log" 2> /dev/null)
    if [ -z "$offset" ] || [ -z "$default" ]; then
      echo "run_reset_phase: $scenario calibration FAIL, no launch seen ($result), see $log"
      return 1
    fi
    edge=$(awk -v d="$default" -v o="$offset" 'BEGIN { e = d; while (o < 0) { o += 10000; e-- }
                                                         while (o >= 10000) { o -= 10000; e++ } print e }')
    echo "$edge" > "$out/$scenario.edge"
    echo "run_reset_phase: $scenario calibration: request_toggle $offset ps after pclk edge $default, launch at edge $edge; $result ($(awk '{ print $3 }' "$log.run") s)"
    if [ "$edge" = "$default" ] && [ "$result" != "pass launch whole" ]; then
      echo "run_reset_phase: $scenario calibration FAIL, see $log"
      return 1
    fi
  done
}

printf '%s\n' "${scenarios[@]}" | xargs -P "$threads" -I{} bash -c 'run_chunk {} calibrate 1 0'
calibrate "${scenarios[@]}" || exit 1
moved=()
for scenario in "${scenarios[@]}"; do
  grep -q "launch at pclk edge $(cat "$out/$scenario.edge")," "$out/runs/$scenario.calibrate.log" ||
    moved+=("$scenario")
done
if [ ${#moved[@]} -gt 0 ]; then
  printf '%s\n' "${moved[@]}" | xargs -P "$threads" -I{} bash -c 'run_chunk {} calibrate 1 0'
  calibrate "${moved[@]}" || exit 1
fi

# ----------------------------------------------------------------------------
# Phases
# ----------------------------------------------------------------------------

phases=$(( (phase_last - phase_first) / phase_step + 1 ))
chunks=$((2 * threads / ${#scenarios[@]}))
[ $chunks -ge 1 ] || chunks=1
size=$(( (phases + chunks - 1) / chunks ))
[ $size -le 100 ] || size=100
jobs=()
for scenario in "${scenarios[@]}"; do
  for ((first = phase_first; first <= phase_last; first += size * phase_step)); do
    count=$(( (phase_last - first) / phase_step + 1 ))
    [ $count -le $size ] || count=$size
    jobs+=("$scenario $first $count $phase_step")
  done
done
echo "run_reset_phase: ${#scenarios[@]} x $phases phases, presetn $phase_first to $phase_last ps before the launch edge in steps of $phase_step ps, in ${#jobs[@]} chunks on $threads threads"
printf '%s\n' "${jobs[@]}" | xargs -P "$threads" -L 1 bash -c 'run_chunk "$0" "$1" "$2" "$3"'

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

printf '%-8s %6s %-6s  %s\n' scenario ps result detail | tee "$out/summary.txt"
failures=0
passes=0
for scenario in "${scenarios[@]}"; do
  for ((phase = phase_first; phase <= phase_last; phase += phase_step)); do
    result=$(verdict "$out/phases/$scenario.$phase.log" "$scenario")
    status=${result%% *}
    printf '%-8s %6s %-6s  %s\n' "$scenario" "$phase" "$status" "${result#* }" | tee -a "$out/summary.txt"
    if [ "$status" = pass ]; then passes=$((passes + 1)); else failures=$((failures + 1)); fi
  done
done
for bad in "$out"/runs/*.bad; do
  [ -f "$bad" ] || continue
  echo "run_reset_phase: FAIL ${bad%.bad}: $(cat "$bad")" | tee -a "$out/summary.txt"
  failures=$((failures + 1))
done
runs=$(ls "$out"/runs/*.log | wc -l)
elapsed=$(( $(date +%s) - started ))
echo "run_reset_phase: $passes passed, $failures failed, $runs vvp runs, ${elapsed} s in all" | tee -a "$out/summary.txt"
[ $failures -eq 0 ] && [ $passes -gt 0 ]
