# RCC top constraints, place and route

set rcc_sdc_mode flow
source [file join [file dirname [info script]] rcc_constraints.tcl]

# Time scan_en over eight core periods, as in shift. It changes only while the
# tester runs clk at 10 ns, and the functional modes hold it by case analysis.
set_multicycle_path -setup 8 -from [get_ports scan_en]
set_multicycle_path -hold 7 -from [get_ports scan_en]

# Time test_mode over eight core periods too. It changes only between test
# sessions, with the clocks stopped, and every mode holds it by case analysis.
set_multicycle_path -setup 8 -from [get_ports test_mode]
set_multicycle_path -hold 7 -from [get_ports test_mode]
