#!/bin/sh
# unit benches of the router and the clock-crossing FIFOs, each in Verilator
set -e
here=$(cd "$(dirname "$0")" && pwd)
rtl=$here/../../../../rtl
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
build=${BUILD:-$here/../../../../build/unit/partition}
mkdir -p "$build"
options="--binary --timing -j 4 --timescale 1ps/1ps -Wno-SPECIFYIGN -Wno-fatal -v $cells"

verilator $options --top tb_router -Mdir "$build/router" \
  "$rtl/usw_pkg.sv" "$rtl/usw_clock_gate.sv" "$rtl/usw_router_table.sv" "$rtl/usw_router_free_list.sv" \
  "$rtl/usw_router_queues.sv" "$rtl/usw_router.sv" "$here/tb_router.sv" > "$build/router.log"

fifo="$rtl/usw_pkg.sv $rtl/usw_clock_gate.sv $rtl/usw_reset_sync.sv $rtl/usw_fifo_side.sv $rtl/usw_rx_fifo.sv $rtl/usw_tx_fifo.sv $rtl/usw_lane_merge.sv $rtl/usw_lane_dist.sv $here/tb_fifo.sv"
verilator $options --top tb_fifo -Mdir "$build/fifo" "$rtl/usw_sync.sv" $fifo > "$build/fifo.log"

# the same bench with a synchronizer that resolves a change one cycle late at random
verilator $options --top tb_fifo -Mdir "$build/fifo_late" "$here/sync_model/usw_sync.sv" $fifo > "$build/fifo_late.log"

for seed in 1 2 3; do
  "$build/router/Vtb_router" +verilator+seed+$seed
  "$build/fifo/Vtb_fifo" +verilator+seed+$seed
  "$build/fifo_late/Vtb_fifo" +verilator+seed+$seed
done
