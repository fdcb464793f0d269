#!/usr/bin/env bash
# ==============================================================================
# scan_shift.sh : gate-level scan shift run of one level
# ==============================================================================

# Usage, from the project root:
#   scripts/scan_shift.sh RUN_DIR LEVEL NETLIST REPORT [PARTITION_NETLIST PARTITION_REPORT]

set -euo pipefail

if [ $# -ne 4 ] && [ $# -ne 6 ]; then
  echo "usage: $0 RUN_DIR LEVEL NETLIST REPORT [PARTITION_NETLIST PARTITION_REPORT]" >&2
  exit 2
fi
run_dir=$1
level=$2
netlist=$3
report=$4
partition_netlist=${5:-}
partition_report=${6:-}

seed=${SCAN_SEED:-1}
limit=${SCAN_TIMEOUT:-30m}
models=${SCAN_MODELS:-$(dirname "$run_dir")/models}
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

for file in "$netlist" "$report" ${partition_netlist:+"$partition_netlist" "$partition_report"}; do
  if [ ! -s "$file" ]; then
    echo "scan shift $level: missing input $file" >&2
    exit 1
  fi
done
for tool in tclsh iverilog vvp; do
  command -v $tool > /dev/null || { echo "scan shift $level: no $tool" >&2; exit 1; }
done

start=$(date +%s)
rm -rf "$run_dir"
mkdir -p "$run_dir"

# ==============================================================================
# Cell models
# ==============================================================================

# The platform models only the RVT cells. The LVT and SLVT cells have the same
# function, so their models are the RVT ones under the other suffix.
# Flop and latch outputs get 10 ps. The clock tree has no delay here, so a flop
# clocked a few buffers later could otherwise take its neighbour's new value,
# depending on the simulator's event order.
cell_files=(asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v
            asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v
            asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
model_files=()
mkdir -p "$models"
for flavor in R L SL; do
  for file in "${cell_files[@]}"; do
    [ -s "$stdcell/$file" ] || { echo "scan shift $level: no cell model $stdcell/$file" >&2; exit 1; }
    copy=$models/${flavor}_$file
    if [ ! -s "$copy" ] || [ "$stdcell/$file" -nt "$copy" ] || [ "$0" -nt "$copy" ]; then
      sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" \
          -e "s/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #(0.01) (\2, \3);/" \
          "$stdcell/$file" > "$copy.$$"
      mv "$copy.$$" "$copy"
    fi
    model_files+=("$copy")
  done
  if ! grep -q "buf #(0.01) (QN" "$models/${flavor}_asap7sc7p5t_SEQ_RVT_TT_220101.v"; then
    echo "scan shift $level: flop outputs in the $flavor models took no delay" >&2
    exit 1
  fi
done
memory_files=(sim/fakeram_256x128.sv sim/fakeram7_256x34.sv sim/fakeregfile_64x64.sv)

# ==============================================================================
# Runs
# ==============================================================================

# A top is split into SCAN_JOBS runs, each with a share of the partitions, and
# they run side by side. Each run checks its own chains.
jobs=1
[ -z "$partition_netlist" ] || jobs=${SCAN_JOBS:-3}

simulate() {
  local job_dir=$1
  local job=$2
  local sources
  SCAN_JOBS=$jobs SCAN_JOB=$job tclsh scripts/scan_shift.tcl "$level" "$netlist" "$report" "$job_dir" \
    ${partition_netlist:+"$partition_netlist" "$partition_report"} || return 1
  mapfile -t sources < "$job_dir/netlists.txt"
  iverilog -g2012 -o "$job_dir/shift.vvp" -s scan_shift_tb -I "$job_dir" \
    "${model_files[@]}" "${memory_files[@]}" "${sources[@]}" tb/scan_shift_tb.sv \
    > "$job_dir/build.log" 2>&1 || { tail -20 "$job_dir/build.log"; return 1; }
  date +%s > "$job_dir/built"
  local code=0
  timeout "$limit" vvp -n "$job_dir/shift.vvp" +seed="$seed" > "$job_dir/shift.log" 2>&1 || code=$?
  date +%s > "$job_dir/ended"
  return $code
}

pids=()
for ((job = 0; job < jobs; job++)); do
  job_dir=$run_dir
  [ $jobs -eq 1 ] || job_dir=$run_dir/run$job
  mkdir -p "$job_dir"
  simulate "$job_dir" $job &
  pids+=($!)
done
codes=()
for pid in "${pids[@]}"; do
  code=0
  wait "$pid" || code=$?
  codes+=($code)
done
end=$(date +%s)

# ==============================================================================
# Verdict
# ==============================================================================

# Every run must end on SCAN PASS, and together they must cover every chain
# of the report.
failed=0
checked=0
for ((job = 0; job < jobs; job++)); do
  job_dir=$run_dir
  [ $jobs -eq 1 ] || job_dir=$run_dir/run$job
  log=$job_dir/shift.log
  touch "$log"
  grep "^PASS\|^FAIL\|^  output" "$log" || true
  checked=$((checked + $(grep -c "^PASS\|^FAIL" "$log" || true)))
  last=$(grep -v '\$finish\|^$' "$log" | tail -n 1)
  built=$(cat "$job_dir/built" 2>/dev/null || echo "$end")
  ended=$(cat "$job_dir/ended" 2>/dev/null || echo "$end")
  echo "scan shift $level: run $job of $jobs, build $((built - start)) s, simulation $((ended - built)) s"
  if [ "${codes[$job]}" -ne 0 ] || [ "$last" != "SCAN PASS" ] || grep -q "^FAIL" "$log"; then
    [ "${codes[$job]}" -eq 0 ] || echo "scan shift $level: run $job ended with exit code ${codes[$job]}"
    tail -n 3 "$log"
    failed=1
  fi
done
listed=$(grep -c "^chain\|^through" "$report" || true)
if [ $checked -ne "$listed" ]; then
  echo "scan shift $level: $checked chains checked, the report lists $listed"
  failed=1
fi
if [ $failed -ne 0 ]; then
  echo "scan shift $level: FAIL"
  exit 1
fi
echo "scan shift $level: PASS, $checked chains in $((end - start)) s"
