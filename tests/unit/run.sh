#!/bin/sh
# Build and run the scheduling unit testbench
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/scheduling}
rtl=${2:-$root/rtl}
cd "$root"
status=0
for macrotiles in 64 48 32; do
  dir=$build/m$macrotiles
  mkdir -p "$dir"
  echo "building scheduling_tb with $macrotiles macrotiles in $dir from $rtl"

  # Compile the model without optimization: it builds in seconds and runs in one
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module scheduling_tb -GM=$macrotiles --Mdir "$dir/obj" \
    sim/models/fakeram7_64x28.v sim/models/fakeregfile_32x46.v \
    rtl/pmm_clock_gate.sv rtl/pmm_sram_64x28.sv rtl/pmm_rf_32x46.sv \
    "$rtl"/pmm_rank_exchange.sv "$rtl"/pmm_rank_maximum.sv "$rtl"/pmm_rank_register.sv "$rtl"/pmm_rank.sv \
    "$rtl"/pmm_tracker_merge.sv "$rtl"/pmm_tracker.sv "$rtl"/pmm_dispatcher.sv \
    tests/unit/scheduling_tb.sv > "$dir/build.log" 2>&1 || { tail -30 "$dir/build.log"; exit 1; }

  echo "running with $macrotiles macrotiles"
  "$dir/obj/Vscheduling_tb" | tee "$dir/run.log"
  if grep -q "BENCH FAIL" "$dir/run.log" || ! grep -q "^BENCH PASS" "$dir/run.log"; then
    echo "FAIL with $macrotiles macrotiles"
    status=1
  fi
done
exit $status
