# ----------------------------------------------------------------------------
# func.sdc   Functional mode constraints
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional operation holds the test controls low, so every domain runs on
# its own clock and the clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# mbist's active register is left free. It changes at the start and the end
# of every BIST run and drives the BIST_EN pins of all 12 macros, the enables
# of the accumulators' DOUT clock gates and the table DOUT loads, each a
# one-period clk path (specification, section 12.2, steps 3 and 5). Left
# free, those paths and both port sets of every macro are timed here.

source [file join [file dirname [info script]] mission.tcl]
