# Scan chain with one flop bypassed

# Take the lockup latch of chain 2 from the flop ahead of the chain's last
# flop, so that the chain is one flop short and changes its inversion.
set lockup [$block findInst scan_lockup2]
set data_pin [$lockup findITerm D]
set last [[[$data_pin getNet] getFirstOutput] getInst]
while {![string match SDFH* [[$last getMaster] getName]]} {
  set last [[[[$last findITerm A] getNet] getFirstOutput] getInst]
}
$data_pin disconnect
$data_pin connect [[$last findITerm SI] getNet]
puts "Bypassed [$last getName] ahead of scan_lockup2"
