include = ["signoff/mcs_top.limits.toml", "signoff/mcs_top.bumps.toml"]
design = "designs/mcs_top.json"

# A stage's database can stand in for the final one while working: -D final=build/mcs_top/4_cts
[vars]
final = "build/mcs_top/6_final"

[files]
synth = "build/mcs_top/1_synth.v"
odb = "$final.odb"
gds = "$final.gds"

# The run-time Liberty copy leaves out the placeholder internal power, because power.macro_mw
# gives each macro its power.
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/mcs_sram_fault_pkg.sv", "tb/fakeregfile_128x64.sv"]
lib = { slow = "build/mcs_top/fakeregfile_128x64.lib", typical = "build/mcs_top/fakeregfile_128x64.lib", fast = "build/mcs_top/fakeregfile_128x64.lib" }

# bump feed points, generated from the floorplan
[[rebuilt]]
committed = "signoff/mcs_top.bumps.toml"
built = "build/mcs_top/mcs_top.bumps.toml"

# Each mode's SDC sets its own clk period and case analysis.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# clk and tck crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_start"]
reason = "the MBIST start level, written in Update-DR on tck, enters the core through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.state*"]
reason = "the MBIST state is Gray coded and every change, a core reset in done included, moves one bit, so the TAP's two-flop synchronizers see one bit change at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_taken"]
reason = "the TAP's flag that it has acted on done, a level from one register on tck, enters the core through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["g_bank*.u_bank.mbist_fail"]
reason = "each fail flag has its own two-flop synchronizer in the TAP, and the status loads the flags only on the synchronized edge into done, while they are stable"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "asserted asynchronously and released through the reset synchronizers, the core's and one beside each enqueue lane"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
modes = ["func", "mbist"]
reason = "the IEEE 1149.1 TAP reset, asynchronous to tck"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_tap.u_reset_sync.stages"]
modes = ["shift", "capture"]
reason = "in test mode the TAP runs on clk, and trst_n is released through the TAP's reset synchronizer, now clocked by clk"

[[crossing]]
scheme = "other"
from = ["u_tap.data_shift"]
to = ["scan_out"]
modes = ["func", "mbist"]
reason = "the stitching ends a chain where its flops lie, which may be the TAP's data register (chain 15 of run 10 ends on u_tap.data_shift[17], clocked by tck); scan_out is read only with test_mode high, when the TAP runs on clk"

# In the scan modes the tester drives the core reset in step with clk, like the scan inputs.
[[timing.port]]
name = ["rst_n"]
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched into chains after synthesis, and the RTL ties scan_out low"

# scan lockups
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, transparent while clk is low, one at each east turn and one on each link that crosses to a later clock-tree branch"

[[allow]]
what = "constant_output"
names = ["rel_input[6]", "rel_input[10]"]
reason = "release lane l in cycle c carries input 4c + l or nothing, so bit 1 of lane 1's input number and bit 0 of lane 2's are 0 in every cycle"

# the project's own checks, each shown to fail on a bad input
[[fault]]
name = "occupancy_reset"
patch = "tests/cases/occupancy_reset.patch"
command = "scripts/xcheck_reset.sh"
says = "enq_full is unknown"

[[fault]]
name = "macro_turned"
needs = ["build/mcs_top/2_floorplan.odb", "build/mcs_top/3_2_chains.odb"]
build = "openroad -no_init -no_splash -exit tests/cases/macro_turned.tcl"
command = "openroad -no_init -no_splash -exit scripts/check_floorplan.tcl"
says = "FAIL  floorplan_macros"

[[fault]]
name = "chain_cut"
needs = ["build/mcs_top/6_final.odb", "build/mcs_top/6_final.v", "build/mcs_top/mcs_top.chains"]
build = "openroad -no_init -no_splash -exit tests/cases/chain_cut.tcl"
command = "scripts/scan_shift.sh"
says = "scan_shift: chain 5 broken"

[[fault]]
name = "chain_turn_bypassed"
needs = ["build/mcs_top/6_final.odb", "build/mcs_top/mcs_top.chains"]
build = "openroad -no_init -no_splash -exit tests/cases/chain_turn_bypassed.tcl"
command = "openroad -no_init -no_splash -exit scripts/check_chains.tcl"
says = "FAIL  chains_lockups"

[[fault]]
name = "core_underfilled"
needs = ["build/mcs_top/2_floorplan.odb", "build/mcs_top/6_final.odb"]
build = "openroad -no_init -no_splash -exit tests/cases/core_underfilled.tcl"
command = "INPUT_ODB=build/mcs_top/6_final.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl"
says = "FAIL  floorplan_utilization"

[[fault]]
name = "die_squared"
needs = ["build/mcs_top/2_floorplan.odb", "build/mcs_top/6_final.odb"]
build = "openroad -no_init -no_splash -exit tests/cases/die_squared.tcl"
command = "INPUT_ODB=build/mcs_top/6_final.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl"
says = "FAIL  floorplan_outline"

[[fault]]
name = "pin_south"
needs = ["build/mcs_top/2_floorplan.odb", "build/mcs_top/6_final.odb"]
build = "openroad -no_init -no_splash -exit tests/cases/pin_south.tcl"
command = "INPUT_ODB=build/mcs_top/6_final.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl"
says = "FAIL  floorplan_pins"

[[fault]]
name = "slvt_swap"
needs = ["build/mcs_top/6_final.odb"]
build = "openroad -no_init -no_splash -exit tests/cases/slvt_swap.tcl"
command = "openroad -no_init -no_splash -exit scripts/check_cells.tcl"
says = "FAIL  slvt_share"

[[fault]]
name = "hold_flood"
needs = ["build/mcs_top/6_final.odb"]
build = "openroad -no_init -no_splash -exit tests/cases/hold_flood.tcl"
command = "openroad -no_init -no_splash -exit scripts/check_cells.tcl"
says = "FAIL  hold_buffer_area"

[[fault]]
name = "clock_detour"
needs = ["build/mcs_top/6_final.odb", "build/mcs_top/6_final_fast.spef"]
build = "openroad -no_init -no_splash -exit tests/cases/clock_detour.tcl"
command = "CLOCK_MODE=func CLOCK_CORNER=FF openroad -no_init -no_splash -exit -threads 1 scripts/check_clocks.tcl"
says = "FAIL  insertion_clk_func_FF"
