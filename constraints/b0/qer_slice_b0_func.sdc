# Session slice B0, functional mode

source [file join [file dirname [file dirname [info script]]] qer_slice_func.sdc]

# Hold uncertainty with the aging guard band
set_clock_uncertainty -hold 10 [get_clocks clk]

# Data transitions at most 110 ps
# The clock tree is frozen in B0, so clock paths keep the design-wide 150 ps that A0's constraints set.
set_max_transition 110 -data_path [all_clocks]
