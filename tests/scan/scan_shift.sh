#!/usr/bin/env bash
# Scan shift simulation
#
# Seen failing on a broken chain: in a copy of the cutter_wdu netlist written
# after clock tree synthesis, a script moved the SCD pin of the 502nd flop of
# chain 4 from the Q net of the 501st flop to that of the 500th. Chain 4 then
# failed with 129 of 257 bits wrong, scan_out[4] carried scan_in[4] after 893
# cycles instead of 894, and the other seven chains passed. Seen failing
# before compilation on two copies of a netlist with spare cells written
# after clock tree synthesis, one with the SCE pin of spare_g00_flop on
# scan_en and one with spare_g01_flop renamed, which left a scan flop
# outside every chain.

set -euo pipefail

if [[ $# -lt 3 ]]; then
  echo "usage: $0 NETLIST CHAIN_REPORT WORK_DIR [TOP]" >&2
  exit 2
fi
netlist=$(realpath -m "$1")
report=$(realpath -m "$2")
work=$3
top=${4:-cutter_wdu}
here=$(dirname "$(realpath "$0")")
threads=2

for file in "$netlist" "$report"; do
  if [[ ! -s $file ]]; then
    echo "Scan: $file is missing or empty" >&2
    echo "FAIL"
    exit 1
  fi
done
for tool in yosys verilator; do
  if ! command -v $tool >/dev/null; then
    echo "Scan: $tool is not installed" >&2
    echo "FAIL"
    exit 1
  fi
done

# Read the chain lengths from the report
mapfile -t lengths < <(awk '/^#/ {next} NF == 0 {exit} {print $1, $3}' "$report")
plusargs=()
chained=0
for chain in 0 1 2 3 4 5 6 7; do
  length=""
  for line in "${lengths[@]}"; do
    read -r number flops <<<"$line"
    if [[ $number == "$chain" ]]; then
      length=$flops
    fi
  done
  if ! [[ $length =~ ^[0-9]+$ ]]; then
    echo "Scan: no length for chain $chain in $report" >&2
    echo "FAIL"
    exit 1
  fi
  plusargs+=("+length$chain=$length")
  chained=$((chained + length))
done
echo "Scan: chain lengths ${plusargs[*]}"

# Count the netlist's scan flops against the chains. The spare flops stay
# outside them, so each of their inputs must be on a tie-low net.
echo "Scan: counting the scan flops of $netlist"
awk -v chained="$chained" '
  BEGIN {
    split("CLK D SCD SCE RESET_B", names, " ")
    for (i in names) inputs[names[i]] = 1
  }

  function pin_net(text, pin,    start, rest, net) {
    start = index(text, "." pin "(")
    if (start == 0) return ""
    rest = substr(text, start + length(pin) + 2)
    net = substr(rest, 1, index(rest, ")") - 1)
    gsub(/^[ \t]+|[ \t]+$/, "", net)
    return net
  }

  { statement = statement " " $0 }
  !/;/ { next }
  {
    text = statement
    statement = ""
    sub(/^[ \t]+/, "", text)
    split(text, words, /[ \t]+/)
    cell = words[1]
    name = words[2]
    if (cell == "sg13g2_tielo" && pin_net(text, "L_LO") != "") {
      tie_low[pin_net(text, "L_LO")] = 1
    } else if (cell ~ /^sg13g2_sdf/) {
      flops++
      if (name ~ /^spare_g[0-9]+_flop$/) {
        spares++
        spare_name[spares] = name
        spare_cell[spares] = cell
        for (pin in inputs) spare_net[spares, pin] = pin_net(text, pin)
      }
    }
  }

  END {
    if (flops == 0) {
      print "Scan: no scan flops in the netlist" > "/dev/stderr"
      exit 1
    }
    printf "Scan: the netlist holds %d scan flops, %d of them spare flops, and the chains %d\n", flops, spares, chained
    if (spares > 0) {
      list = ""
      for (i = 1; i <= spares; i++) list = list " " spare_name[i]
      printf "Scan: spare flops outside the chains (clock, scan inputs and reset tied low, kept for metal-only fixes):%s\n", list
    }
    fflush()

    bad = 0
    for (i = 1; i <= spares; i++) {
      if (spare_cell[i] != "sg13g2_sdfrbpq_1") {
        printf "Scan: spare flop %s is %s, not sg13g2_sdfrbpq_1\n", spare_name[i], spare_cell[i] > "/dev/stderr"
        bad++
      }
      for (pin in inputs) {
        net = spare_net[i, pin]
        if (!(net in tie_low)) {
          printf "Scan: %s of spare flop %s is on %s, not on a tie-low net\n", pin, spare_name[i], (net == "" ? "no net" : net) > "/dev/stderr"
          bad++
        }
      }
    }
    if (flops - spares != chained) {
      printf "Scan: %d scan flops besides the spares, but the chains hold %d\n", flops - spares, chained > "/dev/stderr"
      bad++
    }
    exit (bad > 0)
  }
' "$netlist" || {
  echo "FAIL"
  exit 1
}

mkdir -p "$work"
cd "$work"

# Build cell models from the kit's Liberty and shells of the SRAMs.
# read_liberty skips the clock gates, whose statetable it cannot read, so
# sg13g2_slgcp_1 comes from its own model. The shells leave the SRAM outputs undriven, which is harmless because
# test_mode holds the macros disabled and shift reads only SCD.
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
echo "Scan: writing cell models"
yosys -q -l models.log -p "
  read_liberty -ignore_miss_func $cells
  write_verilog -noattr cells.v
  design -reset
  read_liberty -lib $srams/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
  read_liberty -lib $srams/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
  write_verilog -noattr -blackboxes srams.v
"

# Compile
echo "Scan: compiling $netlist with top $top"
start=$(date +%s%N)
verilator --binary --timing -j $threads --build-jobs $threads \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-LATCH -Wno-COMBDLY \
  --top-module scan_shift_tb -DSCAN_TOP="$top" -Mdir obj \
  "$here/scan_shift_tb.sv" "$here/sg13g2_slgcp_1.v" cells.v srams.v "$netlist" \
  >compile.log 2>&1 || {
    tail -20 compile.log >&2
    echo "Scan: compilation failed, see $work/compile.log" >&2
    echo "FAIL"
    exit 1
  }
built=$(date +%s%N)
echo "Scan: compiled in $(((built - start) / 1000000)) ms"

# Shift
status=0
./obj/Vscan_shift_tb +verilator+quiet "${plusargs[@]}" 2>&1 | tee shift.log || status=$?
finished=$(date +%s%N)
echo "Scan: simulated in $(((finished - built) / 1000000)) ms"
if [[ $status -ne 0 ]] || ! grep -qx PASS shift.log; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
