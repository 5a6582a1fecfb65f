# Timing repair and slack by corner

# Rebuffer cells that drive only another rebuffer cell, or are driven by one
proc rebuffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
      lappend chained [$inst getName] [[$driver getInst] getName]
    }
  }
  lsort -unique $chained
}

# Repair setup, then hold with margin at both corners, and return the number
# of cells that hold repair added. Setup repair can string dozens of
# rebuffer cells on one path and then fail on it, so the chains are stripped
# and setup is repaired again without new buffers. Once nets are routed,
# remove_buffers crashes the router, so the chains then stay. Buffering is
# still needed there, because routed wires put long nets behind small
# drivers (a clock gate's enable on 0.15 pF in run R08).
proc repair_setup_and_hold {routed {margin ""}} {
  global hold_margin
  set setup_margin $margin
  if {$setup_margin eq ""} {
    set setup_margin $::setup_margin
  }
  set block [ord::get_db_block]
  if {$routed} {
    # Rebuffering on global routes can stop with RSZ-0074 (a route that
    # reaches fewer pins than its net has). Finish by resizing then.
    if {[catch {repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose} message]} {
      puts "repair: setup repair with buffering stopped ($message), going on without buffering"
      repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -verbose
    }
  } else {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
    # remove_buffers strips every buffer, the clock trees too, when it gets
    # no name, so it runs only with a list
    set chained [rebuffer_chains]
    puts "repair: [llength $chained] chained rebuffer cells"
    if {[llength $chained]} {
      remove_buffers {*}$chained
      repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -verbose
    }
  }

  set cells_before [llength [$block getInsts]]
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0 -verbose
  expr {[llength [$block getInsts]] - $cells_before}
}

# Setup and hold slack at each analysis corner, appended to a report
proc report_corner_slack {label file} {
  global analysis_corners
  set handle [open $file a]
  foreach corner $analysis_corners {
    set scene [get_scenes $corner]
    set line [format "%s at %s: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    puts "report: $line"
    puts $handle $line
  }
  close $handle
}

# Split the clock leaf nets whose far registers see a slow edge, so that
# every register clock pin stays under sign-off's 150 ps at the typical
# corner once the wires are extracted. Those registers move behind a buffer
# placed at their centre. Run after the tree and again on global-route
# wires, which made leaf edges of 0.41 ns out of 0.13 ns in run R08.
proc split_slow_leaves {prefix} {
  set leaf_slew 0.13
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set slow_pins {}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[get_property $pin slew_max] > $leaf_slew} {
      dict lappend slow_pins [[$iterm getNet] getName] $iterm
    }
  }
  set index 0
  dict for {net_name iterms} $slow_pins {
    incr index
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    set x [expr {$x / [llength $iterms]}]
    set y [expr {$y / [llength $iterms]}]

    # Put the buffer on the register nearest the centre, where the next
    # legalization finds it a site. The buffer is made in the database,
    # because insert_buffer crashes during an incremental global route
    # (SIGFPE in Opendp::pointOffMacro, run R10). On routed wires the split
    # comes before the incremental route, since the estimator then stops on
    # the new nets (EST-0104, run R11).
    set nearest ""
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] inst_x inst_y
      set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest [list $inst_x $inst_y]
        set best $distance
      }
    }
    set net [[lindex $iterms 0] getNet]
    set buffer [odb::dbInst_create $block $master ${prefix}_buffer_$index]
    $buffer setLocation {*}$nearest
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block ${prefix}_$index]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $leaf
    }
  }
  puts "repair: split [dict size $slow_pins] clock leaf nets with a slow edge"
  dict size $slow_pins
}

# Split the clock leaf nets whose registers lie far apart. The gated trees
# of hop_tracker's list entries get no sink clusters from the tree builder,
# and their registers spread over the whole list-read region, so that in
# run R17 a leaf of four registers spanned 384 x 189 um. Its wire was
# estimated at 0.12 pF and extracted at 0.23 pF, and the far register saw
# a 173 ps edge at the typical corner against 150 ps. Each such leaf's
# registers are cut into groups along the leaf's longer side, each group
# under a buffer at its centre, so that no leaf wire spans more than about
# leaf_group_span. Groups are taken by count along that side, so where the
# registers lie unevenly a group can still span more than max_span (68
# groups on R28, one of two registers 724 um apart, half perimeter, whose
# far register saw 245.5 ps at the typical corner once extracted); such a
# group is cut again, in the same order, wherever adding the next register
# would take its half perimeter over max_span.
proc sink_span {sinks} {
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc split_wide_leaves {prefix max_span group_span} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set wide {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![[$inst getMaster] isBlock] &&
          ![string match *lgcp* $master_name]} {
        lassign [$inst getLocation] x y
        lappend sinks [list $x $y $iterm]
      }
    }
    if {[llength $sinks] < 2} {
      continue
    }
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[microns [expr {$width + $height}]] > $max_span} {
      lappend wide [list $net $sinks [expr {$width >= $height ? 0 : 1}] [microns [expr {max($width, $height)}]]]
    }
  }

  set index 0
  set added 0
  foreach entry $wide {
    lassign $entry net sinks axis length
    set sinks [lsort -integer -index $axis $sinks]
    set groups [expr {min([llength $sinks], int(ceil($length / $group_span)))}]
    set size [expr {int(ceil(double([llength $sinks]) / $groups))}]
    set groups_of_net {}
    for {set first 0} {$first < [llength $sinks]} {incr first $size} {
      set part {}
      foreach sink [lrange $sinks $first [expr {$first + $size - 1}]] {
        if {[llength $part] && [microns [sink_span [concat $part [list $sink]]]] > $max_span} {
          lappend groups_of_net $part
          set part {}
        }
        lappend part $sink
      }
      lappend groups_of_net $part
    }
    # The kit's fanout limit of 8 binds the split net too
    if {[llength $groups_of_net] > 8} {
      set groups_of_net {}
      for {set first 0} {$first < [llength $sinks]} {incr first $size} {
        lappend groups_of_net [lrange $sinks $first [expr {$first + $size - 1}]]
      }
    }
    foreach group $groups_of_net {
      set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
      incr index
      set buffer [odb::dbInst_create $block $master ${prefix}_buffer_$index]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set leaf [odb::dbNet_create $block ${prefix}_$index]
      $leaf setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $leaf
      foreach sink $group {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $leaf
      }
      incr added
    }
  }
  puts "repair: split [llength $wide] clock leaf nets wider than $max_span um with $added buffers"
  llength $wide
}
