# One-pass hold padding of the top, used after the tree and after global routing

# Pad every input that fails hold within the margin with delay cells in one
# pass, each chain sized from the input's own slack under the parasitics
# already estimated. New cells are named PREFIX_N. The
# stock hold repair placed about ten cells a minute on the top, each after a
# timing update, against 15,586 failing endpoints on run H's tree. A chain is
# cut short where it would break setup at the slow corner, and the stock
# repair then takes what is left.
proc rcc_hold_pad {prefix} {
  set margin $::env(HOLD_SLACK_MARGIN)

  # Take each delay cell at its fast-corner delay (ps) into a light load, and
  # aim 5 ps beyond the margin for the spread of load and input slew
  set pad_cells {HB4xp67_ASAP7_75t_R 38 HB3xp67_ASAP7_75t_R 29 HB2xp67_ASAP7_75t_R 21 HB1xp67_ASAP7_75t_R 14}
  set last_delay [lindex $pad_cells end]
  set failing [find_timing_paths -path_delay min -corner fast -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $margin]
  set hold_slacks {}
  foreach path_end $failing {
    lappend hold_slacks [[$path_end path] pin] [expr {[$path_end slack] * 1e12}]
  }

  # Read setup slack only once the paths are read, since a setup query frees them
  set pads {}
  set short 0
  foreach {pin slack} $hold_slacks {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set need [expr {$margin + 5 - $slack}]
    set setup [get_property $pin slack_max]
    set room [expr {[string is double -strict $setup] ? ($setup - $margin) / 3.0 : 1e9}]

    # Fill the need with the longest cells first, within a third of the setup
    # room. A delay cell is 2.6 to 2.8 times as slow at the slow corner (HB4
    # 107 ps, HB1 36 ps on run N's global routes), and with half the room
    # 567 of run N's 3,218 setup misses had a pad chain at the pin.
    set chain {}
    set total 0
    foreach {master delay} $pad_cells {
      while {$total < $need && $total + $delay <= $room && ($need - $total >= $delay || $delay == $last_delay)} {
        lappend chain $master
        incr total $delay
      }
    }
    if {$total < $need} {
      incr short
    }
    if {[llength $chain] > 0} {
      lappend pads [list $iterm $chain]
    }
  }

  # Insert each chain in front of its input, placed on the input's cell
  set block [ord::get_db_block]
  set count 0
  foreach pad $pads {
    lassign $pad iterm chain
    lassign [[$iterm getInst] getLocation] x y
    foreach master $chain {
      set name ${prefix}_[incr count]
      set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      set net [odb::dbNet_create $block ${name}_net]
      set upstream [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      [$cell findITerm A] connect $upstream
      [$cell findITerm Y] connect $net
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
    }
  }
  global_connect
  puts "Hold padding: [expr {[llength $hold_slacks] / 2}] endpoints under $margin ps, $count delay cells on [llength $pads] inputs,\
    $short cut short by setup"
}
