#!/usr/bin/env bash
# Four-state reset check of mcs_top in Icarus, run from the repository root
set -euo pipefail

fail() {
  echo "xcheck: FAIL, $*"
  exit 1
}

for tool in python3 yosys iverilog vvp timeout; do
  command -v "$tool" >/dev/null 2>&1 || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

design=designs/mcs_top.json
depth=${WINDOW_DEPTH:-3}
out=build/xcheck
cells=$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
macro=$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
models=(tb/cells/*.v tb/mcs_sram_fault_pkg.sv tb/fakeregfile_128x64.sv)

for file in "$design" "$cells" "$macro" "${models[@]}" tb/xcheck_tb.sv; do
  [ -f "$file" ] || fail "$file is missing"
done
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
for file in $rtl; do
  [ -f "$file" ] || fail "$file is missing"
done

mkdir -p "$out"
rm -f "$out"/mcs_top.v "$out"/xcheck.vvp "$out"/xcheck.log

# Icarus cannot index the RTL's packed arrays of vectors with a variable, so the RTL is
# elaborated by the synthesis front end first. Its processes stay word-level, and an
# unknown select then spreads into a mux output instead of taking the else branch.
yosys -q -l "$out/elaborate.log" -p "
  read_liberty -lib $cells
  read_liberty -lib $macro
  read_slang --top mcs_top -G WINDOW_DEPTH=$depth --keep-hierarchy --ignore-assertions --compat=vcs $rtl
  hierarchy -check -top mcs_top
  proc
  bwmuxmap
  opt_clean
  write_verilog -noattr $out/mcs_top.v" >/dev/null || fail "elaboration, see $out/elaborate.log"

iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb "${models[@]}" "$out/mcs_top.v" tb/xcheck_tb.sv \
  > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; fail "Icarus could not compile the testbench"; }

status=0
timeout 300 vvp -n "$out/xcheck.vvp" > "$out/xcheck.log" 2>&1 || status=$?
grep '^xcheck:' "$out/xcheck.log" || true
[ "$status" -eq 124 ] && fail "time-out"
[ "$status" -eq 0 ] || fail "simulation exit $status, see $out/xcheck.log"
grep -qx "xcheck: PASS" "$out/xcheck.log" || fail "no PASS line in $out/xcheck.log"
