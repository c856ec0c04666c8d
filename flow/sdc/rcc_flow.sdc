# RCC top constraints, place and route

set rcc_sdc_mode flow
source [file join [file dirname [info script]] rcc_constraints.tcl]

# Time scan_en into clk registers over eight core periods, as in shift. It
# changes only while the tester runs clk at 10 ns, and the functional modes
# hold it by case analysis. Both checks count in capture periods, because a
# hold multicycle counts in launch periods by default.
set_multicycle_path -setup -end 8 -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -hold -end 7 -from [get_ports scan_en] -to [get_clocks clk]

# Bound scan_en into pclk registers by one APB period, as in shift. Its input
# delay counts from clk, and without a bound the timer takes the last core edge
# before the pclk edge and allows 1.25 ns. The hold check keeps its edges.
set_max_delay 10000 -from [get_ports scan_en] -to [get_clocks pclk]

# Time test_mode into clk registers over eight core periods too. It changes
# only between test sessions, with the clocks stopped, and every mode holds it
# by case analysis.
set_multicycle_path -setup -end 8 -from [get_ports test_mode] -to [get_clocks clk]
set_multicycle_path -hold -end 7 -from [get_ports test_mode] -to [get_clocks clk]
