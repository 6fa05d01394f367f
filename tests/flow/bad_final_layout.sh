#!/usr/bin/env bash
# Final layout check on bad inputs
#
# Usage: tests/flow/bad_final_layout.sh FILLED_GDS
# Expects scripts/check_final_layout.py to pass on the GDS and to fail on
# each broken copy of it, written under build/flowtest/final_layout.
set -u

gds=${1:?usage: $0 FILLED_GDS}
work=build/flowtest/final_layout
mkdir -p "$work"
passed=0
failed=0

if [ ! -s "$gds" ]; then
  echo "bad_final_layout: no GDS at $gds"
  echo "0 passed, 1 failed"
  exit 1
fi

# Run the check and compare its verdict and message with the expected ones
expect() {
  local verdict=$1 pattern=$2 file=$3 name=$4
  local log="$work/$name.log"
  klayout -zz -r scripts/check_final_layout.py -rd gds="$file" > "$log" 2>&1
  local status=$?
  if [ "$verdict" = pass ] && [ $status -eq 0 ] && grep -q "check_final_layout: PASS" "$log"; then
    echo "bad_final_layout: $name passes as expected"
    passed=$((passed + 1))
  elif [ "$verdict" = fail ] && [ $status -ne 0 ] && grep -q "FAIL.*$pattern" "$log"; then
    echo "bad_final_layout: $name fails as expected ($(grep -m1 "FAIL.*$pattern" "$log"))"
    passed=$((passed + 1))
  else
    echo "bad_final_layout: $name expected $verdict ($pattern), see $log"
    failed=$((failed + 1))
  fi
}

# Write a copy of the GDS with one fault
break_copy() {
  local fault=$1 out="$work/$1.gds"
  cat > "$work/break.py" <<'PY'
import klayout.db as kdb
layout = kdb.Layout()
layout.read(gds)
top = layout.top_cell()
die = top.bbox()
um = lambda value: int(round(value / layout.dbu))
cell = next(i for i in top.each_inst() if not i.cell.name.startswith("RM_IHPSG13") and "fill" not in i.cell.name)
sram = next(i for i in top.each_inst() if i.cell.name.startswith("RM_IHPSG13"))
corner = kdb.Box(die.right - um(100), die.top - um(100), die.right - um(90), die.top - um(90))
if fault == "notch_metal3":
    top.shapes(layout.layer(30, 0)).insert(corner)
if fault == "notch_activ_fill":
    top.shapes(layout.layer(1, 22)).insert(corner)
if fault == "topmetal2_fill":
    top.shapes(layout.layer(134, 22)).insert(kdb.Box(um(100), um(100), um(105), um(110)))
if fault == "activ_fill_on_cell":
    top.shapes(layout.layer(1, 22)).insert(kdb.Box(cell.bbox().center(), cell.bbox().center()).enlarged(um(0.5)))
if fault == "metal4_fill_on_sram":
    top.shapes(layout.layer(50, 22)).insert(kdb.Box(sram.bbox().center(), sram.bbox().center()).enlarged(um(1.0)))
if fault == "no_metal3_fill":
    layout.clear_layer(layout.layer(30, 22))
if fault == "no_activ_fill":
    layout.clear_layer(layout.layer(1, 22))
if fault == "no_topmetal1_fill":
    layout.clear_layer(layout.layer(126, 22))
if fault == "topmetal2_pair":
    top.shapes(layout.layer(134, 0)).insert(kdb.Box(um(100), um(100), um(106), um(200)))
    top.shapes(layout.layer(134, 0)).insert(kdb.Box(um(109), um(100), um(115), um(200)))
layout.write(out)
PY
  klayout -zz -r "$work/break.py" -rd gds="$gds" -rd out="$out" -rd fault="$fault" > "$work/$fault.write.log" 2>&1
  echo "$out"
}

expect pass "" "$gds" filled_layout
expect fail "Metal3 shapes inside the notch" "$(break_copy notch_metal3)" notch_metal3
expect fail "Activ shapes inside the notch" "$(break_copy notch_activ_fill)" notch_activ_fill
expect fail "TopMetal2 fill shapes" "$(break_copy topmetal2_fill)" topmetal2_fill
expect fail "Activ fill shapes touch a cell outline" "$(break_copy activ_fill_on_cell)" activ_fill_on_cell
expect fail "Metal4 fill shapes touch an SRAM" "$(break_copy metal4_fill_on_sram)" metal4_fill_on_sram
expect fail "TopMetal2 pairs closer than 5 um" "$(break_copy topmetal2_pair)" topmetal2_pair
expect fail "Metal3 covers .* of the block" "$(break_copy no_metal3_fill)" no_metal3_fill
expect fail "Metal3 global density" "$work/no_metal3_fill.gds" no_metal3_fill_global
expect fail "Activ global density" "$(break_copy no_activ_fill)" no_activ_fill
expect fail "TopMetal1 global density" "$(break_copy no_topmetal1_fill)" no_topmetal1_fill

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
