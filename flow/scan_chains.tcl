# Scan chain stitching by location

# Follow a clock pin back through gates and buffers to its port
proc clock_port {clock_pin} {
  set net [$clock_pin getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Remove the tie that held a scan output low, with any buffer behind it
proc remove_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      set loads [llength [$input getBTerms]]
      foreach load [$input getITerms] {
        if {[$load isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        remove_driver $input
        odb::dbNet_destroy $input
      }
    }
  }
}

proc center_x {inst} {
  set box [$inst getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

proc center_y {inst} {
  set box [$inst getBBox]
  expr {([$box yMin] + [$box yMax]) / 2}
}

# Flip-flops behind one clock gate keep together on a chain: they sort by
# their gate group's centre, and by their own place within it. On the tree,
# gated branches can differ by much more than a branch's own skew, so a
# chain that hops between groups at every flip-flop asks hold repair for
# delay at each hop (run R05 stalled there at -2.236 ns).
set gate_group_limit 200

proc key_x {inst} {
  global sort_keys
  lindex [dict get $sort_keys [$inst getName]] 0
}

proc key_y {inst} {
  global sort_keys
  lindex [dict get $sort_keys [$inst getName]] 1
}

proc by_x {a b} {
  set order [expr {[key_x $a] - [key_x $b]}]
  if {$order == 0} {
    set order [expr {[center_x $a] - [center_x $b]}]
  }
  return $order
}

proc by_y {a b} {
  expr {[key_y $a] - [key_y $b]}
}

# Whether a flip-flop's reset pin is driven by logic rather than a tie cell
proc has_reset {inst} {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return 0
  }
  set net [$pin getNet]
  if {[llength [$net getBTerms]]} {
    return 1
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  expr {![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}
}

# End a chain on a flip-flop with a reset, so that its scan output is known
# once the reset has acted (the four-state reset check saw scan_out[7]
# unknown after reset on run R11, whose pclk chain ended on a configuration
# register without one). The nearest such flip-flop from the end moves
# there, unless it is a synchronizer stage, which keeps its place.
proc end_on_reset_flop {links} {
  global followers
  if {[has_reset [lindex $links end]]} {
    return $links
  }
  set second_stages [lmap follower [dict values $followers] {$follower getName}]
  for {set index [expr {[llength $links] - 2}]} {$index >= 0} {incr index -1} {
    set inst [lindex $links $index]
    if {[dict exists $followers [$inst getName]] || [$inst getName] in $second_stages} {
      continue
    }
    if {[has_reset $inst]} {
      puts "scan: [$inst getName] moved to the end of its chain, which has a reset"
      return [concat [lreplace $links $index $index] [list $inst]]
    }
  }
  error "scan: no flip-flop with a reset to end a chain on"
}

# Start a chain inside the central band. The chain's first flip-flop is a
# port register of its scan input, and in the channels beside the macro
# rows the tree arrives late: run R19's chain 2 began at RE bank 3's
# wrapper, 0.504 ns from the mean arrival against sign-off's 0.5 ns. Such a
# chain starts instead at the westernmost flip-flop inside the band on the
# ungated tree, unless it is a synchronizer stage, which keeps its place. Behind a
# clock gate the arrival depends on how far the gate's registers spread.
proc ungated {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

proc in_band {inst band_y0 band_y1} {
  global fence_boxes
  set x [center_x $inst]
  set y [center_y $inst]
  foreach box $fence_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  expr {$y >= $band_y0 && $y <= $band_y1}
}

proc start_in_band {links band_y0 band_y1} {
  global followers
  if {[in_band [lindex $links 0] $band_y0 $band_y1]} {
    return $links
  }
  set second_stages [lmap follower [dict values $followers] {$follower getName}]
  for {set index 1} {$index < [llength $links] - 1} {incr index} {
    set inst [lindex $links $index]
    if {[dict exists $followers [$inst getName]] || [$inst getName] in $second_stages} {
      continue
    }
    if {[in_band $inst $band_y0 $band_y1] && [ungated $inst]} {
      puts "scan: [$inst getName] moved to the front of its chain, inside the band"
      return [concat [list $inst] [lreplace $links $index $index]]
    }
  }
  return $links
}

set block [ord::get_db_block]

# The central band lies between the macro rows below the core's middle and
# those above it. The user table inside the band is left out, and so is the
# fenced strip under it.
set core [$block getCoreArea]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set band_y0 [$core yMin]
set band_y1 [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getName] eq $user_table} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] < $middle_y} {
    set band_y0 [expr {max($band_y0, [$box yMax])}]
  } elseif {[$box yMin] > $middle_y} {
    set band_y1 [expr {min($band_y1, [$box yMin])}]
  }
}

set fence_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fence_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Group the scan flip-flops by clock
set groups {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $scan_clocks $port]} {
    error "scan: [$inst getName] is clocked from '$port', which has no chain"
  }
  dict lappend groups $port $inst
}

# Keep each synchronizer's second stage right behind its first, so that the
# first stage feeds no other flip-flop and never ends a chain.
set followers {}
dict for {port insts} $groups {
  set kept {}
  foreach inst $insts {
    set first ""
    foreach pattern $sync_first_stages {
      if {[string match $pattern [$inst getName]]} {
        set first $inst
      }
    }
    if {$first eq ""} {
      lappend kept $inst
      continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
      error "scan: synchronizer stage [$inst getName] does not feed exactly one flip-flop"
    }
    dict set followers [$inst getName] [[lindex $loads 0] getInst]
    lappend kept $inst
  }
  set second_stages {}
  foreach follower [dict values $followers] {
    lappend second_stages [$follower getName]
  }
  set ordered {}
  foreach inst $kept {
    if {[$inst getName] ni $second_stages} {
      lappend ordered $inst
    }
  }
  dict set groups $port $ordered
}

# Sort keys: a gated group's centre, or the flip-flop's own centre when it
# hangs on a net of more than gate_group_limit flip-flops
set members_by_net {}
dict for {port insts} $groups {
  foreach inst $insts {
    dict lappend members_by_net [[$inst findITerm CLK] getNet] $inst
  }
}
set sort_keys {}
set gated 0
dict for {net insts} $members_by_net {
  set small [expr {[llength $insts] <= $gate_group_limit}]
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    set sum_x [expr {$sum_x + [center_x $inst]}]
    set sum_y [expr {$sum_y + [center_y $inst]}]
  }
  set mean_x [expr {round($sum_x / [llength $insts])}]
  set mean_y [expr {round($sum_y / [llength $insts])}]
  foreach inst $insts {
    if {$small} {
      dict set sort_keys [$inst getName] [list $mean_x $mean_y]
    } else {
      dict set sort_keys [$inst getName] [list [center_x $inst] [center_y $inst]]
    }
  }
  if {$small} {
    incr gated
  }
}
puts "scan: $gated clock nets of at most $gate_group_limit flip-flops kept together"

# Cut each clock's flip-flops into bands from south to north, one chain a
# band, and run every chain from west to east
set chain 0
set chains {}
dict for {port count} $scan_clocks {
  set insts [lsort -command by_y [dict get $groups $port]]
  set size [expr {int(ceil(double([llength $insts]) / $count))}]
  for {set band 0} {$band < $count} {incr band} {
    set members [lsort -command by_x [lrange $insts [expr {$band * $size}] [expr {($band + 1) * $size - 1}]]]
    set links {}
    foreach inst $members {
      lappend links $inst
      if {[dict exists $followers [$inst getName]]} {
        lappend links [dict get $followers [$inst getName]]
      }
    }
    lappend chains [end_on_reset_flop [start_in_band $links $band_y0 $band_y1]]
    incr chain
  }
}

# Stitch scan_in, Q to SCD, and the last Q to scan_out through a buffer
set buffer_master [[ord::get_db] findMaster [lindex $scan_out_buffer 0]]
set index 0
foreach links $chains {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $links {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  remove_driver $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm [lindex $scan_out_buffer 1]] connect $previous
  [$buffer findITerm [lindex $scan_out_buffer 2]] connect $out_net
  puts "scan: chain $index has [llength $links] flip-flops"
  incr index
}
