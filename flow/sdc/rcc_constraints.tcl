# RCC top constraints

source /opt/signoff/sdc.tcl

# Core clock
set core_period [expr {$rcc_sdc_mode eq "shift" ? 10000 : 1250}]
create_clock -name clk -period $core_period [get_ports clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]

# TAP clock
create_clock -name tck -period 40000 [get_ports tck]

# Clock uncertainty
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Propagate once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
if {$rcc_sdc_mode ne "flow"} {
  set test_value [expr {$rcc_sdc_mode eq "shift" ? 1 : 0}]

  # Hold test_mode at its mode value, since the tester never changes it within a mode.
  set_case_analysis $test_value [get_ports test_mode]

  # Hold scan_en at its mode value, so shift times only the chains and the other modes only the functional paths.
  set_case_analysis $test_value [get_ports scan_en]
}

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# Budget origins
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]
set jtag [at_mean_arrival tck]

# ACK/NAK events
set_input_delay {*}$core -max 500 [get_ports -filter "direction == input" ack_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" ack_*]
set_output_delay {*}$core -max 500 [get_ports -filter "direction == output" ack_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" ack_*]

# Transmit events
set_input_delay {*}$core -max 550 [get_ports -filter "direction == input" tx_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" tx_*]
set_output_delay {*}$core -max 550 [get_ports -filter "direction == output" tx_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" tx_*]

# Retransmit requests
set_input_delay {*}$core -max 600 [get_ports -filter "direction == input" rtx_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" rtx_*]
set_output_delay {*}$core -max 600 [get_ports -filter "direction == output" rtx_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" rtx_*]

# Receive bus
set_input_delay {*}$core -max 560 [get_ports -filter "direction == input" rxbus_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" rxbus_*]
set_output_delay {*}$core -max 560 [get_ports -filter "direction == output" rxbus_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" rxbus_*]

# Context memory
set_input_delay {*}$core -max 650 [get_ports -filter "direction == input" cm_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" cm_*]
set_output_delay {*}$core -max 650 [get_ports -filter "direction == output" cm_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" cm_*]

# APB
set_input_delay {*}$apb -max 4000 [get_ports -filter "direction == input" apb_*]
set_input_delay {*}$apb -min 0 [get_ports -filter "direction == input" apb_*]
set_output_delay {*}$apb -max 4000 [get_ports -filter "direction == output" apb_*]
set_output_delay {*}$apb -min 0 [get_ports -filter "direction == output" apb_*]

# TAP
set_input_delay {*}$jtag -max 8000 [get_ports {tms tdi}]
set_input_delay {*}$jtag -min 0 [get_ports {tms tdi}]
set_output_delay {*}$jtag -max 8000 [get_ports tdo]
set_output_delay {*}$jtag -min 0 [get_ports tdo]

# Test enables
set_input_delay {*}$core -max [expr {0.2 * $core_period}] [get_ports {test_mode scan_en}]
set_input_delay {*}$core -min 0 [get_ports {test_mode scan_en}]

# Scan chains
set_input_delay {*}$core -max [expr {0.2 * $core_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
if {$rcc_sdc_mode eq "shift"} {
  set_output_delay {*}$core -max [expr {0.2 * $core_period}] [get_ports {scan_out[*]}]
  set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
} else {
  # Time scan_out from one falling edge of clk to the next outside shift. Every
  # chain ends on a lockup latch that opens on the falling edge, func and mbist
  # shift no test data, and the integration notes allow capture of scan_out
  # only on a falling edge in those modes. Both checks keep their edges. In the
  # flow's own mode this is tighter than shift's half period at 10 ns.
  set_output_delay {*}$core -clock_fall -max [expr {0.2 * $core_period}] [get_ports {scan_out[*]}]
  set_output_delay {*}$core -clock_fall -min 0 [get_ports {scan_out[*]}]
}

# Asynchronous inputs. Their bounds below ignore clock latency, so they count
# from the clock's ideal edge: a reference pin would put the tree's insertion
# (about 800 ps at SS on run J) at the start of each path, which
# -ignore_clock_latency does not remove.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set_input_delay -clock tck 0 [get_ports trst_n]

# Bound the raw core reset by a maximum delay, since it is asserted without a clock and reset synchronizers in the top and in every slice retime its release.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Bound the APB reset by a maximum delay, since its release is retimed by the pclk reset synchronizer.
set_max_delay 1250 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Bound trst_n by a maximum delay, because it clears the TAP asynchronously and is released while tms holds the controller in reset.
set_max_delay 1250 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# Test-mode paths to pready
if {$rcc_sdc_mode in {shift flow}} {
  # Cut presetn and test_mode to apb_pready. With the reset synchronizer bypassed, pready follows the presetn pin, and no tester samples it while test_mode is set.
  set_false_path -from [get_ports {presetn test_mode}] -to [get_ports apb_pready]
}

# Clock crossings
# The flow's own mode takes them too. Timed there as synchronous, every
# crossing would show the core tree's insertion against the short APB and TAP
# trees as a hold miss of about 0.5 ns, which no mode has. Shift keeps them
# timed, and a top chain changes clock only through a lockup latch.
if {$rcc_sdc_mode in {func mbist flow}} {
  # Bound the configuration handshake into clk by one core period. The request passes a two-flop synchronizer and the snapshot it qualifies is held until the acknowledge returns.
  set_max_delay 1250 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

  # Bound the acknowledge, status levels and returned events into pclk by one core period. Each passes a two-flop synchronizer or is qualified by the synchronized acknowledge.
  set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

  # Bound the MBIST start levels into clk by one core period, since they are held levels taken through two-flop synchronizers.
  set_max_delay 1250 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

  # Bound the MBIST done and fail levels into tck by one core period, since they are held levels taken through two-flop synchronizers.
  set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
}

# Crossings in shift. scan_en holds every scan flop on its scan input there,
# so a crossing's functional path into a flop's D pin is never loaded in
# shift; in function these crossings are asynchronous and func cuts their
# hold above. Sign-off of the routed top of run M found 43 of shift's 128
# hold misses at SS on such paths (pclk and tck into clk, up to 0.568 ns,
# from the clk tree's insertion against the short pclk and tck trees). Their
# hold is cut here at the D pins of the receiving clock's registers only,
# so the chains' own crossings, which pass lockup latches into scan inputs,
# keep their hold checks, and setup across the clocks stays timed.
if {$rcc_sdc_mode eq "shift"} {
  proc rcc_functional_data_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -data_pins] {
      if {[get_property $pin lib_pin_name] eq "D"} {
        lappend pins $pin
      }
    }
    return $pins
  }
  # Hold of the functional paths from the APB and TAP clocks into the core clock's flops' D pins, which shift never loads.
  set_false_path -hold -from [get_clocks {pclk tck}] -to [rcc_functional_data_pins clk]
  # Hold of the functional paths from the core clock into the APB and TAP clocks' flops' D pins, which shift never loads.
  set_false_path -hold -from [get_clocks clk] -to [concat [rcc_functional_data_pins pclk] [rcc_functional_data_pins tck]]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the macros by 10%, since the kit gives them a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
