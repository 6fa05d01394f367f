#!/usr/bin/env bash
# Timing before and after fill
#
# Usage: scripts/fill_timing.sh LOG_DIR
# Reads the routed timing logs without fill (6_routed_timing_MODE_CORNER.log)
# and with the metal fill as grounded wires (6_fill_timing_MODE_CORNER.log),
# prints both, and fails on a negative slack, a slew or load violation with
# fill, or a log that is missing or can't be read.
set -u

logs=${1:?usage: $0 LOG_DIR}
failures=0

# Print a line's setup WNS, hold WNS and electrical violation count
read_log() {
  local file=$1
  if [ ! -s "$file" ]; then
    echo "missing"
    return
  fi
  awk '
    /^routed_timing: .* setup WNS .* hold WNS / {
      for (i = 1; i <= NF; i++) {
        if ($i == "setup") setup = $(i + 2)
        if ($i == "hold") hold = $(i + 2)
      }
    }
    /^routed_timing: .* slew and .* load violations/ {
      for (i = 1; i <= NF; i++) {
        if ($i == "slew") slew = $(i - 1)
        if ($i == "load") load = $(i - 1)
      }
    }
    END {
      if (setup == "" || hold == "" || slew == "" || load == "") print "unparsed"
      else print setup, hold, slew + load
    }' "$file"
}

printf "fill_timing: %-6s %-5s %24s %24s\n" mode corner "setup WNS before/after" "hold WNS before/after"
for mode in func shift; do
  for corner in slow fast; do
    before=$(read_log "$logs/6_routed_timing_${mode}_${corner}.log")
    after=$(read_log "$logs/6_fill_timing_${mode}_${corner}.log")
    if [ "$before" = missing ] || [ "$before" = unparsed ] || [ "$after" = missing ] || [ "$after" = unparsed ]; then
      echo "fill_timing: FAIL $mode $corner: without fill $before, with fill $after"
      failures=$((failures + 1))
      continue
    fi
    read -r setup_before hold_before misses_before <<<"$before"
    read -r setup_after hold_after misses_after <<<"$after"
    printf "fill_timing: %-6s %-5s %11s / %-11s %11s / %-11s %s\n" $mode $corner \
      "$setup_before" "$setup_after" "$hold_before" "$hold_after" "electrical violations $misses_before / $misses_after"
    if awk -v s="$setup_after" -v h="$hold_after" -v m="$misses_after" 'BEGIN { exit !(s < 0 || h < 0 || m > 0) }'; then
      echo "fill_timing: FAIL $mode $corner with fill: setup $setup_after ns, hold $hold_after ns, $misses_after violations"
      failures=$((failures + 1))
    fi
  done
done

if [ $failures -gt 0 ]; then
  echo "fill_timing: FAIL ($failures)"
  exit 1
fi
echo "fill_timing: PASS"
