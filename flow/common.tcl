# Shared stage steps

# Read the LEFs and each analysis corner's Liberty
proc read_libraries {} {
  global tech_lef cell_lef macro_lefs analysis_corners corner_libs
  define_corners {*}$analysis_corners
  foreach corner $analysis_corners {
    foreach lib [dict get $corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

# Open the previous stage's database with its corners, wire models and layers
proc open_stage {odb} {
  global platform_dir signal_layers clock_layers
  read_libraries
  puts "flow: reading $odb"
  read_db $odb
  source $platform_dir/setRC.tcl
  corner_wire_models $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Give each corner the wire model that sign-off extracts with: the kit's
# nominal capacitance times 1.12 at the slow corner and 0.88 at the fast
# one, and the technology LEF's cut resistances, which the platform's model
# lowers tenfold. With the platform's model alone, run R08 met -0.49 ns on
# global-route wires and missed by 1.81 ns once extracted.
proc corner_wire_models {rc_file} {
  set cut_ohms {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
  set handle [open $rc_file]
  set lines [split [read $handle] \n]
  close $handle
  foreach {corner scale} {slow 1.12 fast 0.88} {
    foreach line $lines {
      if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer ohms cap]} {
        set_layer_rc -corner $corner -layer $layer -resistance $ohms -capacitance [expr {$cap * $scale}]
      } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind ohms cap]} {
        set_wire_rc -corner $corner $kind -resistance $ohms -capacitance [expr {$cap * $scale}]
      }
    }
    dict for {via ohms} $cut_ohms {
      set_layer_rc -corner $corner -via $via -resistance [expr {$ohms / 1000.0}]
    }
    lassign [clock_wire_rc $rc_file] ohms cap
    set_wire_rc -corner $corner -clock -resistance $ohms -capacitance [expr {$cap * $scale}]
  }
}

# The clock wire model: the mean of the clock layers' resistance and
# capacitance per um in the kit's model. The platform's own clock model
# (2.49 ohm/um) is that of the lower layers, so that in run R11 the tree
# was balanced to 0.63 ns of skew on its estimate and showed 1.67 ns on the
# global route, where clock nets ran partly on Metal4 and Metal5 (0.65
# ohm/um) and partly detoured on Metal2 and Metal3. The clock nets are
# routed on Metal4 and Metal5 only, and the tree is built for them.
proc clock_wire_rc {rc_file} {
  global clock_layers
  set handle [open $rc_file]
  set lines [split [read $handle] \n]
  close $handle
  set names {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend names [$layer getName]
    }
  }
  lassign [split $clock_layers -] bottom top
  set range [lrange $names [lsearch $names $bottom] [lsearch $names $top]]
  set total_ohms 0.0
  set total_cap 0.0
  set count 0
  foreach line $lines {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer ohms cap] && $layer in $range} {
      set total_ohms [expr {$total_ohms + $ohms}]
      set total_cap [expr {$total_cap + $cap}]
      incr count
    }
  }
  if {$count != [llength $range] || $count == 0} {
    error "flow: $rc_file lacks a model for some of the clock layers $clock_layers"
  }
  list [expr {$total_ohms / $count}] [expr {$total_cap / $count}]
}

# Read every constraint file of the functional mode, and fail on a name
# that matches nothing
proc read_constraints {} {
  global sdc_files
  foreach sdc $sdc_files {
    puts "flow: reading $sdc"
    utl::teeStringBegin
    read_sdc $sdc
    set log [utl::teeStringEnd]
    if {[regexp -line {^.*not found.*$} $log unmatched]} {
      error "flow: $sdc names an object that does not exist: $unmatched"
    }
  }

  # Leave the test controls free, so that repair also sees the scan paths and
  # the enable and reset bypass trees that each mode holds constant. They
  # start at the registers' mean clk arrival, like the other ports, because
  # a tester changes them only between shift cycles of 40 ns. From the bare
  # clk edge they would ask for hold delay of a whole insertion delay on
  # every scan enable and reset bypass net.
  set controls [get_ports {scan_mode scan_en}]
  unset_case_analysis $controls
  set_input_delay {*}[at_mean_arrival clk] 0.0 $controls
}

# Instances of a macro master whose names match a pattern
proc find_macros {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  string compare [$a getName] [$b getName]
}

# Microns to database units and back
proc dbu {microns} {
  expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc microns {units} {
  expr {double($units) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

# Standard cells and macros over the core area
proc block_utilization {} {
  set block [ord::get_db_block]
  set cells 0.0
  set macros 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![$master isFiller]} {
      set cells [expr {$cells + $area}]
      incr count
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  return [dict create cells $cells macros $macros core $core_area count $count \
    percent [expr {100.0 * ($cells + $macros) / $core_area}]]
}

# Cells that repair or the tree builder added inside an exclusive region join
# its group, since the detailed placer would otherwise move them out of it
proc adopt_fenced_cells {} {
  set block [ord::get_db_block]
  set fences {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL" || [$region getRegionType] ne "EXCLUSIVE"} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend fences [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach fence $fences {
      lassign $fence group x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr adopted
        break
      }
    }
  }
  puts "flow: $adopted new cells joined their fence's group"
}

# Detailed placement after the fenced groups have taken in new cells
proc legalize {} {
  adopt_fenced_cells
  detailed_placement
}

# Repair slew, load, fanout and long wires with the flow's margins
proc repair_drv {} {
  global max_wire_length drv_margin
  repair_design -max_wire_length $max_wire_length -slew_margin $drv_margin -cap_margin $drv_margin
}
