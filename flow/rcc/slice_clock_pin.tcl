# Slice clock pin load before the slice's tree

# A view written before the slice's clock tree gives its clock pin the whole
# flat clock net, about 2.6 pF. The top's tree builder then drove each slice
# through a slow branch and delayed every other branch by over 3 ns to match.
# Once built, the slice's tree presents only its root buffer, so the view's
# clock pin gets that buffer's input capacitance at the view's corner.
set views [lindex $argv 0]
set root_buffer BUFx24_ASAP7_75t_R
set libraries {slow SS typical TT fast FF}

foreach {corner kit_corner} $libraries {
  set view $views/rcc_slice_$corner.lib
  if {![file exists $view]} {
    puts stderr "Missing slice view $view"
    exit 1
  }

  # Read the root buffer's input capacitance
  set channel [open [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${kit_corner}_nldm_*.lib.gz]]
  zlib push gunzip $channel
  set library [read $channel]
  close $channel
  set start [string first "cell ($root_buffer)" $library]
  if {$start < 0 || ![regexp -start $start {pin \(A\)[^\}]*?\scapacitance : ([0-9.]+);} $library -> capacitance]} {
    puts stderr "No input capacitance for $root_buffer at $kit_corner"
    exit 1
  }

  # Replace the clock pin's capacitance
  set channel [open $view]
  set model [read $channel]
  close $channel
  if {![regsub {(pin\("clk"\) \{\s*direction : input;\s*clock : true;\s*capacitance : )[0-9.]+;} \
      $model "\\1$capacitance;" model]} {
    puts stderr "No clock pin capacitance in $view"
    exit 1
  }
  set channel [open $view w]
  puts -nonewline $channel $model
  close $channel
  puts "Slice view $corner: clock pin capacitance $capacitance fF ($root_buffer input)"
}
