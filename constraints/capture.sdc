# mcs_top scan capture mode: one at-speed capture at 900 MHz
set clk_period 1111
set tap_clock clk

# Scan capture. test_mode moves the TAP registers onto clk and bypasses the reset synchronizer.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.tcl]
