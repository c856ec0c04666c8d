# Scan enable tree

# Split the scan enable into a buffer tree by instance name, so that each
# buffer drives flops of one module. Left as one net of several thousand
# loads, it made every timing-driven repair in global placement rebuild that
# net's Steiner tree after each buffer, and the top's placement stalled.
set block [ord::get_db_block]
set enable_net [[$block findBTerm scan_en] getNet]
set fanout $::env(RCC_SCAN_ENABLE_FANOUT)
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

# Collect the cells' enable pins in name order, leaving hardened blocks on the port
set loads {}
foreach iterm [$enable_net getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    lappend loads [list [$inst getName] $iterm]
  }
}
set loads [lmap item [lsort -index 0 $loads] {lindex $item 1}]
set cell_count [llength $loads]

# Add one level of buffers at a time until the root net is small
set level 0
set buffers 0
while {[llength $loads] > $fanout} {
  set inputs {}
  for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
    # name the net apart from its buffer, since a netlist can't hold both under one name
    set name "scan_en_tree${level}_[expr {$first / $fanout}]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $net
    foreach iterm [lrange $loads $first [expr {$first + $fanout - 1}]] {
      $iterm disconnect
      $iterm connect $net
    }
    lappend inputs [$buffer findITerm A]
    incr buffers
  }
  set loads $inputs
  incr level
}

# Hang the top level on the port
foreach iterm $loads {
  $iterm connect $enable_net
}
puts "Scan enable: $cell_count cells behind $buffers buffers in $level levels,\
  [llength [$enable_net getITerms]] loads left on [$enable_net getName]"
