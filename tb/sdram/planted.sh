#!/bin/bash
# Builds the macro test on controller copies with one planted fault each; every copy must fail
set -euo pipefail

root=$1
build=$2
here=$root/tb/sdram

plants=(
  "ras|s/T_RAS\s*=\s*5,/T_RAS = 3,/"
  "refresh-cycle|s/T_RFC\s*=\s*7,/T_RFC = 4,/"
  "lookahead-bank|s/next.bank != current.bank/1'b1/"
  "latency|s/READ_LATENCY\s*=\s*4,/READ_LATENCY = 3,/"
  "refresh|s/REFRESH_INTERVAL\s*=\s*760,/REFRESH_INTERVAL = 1900,/"
  "turnaround|s/TURNAROUND\s*=\s*4,/TURNAROUND = 2,/"
)

failed=0
for plant in "${plants[@]}"; do
  name=${plant%%|*}
  edit=${plant#*|}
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

  if "$dir/obj/Vpyramid_macro" +seed=1 > "$dir/run.log" 2>&1; then
    echo "planted $name: NOT caught"
    failed=1
  else
    echo "planted $name: caught, $(grep -m1 -E 'FAIL|SDRAM model' "$dir/run.log")"
  fi
done

exit $failed
