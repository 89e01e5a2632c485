#!/usr/bin/env bash
# Clock skew and insertion delay of mcs_top in every mode at SS and FF, run from the repository root
set -uo pipefail

modes=(func mbist shift capture)
corners=(SS FF)
results=${RESULTS:-build/mcs_top}
logs=$results/reports/clocks
minutes=${CLOCK_CHECK_MINUTES:-40}

command -v openroad >/dev/null 2>&1 || { echo "check_clocks: FAIL, openroad not found"; exit 1; }
mkdir -p "$logs"

# One openroad session for each mode and corner, because a session keeps the constraints
# of the first SDC that it reads. The two corners run side by side.
run_corner() {
  local corner=$1 mode
  for mode in "${modes[@]}"; do
    rm -f "$logs/${mode}_$corner.log" "$logs/${mode}_$corner.rc"
    CLOCK_MODE=$mode CLOCK_CORNER=$corner timeout --kill-after=60 "${minutes}m" \
      openroad -no_init -no_splash -exit -threads 1 scripts/check_clocks.tcl \
      > "$logs/${mode}_$corner.log" 2>&1
    echo $? > "$logs/${mode}_$corner.rc"
  done
}

for corner in "${corners[@]}"; do
  run_corner "$corner" &
done
wait

failed=0
for corner in "${corners[@]}"; do
  for mode in "${modes[@]}"; do
    log=$logs/${mode}_$corner.log
    status=$(cat "$logs/${mode}_$corner.rc" 2>/dev/null || echo missing)
    grep -E '^(PASS|OPEN|FAIL)  |^      ' "$log" 2>/dev/null
    if [ "$status" = 124 ] || [ "$status" = 137 ]; then
      echo "FAIL  $mode at $corner timed out after $minutes minutes, see $log"
    elif [ "$status" != 0 ] && ! grep -q '^check_clocks: FAIL' "$log" 2>/dev/null; then
      echo "FAIL  $mode at $corner stopped with status $status, see $log"
    fi
    grep '^check_clocks: FAIL,' "$log" 2>/dev/null
    [ "$status" = 0 ] || failed=$((failed + 1))
  done
done

sessions=$(( ${#modes[@]} * ${#corners[@]} ))
if [ "$failed" -gt 0 ]; then
  echo "check_clocks: FAIL ($failed of $sessions mode and corner sessions failed)"
  exit 1
fi
echo "check_clocks: PASS ($sessions mode and corner sessions)"
