#!/bin/sh
set -u

cd "$(dirname "$0")/.." || exit 1

build=${XCHECK_BUILD:-build/xcheck}
rtl_dir=${XCHECK_RTL:-}
bench=tb/xcheck/sagebrush_red_xcheck.sv
gate_model=tb/models/sg13g2_slgcp_1.v
sram=${PDK_ROOT:-/missing}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
passed=0
failed=0

finish() {
  echo "$passed passed, $failed failed"
  if [ "$failed" -ne 0 ] || [ "$passed" -eq 0 ]; then
    exit 1
  fi
  exit 0
}

broken() {
  echo "reset_xcheck: $1"
  failed=$((failed + 1))
  finish
}

# tools and sources
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || broken "$tool is not on PATH"
done
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || broken "design.json cannot be read"
if [ -n "$rtl_dir" ]; then
  files=$(for file in $files; do echo "$rtl_dir/$(basename "$file")"; done)
fi
models="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v $gate_model"
for file in $bench $models $files; do
  [ -f "$file" ] || broken "$file is missing"
done

# build, with the bench first so that its time unit covers every file
mkdir -p "$build"
iverilog -g2012 -DFUNCTIONAL -s sagebrush_red_xcheck -o "$build/xcheck.vvp" $bench $models $files \
  > "$build/compile.log" 2>&1 || { cat "$build/compile.log"; broken "iverilog failed"; }

# Icarus widens the sensitivity of an always_comb that reads a constant part-select, which changes no value;
# any other construct that it declines is a model it does not build
unsupported=$(grep -i "sorry" "$build/compile.log" | grep -v "constant selects in always_\* processes are not fully supported")
if [ -n "$unsupported" ]; then
  echo "$unsupported"
  broken "iverilog does not support a construct above"
fi

# one run for each reset that must clear the whole block
for kind in both core; do
  log="$build/$kind.log"
  timeout 600 vvp -n "$build/xcheck.vvp" +reset="$kind" > "$log" 2>&1
  status=$?
  verdict=$(grep -v '\$finish called at' "$log" | tail -1)
  if [ "$status" -eq 0 ] && [ "$verdict" = "XCHECK PASS: reset $kind" ] && ! grep -q "XCHECK FAIL" "$log"; then
    passed=$((passed + 1))
    echo "PASS reset=$kind"
  else
    failed=$((failed + 1))
    echo "FAIL reset=$kind (exit $status, log $log)"
    grep "XCHECK FAIL" "$log" | head -12
  fi
done

finish
