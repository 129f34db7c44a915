#!/usr/bin/env bash
# Builds and runs the unit testbenches of the front end in the simulator.
set -euo pipefail
cd "$(dirname "$0")/../.."

build=build/front_end
mkdir -p "$build"
status=0

run_bench() {
  local top=$1
  shift
  local dir="$build/$top"
  rm -rf "$dir"
  verilator --binary --timing -j 1 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$top" --Mdir "$dir" -o "$top" \
    rtl/wrp_pkg.sv tests/unit/ICGx1_ASAP7_75t_R.sv rtl/wrp_clock_gate.sv "$@" \
    "tests/unit/$top.sv" > "$dir.log" 2>&1 || { echo "FAIL $top: build (see $dir.log)"; status=1; return; }
  if ! "$dir/$top" +verilator+seed+${SEED:-1} +verilator+rand+reset+2 | tee -a "$dir.log" | grep -E "^(PASS|FAIL)"; then
    echo "FAIL $top: no verdict"
    status=1
  fi
  if grep -qE "^FAIL|%Error|Assertion failed" "$dir.log"; then
    status=1
  fi
}

run_bench lookahead_tb rtl/wrp_lookahead.sv
run_bench axi_rd_tb rtl/wrp_axi_rd.sv
run_bench mesh_blend_tb rtl/wrp_mesh_blend.sv
run_bench coord_gen_tb rtl/wrp_raster.sv rtl/wrp_coord_gen.sv rtl/wrp_sram_256x64.sv macros/fakeram_256x64.v
run_bench tile_fetch_tb rtl/wrp_tile_fetch.sv rtl/wrp_bank_read.sv rtl/wrp_bank_queue.sv rtl/wrp_sram_256x128.sv \
  macros/fakeram_256x128.v

exit $status
