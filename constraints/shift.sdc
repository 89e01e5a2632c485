# mcs_top scan shift mode: chains shift at 100 MHz
set clk_period 10000
set tap_clock clk

# Scan shift. test_mode moves the TAP registers onto clk and bypasses the reset synchronizer.
set_case_analysis 1 [get_ports test_mode]

# scan_en stays free, although the tester holds it at 1 while shifting. Held at 1 it stops
# every clock edge at the clock gates' SE pins (the kit's ICG model in OpenSTA), and the
# chain flops behind the gates would go untimed. Free, it is timed by its port budget, and
# the capture paths are timed at the shift period beside the chains.

source [file join [file dirname [info script]] common.tcl]
