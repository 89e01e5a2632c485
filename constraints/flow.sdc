# mcs_top constraints for the implementation flow: functional timing with the test controls free
set clk_period 1111

# test_mode and scan_en carry no case analysis here. Held at 1, scan_en would stop every
# clock edge at the clock gates' SE pin, and hold repair would miss the shift paths into
# gated registers. With test_mode free the TAP registers see both clk and tck, so the TAP
# ports are timed against clk as in capture, which is tighter than their tck budget.
# test_mode itself is a static pin that changes only with the clocks stopped, so it has no
# input delay.
set tap_clock clk

source [file join [file dirname [info script]] common.tcl]

# scan_en is held by case analysis in func and capture and changes only in scan shift at
# 100 MHz, so the flow times its fan-out to the shift budget: 10 ns less the 4 ns input
# delay. At the func period the paths to its 15,000 scan-enable pins cannot close, and they
# are not functional paths.
set_max_delay 6000 -from [get_ports scan_en]

# With test_mode free the TAP registers are also clocked by tck, so tms and tdi, which this
# SDC delays from clk, reach tck registers under the clk-to-tck crossing bound of one clk
# period, and tdo leaves a tck register against clk. Neither pairing exists in any mode:
# capture and shift clock the TAP by clk alone (test_mode at 1), and func and mbist delay
# the TAP ports from tck. Without this exception the tree stage's setup repair spent its
# 800 moves on them (run 8: tms to u_tap.status_fail at -85.5 ps) while sign-off's capture
# mode passed the same registers on clk by 273 ps (run 7).
set_false_path -from [get_ports {tms tdi}] -to [get_clocks tck]
set_false_path -from [get_clocks tck] -to [get_ports tdo]

# The scan inputs reach the TAP registers that head a chain in the same way: with test_mode
# free those registers are clocked by tck too, and run 10's repairs met scan_in[15] into
# u_tap.data_shift[11] against the clk-to-tck bound (-61.7 ps setup at global route), which
# also kept hold repair from delaying the same path on clk (-28.7 ps at SS after the ECO
# repair). Scan inputs are used only in shift mode, where clk alone clocks the TAP.
set_false_path -setup -from [get_ports {scan_in[*]}] -to [get_clocks tck]
