# Slice repair after global routing

# Repair slew, capacitance, setup and hold on the global routes. The delay
# cells are freed again, since the stage reads the dont-use list anew.
estimate_parasitics -global_routing

# Split the loads of wide nets in two halves, each behind a buffer of its own.
# Sign-off's extraction of run rcc_slice-flow-12 read up to 1.49 times the
# global route's slew on nets of more than 60 loads and up to 1.30 times on
# nets of 41 to 60, and 339 ps on the extension's window select, which the
# global routes put at 238 ps, under the repair's bound below. Run
# rcc_slice-flow-13 split the nets of more than 40 loads above 200 ps, and
# its extraction still read 324 ps on a net of 26 loads that the global
# routes put at 240 ps (1.35 times). A net of more than 40 loads above 200 ps
# is split, and one of more than 20 loads above 225 ps, where a fanout bound
# for every net had cost 0.2 ns of setup. A net of more than 40 loads whose
# loads span more than 100 um (width and height of their box) is split
# whatever its slew, because the global routes can put such a net well under
# the bound while its extracted wires break the slew limit and setup
# (runs/rcc_slice-flow-16.rst).
# The legalizer places each new buffer, and a first detailed placement sets
# it up; the placement is legal, so no cell moves.
global_route -start_incremental
detailed_placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set split_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= 20} {
    continue
  }
  set worst 0
  set xs {}
  set ys {}
  foreach iterm $loads {
    set slew [get_property [get_pins [$iterm getName]] slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set wide [expr {[llength $loads] > 40 && $span > 100.0}]
  if {!$wide && $worst <= ([llength $loads] > 40 ? 200 : 225)} {
    continue
  }

  # order the loads along the longer side of their box
  set placed {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend placed [list $iterm $x $y]
  }
  set xs [lsort -integer -index 1 $placed]
  set ys [lsort -integer -index 2 $placed]
  set width [expr {[lindex $xs end 1] - [lindex $xs 0 1]}]
  set height [expr {[lindex $ys end 2] - [lindex $ys 0 2]}]
  set placed [expr {$width >= $height ? $xs : $ys}]

  # buffer each half from its centre
  set half [expr {[llength $placed] / 2}]
  set name [$net getName]
  incr split_count
  set side 0
  foreach group [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]] {
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lappend pins [get_pins [[lindex $load 0] getName]]
      set sum_x [expr {$sum_x + [lindex $load 1]}]
      set sum_y [expr {$sum_y + [lindex $load 2]}]
    }
    set count [llength $group]
    incr side
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [get_nets $name] -load_pins $pins \
      -buffer_name split_buf${split_count}_$side -net_name split_net${split_count}_$side \
      -location [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]]
  }
  puts [format "Split %s, %d loads at %.0f ps over %.1f um" $name [llength $loads] $worst $span]
}
puts "Split $split_count wide nets"

# Give each scan input that ends a hold path under twice the flow's hold
# margin a delay cell of its own, ahead of the repairs below, which then time
# the slice with these cells in place. A scan input fed straight from the
# chain's previous flop has no logic of its own, so the repair leaves it at the
# margin, where the clock skew between the two flops alone sets its slack,
# and the extracted clock wires can take more than the margin from it. The
# routed ECO's threshold swaps can't delay a path that has no cell. Each
# delay cell starts as the smallest and grows until the estimate keeps the
# margin.
set scan_hold_margin [expr {2 * $::env(HOLD_SLACK_MARGIN)}]
set delay_masters {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set scan_hold_pins {}
foreach path [find_timing_paths -path_delay min -slack_max $scan_hold_margin -group_path_count 100000 \
  -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[get_property $pin lib_pin_name] eq "SI"} {
    lappend scan_hold_pins [get_full_name $pin]
  }
}
set scan_hold_count 0
foreach pin_name $scan_hold_pins {
  set pin [get_pins $pin_name]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  incr scan_hold_count
  set buffer [insert_buffer -buffer_cell [lindex $delay_masters 0] -load_pins $pin \
    -buffer_name scan_hold_buf -net_name scan_hold_net \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
  set buffer_name [get_full_name $buffer]
  foreach master [lrange $delay_masters 1 end] {
    if {[get_property $pin slack_min] >= $scan_hold_margin} {
      break
    }
    replace_cell [get_cells $buffer_name] [lindex [get_lib_cells */$master] 0]
  }
  puts [format "Scan hold: %s behind %s, %.1f ps" $pin_name [get_property [get_cells $buffer_name] ref_name] \
    [get_property $pin slack_min]]
}
puts "Scan hold: $scan_hold_count delay cells on scan inputs under $scan_hold_margin ps"

global_route -end_incremental
estimate_parasitics -global_routing

# Repair slew to 250 ps rather than the tree stage's 300 ps. Run
# rcc_slice-flow-7 repaired to 300 ps here, and sign-off's extraction of the
# routed slice read 56 pins over the 320 ps limit at SS (worst 341 ps, on the
# A2 inputs of one select net in u_update and on the scan enables of
# u_mshr's entries), beyond what threshold swaps of their drivers could take.
set_max_transition 250 [current_design]
repair_design_helper

# Size and swap thresholds on paths that miss setup on the global routes,
# with no new buffers, outside an incremental route so that a move reroutes
# nothing until the legalization below. The flow's stock repair here buffers
# and reroutes each move, and made four moves a minute.
repair_timing -setup -setup_margin $::env(RCC_GRT_SETUP_MARGIN) -sequence sizeup,swap,vt_swap -skip_last_gasp -repair_tns 100 -verbose

unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]
repair_timing_helper -hold

# Legalize the new cells and route the nets that changed
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
