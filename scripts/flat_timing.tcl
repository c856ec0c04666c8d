# Flat timing of one mode at one corner

set mode $::env(RCC_MODE)
set corner $::env(RCC_CORNER)
set top_run $::env(RCC_TOP_RUN)
set slice_run $::env(RCC_SLICE_RUN)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

proc progress {text} {
  puts "[clock format [clock seconds] -format %T] $text"
}
progress "Flat timing of rcc, mode $mode, corner $corner"

# Check every input first, so that a missing one stops the run plainly.
# Sign-off names each corner's extraction after the kit's corner.
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
set inputs [list $top_run/layout/final.v $slice_run/layout/final.v \
  $top_run/parasitics/$kit_corner.spef $slice_run/parasitics/$kit_corner.spef $::env(RCC_SDC)]
foreach input $inputs {
  if {![file readable $input]} {
    puts "FAIL  missing input $input"
    exit 1
  }
}

# Read the kit's cells at the corner and the macros' typical views
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
# The releases the flow reads; the kit also ships a later SIMPLE release at FF.
set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach vt {RVT LVT SLVT} {
  foreach {group release} $releases {
    set lib [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_${release}.lib*]
    if {[llength $lib] != 1} {
      puts "FAIL  found [llength $lib] Liberty files for $group $vt $kit_corner release $release"
      exit 1
    }
    read_liberty $lib
  }
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# Read both final netlists and link the top
progress "Reading the netlists"
read_verilog $slice_run/layout/final.v
read_verilog $top_run/layout/final.v
link_design rcc

# Read the parasitics, the slice's once for each instance
progress "Reading the parasitics"
read_spef $top_run/parasitics/$kit_corner.spef
foreach slice $slices {
  read_spef -path $slice $slice_run/parasitics/$kit_corner.spef
}
report_parasitic_annotation

# Read the mode's constraints with the clock tree built
progress "Reading $::env(RCC_SDC)"
set ::clock_tree_built 1
read_sdc $::env(RCC_SDC)

# Report the worst paths and the figures
progress "Timing"
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1

# Judge setup and hold, in ns (the kit's Liberty counts in ps)
progress "Judging"
set setup_wns [expr {[worst_slack -max] / 1000.0}]
set setup_tns [expr {[total_negative_slack -max] / 1000.0}]
set hold_wns [expr {[worst_slack -min] / 1000.0}]
set hold_tns [expr {[total_negative_slack -min] / 1000.0}]
puts [format "RESULT %-5s %-7s setup WNS %8.3f TNS %10.3f   hold WNS %8.3f TNS %10.3f" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
if {$setup_wns < 0 || $hold_wns < 0} {
  puts "FAIL  flat timing of $mode at $corner has negative slack"
  exit 1
}
puts "PASS  flat timing of $mode at $corner"
