#!/usr/bin/env bash
# Scan shift simulation of an mcs_top netlist in Verilator, run from the repository root
# usage: scripts/scan_shift.sh [netlist [chain-order file]]
set -euo pipefail

fail() {
  echo "scan_shift: FAIL, $*"
  exit 1
}

for tool in yosys verilator timeout awk; do
  command -v "$tool" >/dev/null 2>&1 || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

netlist=${1:-build/mcs_top/6_final.v}
chains=${2:-$(dirname "$netlist")/mcs_top.chains}
out=${SCAN_SHIFT_DIR:-build/scan_shift/$(basename "$netlist" .v)}
seed=${SEED:-1}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
models=(tb/cells/*.v tb/mcs_sram_fault_pkg.sv tb/fakeregfile_128x64.sv)

for file in "$netlist" "$chains" "${models[@]}" tb/scan_shift_tb.sv; do
  [ -f "$file" ] || fail "$file is missing"
done

mkdir -p "$out"
rm -rf "$out/obj" "$out/cells.v" "$out/shift.log"

# chain lengths and inversion
# A chain's length counts its flops. A lockup latch holds the bit for half a cycle and adds
# no stage, and every element marked as inverting flips the bit once.
plusargs=$(awk '
  /^#/ || NF == 0 { next }
  NF != 5 || $1 !~ /^[0-9]+$/ || $5 !~ /^[01]$/ { printf "bad line %d: %s\n", NR, $0 > "/dev/stderr"; bad = 1; exit }
  { if ($4 == "flop") length_of[$1]++; parity[$1] = (parity[$1] + $5) % 2; seen[$1] = 1 }
  END {
    if (bad) exit 1
    for (k = 0; k < 16; k++) {
      if (!(k in seen)) { printf "chain %d is not in the file\n", k > "/dev/stderr"; exit 1 }
      printf "+length%d=%d +invert%d=%d ", k, length_of[k], k, parity[k]
    }
  }' "$chains") || fail "cannot read $chains"

# cell models from the kit's Liberty, one corner being enough for a zero-delay simulation
# The clock gate's function is a state table that the reader skips, so tb/cells has its own model.
libraries=()
for vt in LVT RVT SLVT; do
  libraries+=("$lib_dir"/asap7sc7p5t_{AO,OA,SIMPLE}_${vt}_TT_nldm_211120.lib.gz)
  libraries+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz")
  libraries+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib")
done
commands=""
for library in "${libraries[@]}"; do
  [ -f "$library" ] || fail "$library is missing"
  commands+="read_liberty -ignore_miss_func $library; "
done
yosys -q -l "$out/cells.log" -p "${commands}write_verilog -noattr $out/cells.v" >/dev/null \
  || fail "cell models, see $out/cells.log"

# Taps, fillers and decaps have no function, and the netlist lists them without pins.
grep -oE '^\s*(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+' "$netlist" | sort -u \
  | awk '{ printf "module %s;\nendmodule\n", $1 }' >> "$out/cells.v" || true

# build
start=$(date +%s)
timeout 1800 verilator --binary --timing -j 4 --top-module scan_shift_tb -Mdir "$out/obj" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-PINMISSING \
  "$out/cells.v" "${models[@]}" "$netlist" tb/scan_shift_tb.sv > "$out/build.log" 2>&1 \
  || { tail -n 20 "$out/build.log"; fail "Verilator could not build the testbench, see $out/build.log"; }
echo "scan_shift: built in $(( $(date +%s) - start )) s"

# run
status=0
# shellcheck disable=SC2086
timeout 600 "$out/obj/Vscan_shift_tb" $plusargs "+seed=$seed" > "$out/shift.log" 2>&1 || status=$?
grep '^scan_shift:' "$out/shift.log" | grep -v 'passes,' || true
[ "$status" -eq 124 ] && fail "time-out"
[ "$status" -eq 0 ] || fail "simulation exit $status, see $out/shift.log"
grep -q '^scan_shift: FAIL' "$out/shift.log" && exit 1
grep -q '^scan_shift: PASS' "$out/shift.log" || fail "no verdict in $out/shift.log"
