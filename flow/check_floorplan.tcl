# Floorplan and scan targets of the placed block
source flow/config.tcl
source flow/common.tcl

set odb $build_dir/place/place.odb
if {[info exists ::env(CHECK_ODB)]} {
  set odb $::env(CHECK_ODB)
}
read_db $odb
set block [ord::get_db_block]
set failures 0
set skipped 0

proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "check: PASS $name: $detail"
  } else {
    puts "check: FAIL $name: $detail"
    incr failures
  }
}

# outline and utilization. The outline is frozen at 56% of the area measured
# after repair, so a placed database lies below 56% and a routed one near it;
# either fails above 57%.
set core [$block getCoreArea]
lassign $core_outline outline_width outline_height
set width [microns [$core dx]]
set height [microns [$core dy]]
verdict outline [expr {abs($width - $outline_width) < 0.001 && abs($height - $outline_height) < 0.001}] \
  [format "core %.2f x %.2f um, frozen outline %.2f x %.2f um" $width $height $outline_width $outline_height]
verdict aspect_ratio [expr {abs($width / $height - $aspect_ratio) <= 0.01 * $aspect_ratio}] \
  [format "width over height %.3f against %.2f +-1%%" [expr {$width / $height}] $aspect_ratio]
set figures [block_utilization]
set percent [dict get $figures percent]
set target [expr {100.0 * $utilization}]
verdict utilization [expr {$percent <= $target + 1.0}] \
  [format "%.2f%%, at most %.0f%% + 1" $percent $target]

# macro orientation, rows and band
set core [$block getCoreArea]
set macros {}
foreach pattern $macro_columns {
  foreach bank [find_macros $pattern] {
    regexp {(\d+)\.u_macro$} [$bank getName] -> index
    set expected [lindex $macro_rows [expr {2 * $index + 1}]]
    set row [lindex $macro_rows [expr {2 * $index}]]
    dict set macros [$bank getName] [list $row $expected]
  }
}
foreach table [find_macros $user_table] {
  dict set macros [$table getName] {band MX}
}
verdict macro_count [expr {[dict size $macros] == 13}] "[dict size $macros] macros found by pattern, 13 expected"
set band_y0 [$core yMin]
set band_y1 [$core yMax]
dict for {name placement} $macros {
  lassign $placement row expected
  set inst [$block findInst $name]
  set box [$inst getBBox]
  verdict orientation [expr {[$inst getOrient] eq $expected}] "$name in row $row is [$inst getOrient], $expected expected"
  verdict fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is [$inst getPlacementStatus]"
  switch $row {
    N1 { verdict north_edge [expr {[$box yMax] == [$core yMax]}] "$name top at [microns [$box yMax]]" }
    S1 { verdict south_edge [expr {[$box yMin] == [$core yMin]}] "$name bottom at [microns [$box yMin]]" }
    N2 { set band_y1 [expr {min($band_y1, [$box yMin])}] }
    S2 { set band_y0 [expr {max($band_y0, [$box yMax])}] }
  }
}
set band [microns [expr {$band_y1 - $band_y0}]]
verdict band_height [expr {$band >= $min_band_height}] [format "central band %.1f um, at least %.0f" $band $min_band_height]

# Look for standard cells within a macro's halo
set halo [dbu $macro_halo]
set keepouts {}
dict for {name placement} $macros {
  set box [[$block findInst $name] getBBox]
  lappend keepouts [list $name [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      if {$intruders < 5} {
        puts "check: [$inst getName] lies in the halo of $name"
      }
      incr intruders
    }
  }
}
verdict halo [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro"
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
set gaps [expr {[llength $macro_columns] - 1}]
verdict channel_mouths [expr {$soft >= 2 * $gaps}] "$soft soft blockages, [expr {2 * $gaps}] expected in the column gaps"

# pin sides, within the central band
set die [$block getDieArea]
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set edge ""
  foreach {side patterns} [list west $west_pins east $east_pins] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set edge $side
      }
    }
  }
  if {$edge eq ""} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {$edge eq "west" ? [$box xMin] == [$die xMin] : [$box xMax] == [$die xMax]}]
  set y [expr {[$box yMin] >= $band_y0 && [$box yMax] <= $band_y1}]
  if {!($x && $y)} {
    if {$misplaced < 5} {
      puts "check: pin $name is not on the $edge edge within the band"
    }
    incr misplaced
  }
}
verdict pin_sides [expr {$misplaced == 0}] "$misplaced pins off their edge or outside the band"

# Follow a chain from a net through buffers to the next SCD pin or to a
# scan_out port
proc next_scan_link {net depth} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
      return [list flop [$iterm getInst]]
    }
  }
  if {$depth == 0} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isInputSignal] && ([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])} {
      set found [next_scan_link [[$inst findITerm X] getNet] [expr {$depth - 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return {}
}

set stitched 0
set chains 0
for {set index 0} {$index < 8} {incr index} {
  set start [$block findBTerm "scan_in\[$index\]"]
  if {$start eq "NULL"} {
    continue
  }
  set net [$start getNet]
  set length 0
  set last ""
  set end ""
  while {$end eq "" && $length < 100000} {
    set next [next_scan_link $net 12]
    if {$next eq ""} {
      break
    }
    lassign $next kind object
    if {$kind eq "port"} {
      set end $object
    } else {
      incr length
      set last $object
      set net [[$object findITerm Q] getNet]
    }
  }
  if {$length > 0} {
    incr stitched
  }
  if {$end eq "scan_out\[$index\]"} {
    incr chains
    set last_name [$last getName]
    set bad_end 0
    foreach pattern $sync_first_stages {
      if {[string match $pattern $last_name]} {
        set bad_end 1
      }
    }
    verdict chain_end [expr {!$bad_end}] "chain $index ends on $last_name"
    puts "check: chain $index has $length flip-flops"
  }
}
set expected 0
dict for {port count} $scan_clocks {
  incr expected $count
}
if {$stitched == 0} {
  puts "check: SKIP scan_chains: not stitched yet"
  incr skipped
} else {
  verdict scan_chains [expr {$chains == $expected}] "$chains chains run from scan_in to scan_out, $expected expected"
}

# Keep signals to Metal5 and every shape off TopMetal2
verdict signal_layers [expr {[lindex [split $signal_layers -] end] eq $top_signal_layer}] \
  "signals route on $signal_layers, clocks on $clock_layers"
verdict clock_layers [expr {[lindex [split $clock_layers -] end] eq $top_signal_layer}] "clocks route on $clock_layers"
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set forbidden [$tech findLayer $forbidden_layer]
set high_signals 0
set forbidden_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        if {[$box getTechLayer] eq $forbidden} {
          incr forbidden_shapes
        }
      }
    }
    continue
  }
  if {[$net getWire] ne "NULL"} {
    set routed 1
  }
}

# Read the signal wires' layers from the DEF that the final stage writes
# beside its database, since the database's wires give no shape list here
if {[info exists routed]} {
  set def_file [file rootname $odb].def
  if {![file exists $def_file]} {
    verdict signal_wires 0 "the layout is routed but $def_file, which holds its wires, is missing"
  } else {
    set high_layers {}
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        lappend high_layers [$layer getName]
      }
    }
    set handle [open $def_file]
    set in_nets 0
    while {[gets $handle line] >= 0} {
      if {[regexp {^NETS\s} $line]} {
        set in_nets 1
      } elseif {[regexp {^END NETS} $line]} {
        break
      } elseif {$in_nets && [regexp {(ROUTED|NEW)\s+(\S+)} $line -> kind layer] && $layer in $high_layers} {
        incr high_signals
      }
    }
    close $handle
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq $forbidden} {
        incr forbidden_shapes
      } elseif {[$bterm getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > $top_level} {
        incr high_signals
      }
    }
  }
}
# Diodes on the input ports, from global route on
set undiodes 0
set guarded 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set gates 0
  set diodes 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      incr diodes
    } elseif {[$iterm isInputSignal]} {
      incr gates
    }
  }
  if {$gates == 0} {
    continue
  }
  if {$diodes > 0} {
    incr guarded
  } else {
    if {$undiodes < 5 && [info exists routed]} {
      puts "check: input port [$bterm getName] has no diode on its net"
    }
    incr undiodes
  }
}
if {[info exists routed]} {
  verdict input_diodes [expr {$undiodes == 0}] "$guarded input ports with a diode, $undiodes without"
} else {
  puts "check: SKIP input_diodes: not routed, the diodes come at global route"
  incr skipped
}

if {![info exists def_file] || [file exists $def_file]} {
  verdict signal_wires [expr {$high_signals == 0}] "$high_signals signal shapes above $top_signal_layer"
}
verdict top_metal2 [expr {$forbidden_shapes == 0}] "$forbidden_shapes shapes on $forbidden_layer"

puts "check: $failures failed, $skipped skipped"
if {$failures > 0} {
  exit 1
}
