#!/bin/bash
# Builds the macro test on controller copies with one planted fault each. Every copy must
# fail with exit 1 and report the failure its fault plants; a crash or another failure does
# not count.
set -euo pipefail

root=$1
build=$2
here=$root/tb/sdram

# name|edit|expected report
plants=(
  "ras|s/T_RAS\s*=\s*5,/T_RAS = 3,/|^SDRAM model: .*tRAS violated"
  "refresh-cycle|s/T_RFC\s*=\s*7,/T_RFC = 4,/|^SDRAM model: .*command within tRFC of REFRESH"
  "lookahead-bank|s/next.bank != current.bank/1'b1/|^FAIL at core cycle [0-9]+: (read|write) tag [0-9]+ bank [0-3] row [0-9]+ .*: in the last [0-9]+ core cycles its row was activated [1-9][0-9]{2,} times and other rows [0-9]+ times, with no READ or WRITE on the bank"
  "latency|s/READ_LATENCY\s*=\s*4,/READ_LATENCY = 3,/|^FAIL at core cycle [0-9]+: read tag [0-9]+ address 0x[0-9a-f]+: 0x[0-9a-f]+, expected"
  "refresh|s/REFRESH_INTERVAL\s*=\s*760,/REFRESH_INTERVAL = 1900,/|^SDRAM model: .*(refresh rate below 8192|not refreshed within 64 ms)"
  "turnaround|s/TURNAROUND\s*=\s*4,/TURNAROUND = 2,/|^SDRAM model: .*FPGA drives DQ while read data"
)

failed=0
for plant in "${plants[@]}"; do
  name=${plant%%|*}
  rest=${plant#*|}
  edit=${rest%%|*}
  expected=${rest#*|}
  dir=$build/planted/$name
  mkdir -p "$dir/rtl"
  sed -E "$edit" "$root/rtl/fpga/sdram_controller.sv" > "$dir/rtl/sdram_controller.sv"
  if cmp -s "$dir/rtl/sdram_controller.sv" "$root/rtl/fpga/sdram_controller.sv"; then
    echo "planted $name: edit did not apply"
    failed=1
    continue
  fi

  if ! verilator --cc --exe --build -O2 -Wno-fatal --pins-inout-enables --top-module pyramid_macro \
      -y "$dir/rtl" -y "$root/rtl/fpga" -y "$root/rtl/core" -y "$root/flow/ecp5" \
      "$root/rtl/fpga/pyramid_macro.sv" "$here/macro_test.cpp" "$here/sdram_model.cpp" \
      -CFLAGS "-std=c++17 -O2 -I$here" --Mdir "$dir/obj" -MAKEFLAGS -s > "$dir/build.log" 2>&1; then
    echo "planted $name: build failed"
    failed=1
    continue
  fi

  status=0
  "$dir/obj/Vpyramid_macro" +seed=1 > "$dir/run.log" 2>&1 || status=$?
  if [ $status -eq 1 ] && grep -qE "$expected" "$dir/run.log"; then
    echo "planted $name: caught, $(grep -m1 -E "$expected" "$dir/run.log")"
  else
    echo "planted $name: NOT caught (exit $status), see $dir/run.log"
    failed=1
  fi
done

exit $failed
