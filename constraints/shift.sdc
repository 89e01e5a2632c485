# mcs_top scan shift mode: chains shift at 100 MHz
set clk_period 10000
set tap_clock clk

# Scan shift. test_mode moves the TAP registers onto clk and bypasses the reset synchronizer.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.tcl]
