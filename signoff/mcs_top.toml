include = "signoff/mcs_top.limits.toml"
design = "designs/mcs_top.json"

[files]
synth = "build/mcs_top/1_synth.v"
odb = "build/mcs_top/6_final.odb"
gds = "build/mcs_top/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/mcs_sram_fault_pkg.sv", "tb/fakeregfile_128x64.sv"]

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
reason = "the MBIST state is Gray coded, so the TAP's two-flop synchronizers see one bit change at a time"

[[crossing]]
scheme = "synchroniser"
from = ["g_bank*.u_bank.mbist_fail"]
reason = "each fail flag has its own two-flop synchronizer in the TAP, and the status loads the flags only on the synchronized edge into done, while they are stable"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "asserted asynchronously and released through the core's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
modes = ["func", "mbist"]
reason = "the IEEE 1149.1 TAP reset, asynchronous to tck"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizer, so the tester drives rst_n in step with clk as a synchronous reset"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched into chains after synthesis, and the RTL ties scan_out low"

# the project's own checks, each shown to fail on a bad input
[[fault]]
name = "occupancy_reset"
patch = "tests/cases/occupancy_reset.patch"
command = "scripts/xcheck_reset.sh"
says = "enq_full is unknown"

[[fault]]
name = "macro_turned"
needs = ["build/mcs_top/2_floorplan.odb", "build/mcs_top/3_1_place_gp.odb"]
build = "openroad -no_init -no_splash -exit tests/cases/macro_turned.tcl"
command = "openroad -no_init -no_splash -exit scripts/check_floorplan.tcl"
says = "FAIL  floorplan_macros"
