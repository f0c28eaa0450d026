#!/bin/bash
# Unit benches
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/unit}
mkdir -p "$work"
cd "$root"
status=0
icg=(tb/models/ICGx*_ASAP7_75t_R.sv)

# Build one bench and run it; it passes when it exits 0 and prints no FAIL
unit() {
  local top=$1
  shift
  echo "unit: $top"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
      -Mdir "$work/$top" "$@" "${icg[@]}" > "$work/$top.build.log" 2>&1; then
    echo "unit: $top FAILED to build, see $work/$top.build.log"
    status=1
    return
  fi
  if "$work/$top/V$top" > "$work/$top.log" 2>&1 && ! grep -q "FAIL" "$work/$top.log"; then
    echo "unit: $top passed ($(grep -E 'PASS|passed' "$work/$top.log" | tail -1))"
  else
    echo "unit: $top FAILED, see $work/$top.log"
    tail -3 "$work/$top.log"
    status=1
  fi
}

unit apb_unit_tb tb/unit/apb_unit_tb.sv rtl/apb_slave.sv rtl/core_regs.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/clock_gate.sv
unit node_cache_tb tb/unit/node_cache_tb.sv rtl/node_cache.sv rtl/cache_*.sv rtl/tag_ram.sv rtl/node_data_ram.sv \
  rtl/clock_gate.sv tb/models/fakeram7_128x64.sv tb/models/fakeram_256x128.sv
unit leaf_handoff_tb tb/unit/leaf_handoff_tb.sv rtl/leaf_handoff.sv rtl/clock_gate.sv
unit traverse_ctrl_tb tb/unit/traverse_ctrl_tb.sv rtl/traverse_ctrl.sv rtl/stack_ram.sv rtl/clock_gate.sv \
  tb/models/fakeregfile_64x64.sv
unit box_lanes_tb tb/unit/box_lanes_tb.sv rtl/box_*.sv rtl/clock_gate.sv

exit $status
