#!/usr/bin/env bash
# Clock gate activity on the sign-off workload, from the RTL
#
# Builds the testbench with clock_gate_probe.sv bound to every clock gate,
# runs the workload test and writes one line per clock gate instance of the
# netlist: "<instance> <gated edges per clock edge>". The clock power
# estimate (scripts/power/clock_power.tcl) gives each gated branch of a
# trial's tree this activity.
# Usage: scripts/power/gate_activity.sh OUT_FILE
set -u
out=${1:?usage: $0 OUT_FILE}
root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/power/bench"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
mkdir -p "$build"
cd "$root"
cat > "$build/sg13g2_slgcp_1.v" <<'CELL'
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
CELL
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
verilator --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
  -DFUNCTIONAL --top-module cutter_wdu_tb -Itb -Irtl --Mdir "$build/obj" -o bench \
  --output-split-cfuncs 1000 --x-initial unique --x-assign unique \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$build/sg13g2_slgcp_1.v" $rtl scripts/power/clock_gate_probe.sv tb/cutter_wdu_ref.sv tb/cutter_wdu_tb.sv \
  > "$build/build.log" 2>&1 \
  && make -s -C "$build/obj" -f Vcutter_wdu_tb.mk -j 3 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  echo "gate_activity: FAIL the bench does not build, see $build/build.log"
  exit 1
fi
"$build/obj/bench" +test=workload +period_ns=7.0 > "$build/workload.log" 2>&1
if [ $? -ne 0 ] || ! grep -q "^BENCH PASS" "$build/workload.log"; then
  echo "gate_activity: FAIL the workload run did not pass, see $build/workload.log"
  exit 1
fi
# cutter_wdu_tb.<dut>.<path>.u_probe -> <path>.u_cell, the netlist's gate cell
grep "^GATE " "$build/workload.log" | awk '{
  path = $2; sub(/\.u_probe$/, "", path); sub(/^[^.]*\.[^.]*\./, "", path)
  if ($4 == 0) { print "gate_activity: FAIL no clock edges at " path; bad = 1; next }
  printf "%s.u_cell %.6f\n", path, $3 / $4 } END { exit bad }' > "$out" || exit 1
count=$(wc -l < "$out")
if [ "$count" -ne 54 ]; then
  echo "gate_activity: FAIL $count clock gates found, the netlist has 54"
  exit 1
fi
echo "gate_activity: $count clock gates written to $out"
