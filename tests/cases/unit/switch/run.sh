#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../../../.." && pwd)
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
out=$root/build/switch/unit
mkdir -p "$out"

verilator --binary --timing -j 4 --assert -Wno-fatal --timescale 1ns/1ps \
  -Mdir "$out/obj" --top tb_switch \
  -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "$root/rtl/usw_pkg.sv" \
  "$root/rtl/usw_clock_gate.sv" \
  "$root/tb/macros/fakeregfile_128x64.sv" \
  "$root/rtl/usw_buffer_ram.sv" \
  "$root/rtl/usw_allocator.sv" \
  "$root/rtl/usw_input_buffer.sv" \
  "$root/rtl/usw_crossbar.sv" \
  "$root/tests/cases/unit/switch/tb_switch.sv" > "$out/build.log" 2>&1 || {
  cat "$out/build.log"
  exit 1
}

"$out/obj/Vtb_switch" "$@"
