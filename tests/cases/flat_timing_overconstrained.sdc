# RCC top constraints, functional mode overconstrained

set rcc_sdc_mode func
source [file join [file dirname [info script]] .. .. flow sdc rcc_constraints.tcl]

# Take 1.3 ns of setup uncertainty on clk, more than its 1.25 ns period, so that every clk path fails setup.
set_clock_uncertainty -setup 1300 [get_clocks clk]
