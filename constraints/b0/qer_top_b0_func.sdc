# Enforcer top B0, functional mode

source [file join [file dirname [file dirname [info script]]] qer_top_func.sdc]

# Hold uncertainty with the aging guard band
set_clock_uncertainty -hold 10 [all_clocks]

# Transitions at most 110 ps
set_max_transition 110 [current_design]
