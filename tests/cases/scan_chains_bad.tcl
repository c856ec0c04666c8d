# Scan chains that break the chain rules

# Step back along a chain from a net, over buffers and scan flops
proc step_back {net steps} {
  while {$steps > 0} {
    set driver [[$net getFirstOutput] getInst]
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm SI] getNet]
      incr steps -1
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  return $net
}

# End chain 0 on its last flop, without the lockup latch
set lockup [$block findInst scan_lockup0]
set tail_net [[$lockup findITerm D] getNet]
set scan_out [$block findBTerm "scan_out\[0\]"]
$scan_out disconnect
odb::dbInst_destroy $lockup
$scan_out connect $tail_net
puts "Removed scan_lockup0"

# Leave 250 flops of chain 1 out, so that it is 11% short
set data_pin [[$block findInst scan_lockup1] findITerm D]
set skip_net [step_back [$data_pin getNet] 250]
$data_pin disconnect
$data_pin connect $skip_net
puts "Chain 1 now skips 250 flops"
