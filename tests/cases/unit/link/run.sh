#!/bin/sh
# builds and runs the link layer unit benches in Verilator
set -e
root=$(cd "$(dirname "$0")/../../../.." && pwd)
build=${BUILD:-$root/build/link/unit}
source=${RTL:-$root/rtl}
mkdir -p "$build"
rtl="$source/usw_pkg.sv $source/usw_crc16.sv $source/usw_link_parser.sv $source/usw_link_rx.sv \
  $source/usw_link_stage.sv $source/usw_link_control_beat.sv $source/usw_link_framer.sv \
  $source/usw_link_packer.sv $source/usw_link_replay_table.sv $source/usw_replay_ram.sv \
  $source/usw_link_tx.sv $source/usw_clock_gate.sv"
models="$root/tb/macros/fakeram_256x64.sv $root/tests/cases/unit/link/ICGx1_ASAP7_75t_R.sv"

verilator --binary --timing -j 4 --assert -Wno-fatal -Wno-lint -Wno-style --Mdir "$build/crc" \
  --top-module tb_link_crc "$source/usw_crc16.sv" "$root/tests/cases/unit/link/tb_link_crc.sv" > "$build/crc.log" 2>&1 \
  || { tail -20 "$build/crc.log"; exit 1; }
"$build/crc/Vtb_link_crc"

verilator --binary --timing -j 4 --assert -Wno-fatal -Wno-lint -Wno-style --Mdir "$build/link" \
  --top-module tb_link $rtl $models "$root/tests/cases/unit/link/tb_link.sv" > "$build/link.log" 2>&1 \
  || { tail -20 "$build/link.log"; exit 1; }
"$build/link/Vtb_link" +verilator+seed+${SEED:-1}
