# Top global placement setup

# Keep the scan enable tree through global placement. The timing-driven pass
# first removes every buffer, and with the tree gone its repair rebuilt the
# enable net of 17,000 loads after each buffer that it added, and stalled.
set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
  if {[string match scan_en_tree* [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
    incr kept
  }
}
[[$block findBTerm scan_en] getNet] setDoNotTouch 1
puts "Scan enable tree held through global placement: $kept buffers"
