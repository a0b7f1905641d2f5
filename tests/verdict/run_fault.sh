#!/bin/sh
set -u

cd "$(dirname "$0")/../.." || exit 2

release=${FAULT_RELEASE:-}
design=${FAULT_DESIGN:-}
cases=${FAULT_CASES:-}
build=${FAULT_BUILD:-}
jobs=${FAULT_JOBS:-4}
bench="tb/sagebrush_red_tb_pkg.sv tests/verdict/verdict_fault_tb.sv"
sram=${PDK_ROOT:-/missing}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# threshold windows 0 and 5 exceed the threshold at bin 5 alone and at bin 31 alone, window 1 is clean
windows="+case=threshold +clean=1 +flagged=0-5"

broken() {
  echo "verdict fault test: cannot run, $1"
  exit 2
}

# tools and sources
case "$release" in
  2.0) defines="" ;;
  2.1) defines="+define+VERDICT_CODE" ;;
  *) broken "FAULT_RELEASE must be 2.0 or 2.1" ;;
esac
[ -n "$build" ] || broken "FAULT_BUILD is not set"
for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || broken "$tool is not on PATH"
done
[ -f "$design" ] || broken "design file '$design' is missing"
[ -f "$cases/threshold_results.hex" ] || broken "no threshold case in '$cases'"
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
  || broken "$design cannot be read"
models=tb/models/sg13g2_slgcp_1.v
for memory in core_behavioral 256x64_c2 256x32_c2 256x16_c2; do
  models="$sram/RM_IHPSG13_1P_${memory}_bm_bist.v $models"
done
for file in $models $files $bench; do
  [ -f "$file" ] || broken "$file is missing"
done

# build
rm -rf "$build"
mkdir -p "$build"
verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j "$jobs" +define+FUNCTIONAL $defines \
  --top-module verdict_fault_tb --Mdir "$build/obj" -o verdict_fault_tb $models $files $bench \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; broken "verilator failed"; }

# the flips shared out over parallel runs
part=0
while [ "$part" -lt "$jobs" ]; do
  timeout 900 "$build/obj/verdict_fault_tb" +cases="$cases" $windows +part=$part +parts="$jobs" \
    > "$build/part$part.log" 2>&1 < /dev/null &
  part=$((part + 1))
done
status=0
wait || status=$?

# every run must end with its verdict line and figures
total_windows=0
total_flips=0
total_applied=0
total_misses=0
total_stalls=0
total_flagged=0
total_invalid=0
total_matched=0
missing=""
part=0
while [ "$part" -lt "$jobs" ]; do
  log="$build/part$part.log"
  verdict=$(grep '^VERDICT \(PASS\|MISSES\|ERROR\)' "$log" | tail -1)
  figures=$(grep '^VERDICT FIGURES' "$log" | tail -1)
  if [ -z "$verdict" ] || [ -z "$figures" ]; then
    missing="$missing $part"
  elif [ "${verdict#VERDICT ERROR}" != "$verdict" ]; then
    grep 'VERDICT ERROR' "$log" | head -5
    missing="$missing $part"
  else
    set -- $figures
    total_windows=$((total_windows + $4))
    total_matched=$((total_matched + ${8}))
    total_flips=$((total_flips + ${10}))
    total_applied=$((total_applied + ${12}))
    total_flagged=$((total_flagged + ${14}))
    total_invalid=$((total_invalid + ${16}))
    total_stalls=$((total_stalls + ${18}))
    total_misses=$((total_misses + ${20}))
  fi
  part=$((part + 1))
done

grep -h '^stalled:' "$build"/part*.log | sort
grep -h '^MISS:' "$build"/part*.log | sort
codes=""
if [ "$release" = 2.1 ]; then
  codes=" ($total_invalid with an invalid code)"
fi
echo "release $release: $total_windows windows, $total_matched unflipped windows as the model," \
  "$total_flips flips, $total_applied applied, $total_flagged read flagged$codes," \
  "$total_stalls stalled the energy unit, $total_misses read clean"

if [ -n "$missing" ]; then
  broken "runs$missing ended without a verdict (logs in $build)"
fi
if [ "$total_windows" -eq 0 ] || [ "$total_flips" -eq 0 ] || [ "$total_applied" -ne "$total_flips" ] \
  || [ "$total_matched" -eq 0 ]; then
  broken "no windows or flips were run"
fi
if [ "$total_misses" -ne 0 ]; then
  echo "verdict fault test: FAIL, $total_misses flips turned a flagged window clean"
  exit 1
fi
if [ "$status" -ne 0 ]; then
  broken "a run exited with status $status"
fi
echo "verdict fault test: PASS"
exit 0
