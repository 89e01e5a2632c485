# mcs_top functional mode: traffic at 900 MHz, TAP on tck
set clk_period 1111
set tap_clock tck

# Scan controls stay low in functional use.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The MBIST select register in each SRAM wrapper holds 0 outside a memory test, so only
# the functional address, data and enables reach the macros. Its flops have only QN.
set_case_analysis 1 [get_pins {g_bank*.u_bank.u_sram.mbist_select_q*/QN}]

source [file join [file dirname [info script]] common.tcl]
