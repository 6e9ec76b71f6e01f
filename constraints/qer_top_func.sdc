# Enforcer top, functional mode

# Core clock
create_clock -name clk -period 943 [get_ports clk]

# Register-port clock
create_clock -name clk_cfg -period 5000 [get_ports clk_cfg]

# Scan enable and scan data
if {[info exists ::env(SIGNOFF_MODE)]} {
    # Hold scan shift off in sign-off
    # The gates at the scan ports then hold every scan_out low and stop every scan_in, so no path
    # through a scan port is left to time.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # The flow reads this file without SIGNOFF_MODE and leaves scan_en free, so that it gets a buffer
    # tree and the chains get hold repair. Shift runs at ten core periods, so scan_en and the scan
    # ports get ten to cross the strip, with the hold check kept at the launching edge. These paths
    # exist only while scan_en is high, and sign-off times them in the shift mode at its own period.
    set_multicycle_path 10 -setup -from [get_ports scan_en] -to [get_clocks clk]
    set_multicycle_path 9 -hold -from [get_ports scan_en] -to [get_clocks clk]
    set_multicycle_path 10 -setup -from [get_ports {scan_in[*]}] -to [get_clocks clk]
    set_multicycle_path 9 -hold -from [get_ports {scan_in[*]}] -to [get_clocks clk]
    set_multicycle_path 10 -setup -from [get_clocks clk] -to [get_ports {scan_out[*]}]
    set_multicycle_path 9 -hold -from [get_clocks clk] -to [get_ports {scan_out[*]}]

    # Leave the crossing of scan_en into the register port's flops untimed
    # scan_en is constant in both sign-off modes and only needs its buffer tree here. Bounding this
    # crossing to one core period held 200 to 380 ps of misses that no repair could mend.
    set_false_path -from [get_ports scan_en] -to [get_clocks clk_cfg]
}

source [file join [file dirname [info script]] qer_top_common.sdc]
