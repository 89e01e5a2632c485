# mcs_top memory test mode: March run at 900 MHz, started and read through the TAP
set clk_period 1111
set tap_clock tck

# Scan controls stay low during a memory test.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The MBIST select register in each SRAM wrapper holds 1 during a run, so the sequencer's
# address, data and enables reach the macros. Its flops have only QN.
set_case_analysis 0 [get_pins {g_bank*.u_bank.u_sram.mbist_select_q*/QN}]

source [file join [file dirname [info script]] common.tcl]
