#!/bin/sh
# builds and runs the register block unit bench in Verilator
set -e
root=$(cd "$(dirname "$0")/../../../.." && pwd)
build=${BUILD:-$root/build/top/unit}
source=${RTL:-$root/rtl}
mkdir -p "$build"
rtl="$source/usw_pkg.sv $source/usw_reset_sync.sv $source/usw_clock_mux.sv $source/usw_top_divider.sv \
  $source/usw_cfg_clock.sv $source/usw_top_reset.sv $source/usw_axi_regs.sv $source/usw_axi_core.sv \
  $source/usw_probe.sv"
models="$root/tests/cases/unit/top/INVx1_ASAP7_75t_R.sv $root/tests/cases/unit/top/AO22x2_ASAP7_75t_R.sv"

verilator --binary --timing -j 4 --assert --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style --Mdir "$build/regs" \
  --top-module tb_axi_regs $rtl $models "$root/tests/cases/unit/top/tb_axi_regs.sv" > "$build/regs.log" 2>&1 \
  || { tail -20 "$build/regs.log"; exit 1; }
# random start states, since the divider and the resets must come up from any
for seed in ${SEEDS:-1 2 3 4 5 6 7 8}; do
  "$build/regs/Vtb_axi_regs" +verilator+rand+reset+2 +verilator+seed+$seed
done

switch="$source/usw_allocator.sv $source/usw_input_buffer.sv $source/usw_buffer_ram.sv $source/usw_crossbar.sv \
  $source/usw_clock_gate.sv"
macros="$root/tb/macros/fakeregfile_128x64.sv $root/tests/cases/unit/link/ICGx1_ASAP7_75t_R.sv"

verilator --binary --timing -j 4 --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --Mdir "$build/probe" \
  --top-module tb_probe "$source/usw_pkg.sv" "$source/usw_probe.sv" $switch $macros "$root/tests/cases/unit/top/tb_probe.sv" > "$build/probe.log" 2>&1 \
  || { tail -20 "$build/probe.log"; exit 1; }
"$build/probe/Vtb_probe"

top="$(ls $source/*.sv | grep -v usw_pkg.sv)"
models="$root/tests/cases/unit/top/INVx1_ASAP7_75t_R.sv $root/tests/cases/unit/top/AO22x2_ASAP7_75t_R.sv \
  $root/tests/cases/unit/link/ICGx1_ASAP7_75t_R.sv $root/tb/macros/fakeram_256x64.sv $root/tb/macros/fakeregfile_128x64.sv"

verilator --binary --timing -j 4 --assert --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style --Mdir "$build/top" \
  --top-module tb_top "$source/usw_pkg.sv" $top $models "$root/tests/cases/unit/top/tb_top.sv" > "$build/top.log" 2>&1 \
  || { tail -20 "$build/top.log"; exit 1; }
# zero start state: the partitions' and allocator's assertions are not yet
# disabled by their synchronized resets at the first edge
"$build/top/Vtb_top" +verilator+rand+reset+0
