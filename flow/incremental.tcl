# Steps shared by the post-route repair stage and the ECO rounds: cell
# snapshots and change counts, wire removal, incremental routing and
# extraction on a routed database

# Record each cell's master, place and connections, fill aside
proc cell_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend nets -
      } else {
        lappend nets [$net getName]
      }
    }
    lassign [$inst getOrigin] x y
    dict set cells [$inst getName] [list [$master getName] $x $y [$inst getOrient] $nets]
  }
  return $cells
}

# Cells added, removed, resized and moved between two snapshots
proc count_changes {before after} {
  set added 0
  set resized 0
  set moved 0
  set touched 0
  dict for {name record} $after {
    if {![dict exists $before $name]} {
      incr added
      incr touched
      continue
    }
    lassign [dict get $before $name] master x y orient
    lassign $record new_master new_x new_y new_orient
    set changed 0
    if {$master ne $new_master} {
      incr resized
      set changed 1
    }
    if {$x != $new_x || $y != $new_y || $orient ne $new_orient} {
      incr moved
      set changed 1
    }
    incr touched $changed
  }
  set removed 0
  foreach name [dict keys $before] {
    if {![dict exists $after $name]} {
      incr removed
    }
  }
  incr touched $removed
  dict create added $added removed $removed resized $resized moved $moved touched $touched
}

# Names of the nets whose pins were added, removed, swapped, resized or moved
proc changed_nets {before after} {
  set nets {}
  dict for {name record} $after {
    lassign $record master x y orient pins
    if {![dict exists $before $name]} {
      foreach net $pins {
        dict set nets $net 1
      }
      continue
    }
    lassign [dict get $before $name] old_master old_x old_y old_orient old_pins
    if {$master ne $old_master || $x != $old_x || $y != $old_y || $orient ne $old_orient} {
      foreach net [concat $pins $old_pins] {
        dict set nets $net 1
      }
    } elseif {$pins ne $old_pins} {
      foreach net $pins old_net $old_pins {
        if {$net ne $old_net} {
          dict set nets $net 1
          dict set nets $old_net 1
        }
      }
    }
  }
  dict for {name record} $before {
    if {![dict exists $after $name]} {
      foreach net [lindex $record 4] {
        dict set nets $net 1
      }
    }
  }
  dict unset nets -
  dict keys $nets
}

# Destroy the wires of signal nets by name, and return how many had one
proc destroy_wires {names} {
  set block [ord::get_db_block]
  set destroyed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}

# Slack figures at each corner, in ns
proc corner_slack {} {
  global analysis_corners
  set figures {}
  foreach corner $analysis_corners {
    set scene [get_scenes $corner]
    dict set figures $corner [list \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  return $figures
}

proc timing_met {figures} {
  dict for {corner slack} $figures {
    lassign $slack setup tns hold
    if {$setup < 0.0 || $hold < 0.0} {
      return 0
    }
  }
  return 1
}

# Setup WNS, setup TNS and hold WNS over both corners
proc worst_figures {figures} {
  set setup 1e9
  set tns 0.0
  set hold 1e9
  dict for {corner slack} $figures {
    lassign $slack corner_setup corner_tns corner_hold
    set setup [expr {min($setup, $corner_setup)}]
    set tns [expr {min($tns, $corner_tns)}]
    set hold [expr {min($hold, $corner_hold)}]
  }
  list $setup $tns $hold
}

# Print a round's slack and changes, and append them to the ECO report
proc report_round {label figures changes budget} {
  global round_report
  set handle [open $round_report a]
  dict for {corner slack} $figures {
    lassign $slack setup tns hold
    set line [format "%s at %s: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns" $label $corner $setup $tns $hold]
    puts "eco: $line"
    puts $handle $line
  }
  set line [format "%s: %d added, %d removed, %d resized, %d moved, %d of %d instances touched" $label \
    [dict get $changes added] [dict get $changes removed] [dict get $changes resized] \
    [dict get $changes moved] [dict get $changes touched] $budget]
  puts "eco: $line"
  puts $handle $line
  close $handle
}

# Count router violations in a DRC report
proc router_violations {file} {
  set violations 0
  catch {set violations [exec grep -c "violation type" $file]}
  return $violations
}

# Detailed route the nets without wires. A pin without an access point
# (DRT-1231) or a wire that the router misreads (DRT-1010) can stop it on a
# net that the round did not touch. That net then loses its wires too and
# the route runs again.
proc route_round {drc_file} {
  global out_dir
  for {set attempt 1} {$attempt <= 8} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $drc_file -output_maze $out_dir/maze.log -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set nets {}
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
      set iterm [[ord::get_db_block] findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getNet] getName]
      }
    }
    foreach {match net} [regexp -all -inline {Unsupported non-orthogonal wire [^\n]* on net (\S+)} $log] {
      lappend nets $net
    }
    set nets [lsort -unique $nets]
    if {[llength $nets] == 0} {
      error "detailed route failed: $message"
    }
    puts "incremental: the router stopped on [llength $nets] nets ($message), rerouting [destroy_wires $nets] of them: [join $nets { }]"
  }
  error "detailed route still fails after [expr {$attempt - 1}] attempts"
}

# Extract as the final stage does, in a session of its own on a copy of the
# database. Extraction rewrites the wires that it reads and drops the
# router's patches, and a detailed route in the same session then started
# from over a million violations and stopped on misread wires (DRT-1010) on
# run R17's routed database.
proc extract_corners {dir name} {
  global threads
  set copy $dir/${name}_extract.odb
  write_db $copy
  set output [exec env EXTRACT_DB=$copy EXTRACT_DIR=$dir EXTRACT_NAME=$name \
    openroad -no_init -no_splash -exit -threads $threads flow/extract.tcl 2>@1]
  puts [join [lsearch -all -inline -regexp [split $output \n] {^(extract:|\[ERROR|\[WARNING RCX)}] \n]
  file delete $copy
  foreach corner {slow fast} {
    read_spef -corner $corner $dir/${name}_$corner.spef
    dict set ::corner_spefs $corner $dir/${name}_$corner.spef
  }
}

# Electrical misses (slew, capacitance, fanout) at every analysis corner
proc electrical_misses {} {
  sta::find_timing
  set misses {}
  foreach kind {max_slew max_capacitance max_fanout} {
    utl::teeStringBegin
    report_check_types -$kind -violators
    set log [utl::teeStringEnd]
    set count [regexp -all {\(VIOLATED\)} $log]
    dict set misses $kind $count
  }
  return $misses
}

# Incremental global route of the nets that lost their wires. The base
# route's guides count as usage, and with the stage's reserve for pin
# access on top, rerouting a repair's nets through the list-read region
# overflowed on run R17 (GRT-0116). The reserve is lowered here, since the
# guides already hold the pin access of every other net. Congestion is not
# allowed, because the detailed router refuses congested guides (DRT-0352).
set incremental_adjustment {Metal2 0.1 Metal3 0.05 Metal4 0.0 Metal5 0.0}

# Rings of gcells around an overflowed gcell whose signal nets are ripped
# up and routed again when the incremental global route of a repair's nets
# overflows. Run R29's post-route pass 1 overflowed by 22 in the list-read
# region above the user table, where the detailed route had left several
# gcells no free track (capacity 0): the repair's new nets could not pass.
# A global route of that pass's database routed clean once the wires of the
# 498 signal nets whose guides come within two gcells of the overflow were
# removed too (clock nets kept).
set ripup_rings {2 4 8}

proc reroute_globally {report_file} {
  global incremental_adjustment ripup_rings
  foreach {layer adjustment} $incremental_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  file delete $report_file
  if {![catch {global_route -end_incremental -congestion_report_file $report_file} message]} {
    return "incremental global route clean"
  }
  if {![string match *GRT-0116* $message]} {
    error "incremental global route failed: $message"
  }
  # The incremental route writes no congestion report when it overflows
  # (R29, R30). A global route of the nets without wires writes one, and
  # counts only the wires that are there, so it is tried first.
  set notes [list "incremental global route overflowed"]
  set base [file rootname $report_file]
  if {![catch {global_route -congestion_report_file $report_file} message]} {
    lappend notes "global route of the unrouted nets clean"
    lappend notes [clear_stale_congestion]
    return [join $notes {; }]
  }
  if {![string match *GRT-0116* $message]} {
    error "global route of the unrouted nets failed: $message"
  }
  foreach rings $ripup_rings {
    set boxes [congestion_boxes $report_file]
    lassign [rip_up_around $boxes $rings] ripped clock_nets
    set note "overflow in [llength $boxes] gcells; $ripped signal nets within $rings gcells ripped up ($clock_nets clock nets kept)"
    puts "incremental: $note"
    lappend notes $note
    set report_file ${base}_ripup$rings.rpt
    file delete $report_file
    if {![catch {global_route -congestion_report_file $report_file} message]} {
      lappend notes "global route clean"
      lappend notes [clear_stale_congestion]
      return [join $notes {; }]
    }
    if {![string match *GRT-0116* $message]} {
      error "global route after rip-up failed: $message"
    }
  }
  error "global route still overflows after rip-up: [join $notes {; }]"
}

# The overflowing incremental route saves the guides of every net marked
# congested, and a global route afterwards rewrites only the guides of the
# nets that it routes, so the detailed router then refuses the rest
# (DRT-0352 on run R30's first rip-up). Once a route is clean, the marks are
# stale: rewrite those guides unmarked, with their boxes and layers as they
# are. Returns a note of how many nets' guides were rewritten.
proc clear_stale_congestion {} {
  set rewritten 0
  foreach net [[ord::get_db_block] getNets] {
    set saved {}
    set congested 0
    foreach guide [$net getGuides] {
      if {[$guide isCongested]} {
        set congested 1
      }
      set box [$guide getBox]
      lappend saved [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
        [$box xMax] [$box yMax] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    if {!$congested} {
      continue
    }
    $net clearGuides
    foreach record $saved {
      lassign $record layer via_layer x0 y0 x1 y1 connected jumper
      set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0]
      $guide setIsConnectedToTerm $connected
      $guide setIsJumper $jumper
    }
    incr rewritten
  }
  return "congestion marks of an earlier try cleared from the guides of $rewritten nets"
}

# Gcell boxes, in database units, of a global route's congestion report.
# Every entry must give one box; a report without entries is an error, since
# it comes from a route that overflowed.
proc congestion_boxes {report_file} {
  if {![file exists $report_file]} {
    error "congestion report $report_file was not written"
  }
  set handle [open $report_file]
  set text [read $handle]
  close $handle
  set entries [regexp -all {violation type:} $text]
  set boxes {}
  foreach {match x0 y0 x1 y1} [regexp -all -inline \
      {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend boxes [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * 1000)}}]
  }
  if {$entries == 0 || [llength $boxes] != $entries} {
    error "congestion report $report_file: $entries entries, [llength $boxes] boxes read"
  }
  lsort -unique $boxes
}

# Remove the wires of every routed signal net whose global-route guides come
# within a number of gcells of a box, so that the next global route routes
# them again with the nets that overflowed. Clock nets keep their wires, so
# that the tree stays as built. Returns the nets ripped up and the clock
# nets kept.
proc rip_up_around {boxes rings} {
  set windows {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set margin [expr {$rings * max($x1 - $x0, $y1 - $y0)}]
    lappend windows [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
      [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  }
  set ripped 0
  set clock_nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set near 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      foreach window $windows {
        lassign $window x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
          set near 1
          break
        }
      }
      if {$near} {
        break
      }
    }
    if {!$near} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      incr clock_nets
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr ripped
  }
  list $ripped $clock_nets
}

# Repair antennas on rerouted nets, with a detailed route after each pass,
# and return the antenna violations left
proc repair_antennas_routed {drc_file antenna_report} {
  set passes 0
  while {[check_antennas] && $passes < 5} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    route_round $drc_file
    incr passes
  }
  check_antennas -report_file $antenna_report
}

# Lock the cells whose master is unchanged since a snapshot, legalize the
# rest, and unlock again, so that only new and resized cells move
proc legalize_changed {snapshot} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $snapshot $name]} {
      continue
    }
    lassign [dict get $snapshot $name] master
    if {$master eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "incremental: [llength $locked] unchanged cells locked"
  legalize
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Lock the clock tree's cells ahead of repair. Hold repair legalizes its own
# buffers and moved a leaf buffer of the clk tree one row in a trial round on
# run R17, which the ECO's frozen clock tree forbids.
proc lock_clock_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
        break
      }
    }
  }
  puts "incremental: [llength $locked] clock tree cells locked"
  return $locked
}

proc unlock_cells {cells} {
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }
}

# Estimate every net on its global route, then read the extracted corners
# over it. Nets that repair changes are then estimated on their new global
# routes, and the rest keep their extracted parasitics. Without the estimate
# repair fell back to wire load models for changed nets (EST-0027), and on
# run R17 a pass that repaired hold and slew left setup 0.06 ns worse.
#
# Where the global routes miss pins (EST-0026: nets that antenna repair gave
# a diode after the last global route, or that a rip-up left out of the
# router's memory), repair on those estimates stops: RSZ-0074 on R19, and on
# R30's second pass EST-0104 (inconsistent parasitics state), which dropped
# the pass with seven slew misses left. Changed nets are then estimated on
# their placement (Steiner trees) instead; a dry run of that second pass on
# R30's pass-1 database repaired all seven on those estimates. Returns the
# estimate used.
proc estimate_changed_nets {} {
  utl::teeStringBegin
  set failed [catch {estimate_parasitics -global_routing} message]
  set log [utl::teeStringEnd]
  set missing [regexp -all {EST-0026} $log]
  set source global_routing
  if {$failed || $missing > 0} {
    set reason [expr {$failed ? $message : "$missing missing-route warnings (EST-0026)"}]
    puts "incremental: global routes incomplete ($reason); changed nets estimated on placement"
    estimate_parasitics -placement
    set source placement
  }
  dict for {corner file} $::corner_spefs {
    read_spef -corner $corner $file
  }
  return $source
}

# Pins within slew_repair_margin of their slew or capacitance limit or over
# it, as {pin limit value}, worst first. The flow's extraction and
# sign-off's differ by a fraction of a picosecond: on run R26 the
# post-route stage read the user table's A_DIN[19] as met, and sign-off read
# 0.5955 ns against its limit of 0.5952 ns, so the repair below aims 2%
# under each limit. The report lists the worst pins, met or not, with four
# digits; a line of the report that is not understood stops the stage.
set slew_repair_margin 0.02
set slew_report_count 1000

proc limit_misses {kind} {
  global slew_repair_margin slew_report_count
  set title [dict get {max_slew "max slew" max_capacitance "max capacitance"} $kind]
  utl::redirectStringBegin
  report_check_types -$kind -max_count $slew_report_count -digits 4
  set log [utl::redirectStringEnd]
  set misses {}
  set listed 0
  foreach line [split $log \n] {
    set line [string trim $line]
    if {$line eq "" || $line eq $title || [string match "Pin *" $line] || [regexp {^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-?[\d.]+)\s+\((VIOLATED|MET)\)$} $line -> pin limit value]} {
      error "incremental: $title report line not understood: $line"
    }
    incr listed
    if {$value > (1.0 - $slew_repair_margin) * $limit} {
      lappend misses [list $pin $limit $value]
    }
  }
  if {$listed == $slew_report_count && [llength $misses] == $listed} {
    error "incremental: all $listed listed $title pins are within [expr {100 * $slew_repair_margin}]% of their limits; raise slew_report_count"
  }
  puts "incremental: [llength $misses] pins within [expr {100 * $slew_repair_margin}]% of their $title limits or over"
  foreach miss $misses {
    puts [format "incremental:   %s %.4f, limit %.4f" [lindex $miss 0] [lindex $miss 2] [lindex $miss 1]]
  }
  return $misses
}

proc slew_misses {} {
  limit_misses max_slew
}

proc capacitance_misses {} {
  limit_misses max_capacitance
}

# Size up the drivers of the nets that still break a slew limit. A net that
# repair buffers gets a global-route estimate until the next extraction,
# and on run R19 two new fanout buffers of the first pass were extracted at
# 1.63 and 1.13 ns; in the second pass repair_design stopped (RSZ-0074).
# Sizing keeps the net and needs no global route. A driver more than a
# third over the limit goes up two sizes.
proc size_slew_drivers {} {
  global repair_dont_use
  set block [ord::get_db_block]
  set db [ord::get_db]
  set sized {}
  foreach miss [slew_misses] {
    lassign $miss pin limit slew
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    if {[$driver_inst isFixed] || [[$driver_inst getMaster] isBlock] || [dict exists $sized [$driver_inst getName]]
      || ![regexp {^(.*)_(\d+)$} $master -> family size]} {
      continue
    }
    set steps [expr {$slew > 1.33 * $limit ? 2 : 1}]
    set choice ""
    foreach bigger {2 4 8 16} {
      if {$bigger <= $size} {
        continue
      }
      set candidate ${family}_$bigger
      if {[$db findMaster $candidate] eq "NULL"} {
        continue
      }
      set barred 0
      foreach pattern $repair_dont_use {
        if {[string match $pattern $candidate]} {
          set barred 1
        }
      }
      if {$barred} {
        continue
      }
      set choice $candidate
      incr steps -1
      if {$steps == 0} {
        break
      }
    }
    if {$choice eq ""} {
      continue
    }
    $driver_inst swapMaster [$db findMaster $choice]
    dict set sized [$driver_inst getName] $choice
  }
  puts "incremental: [dict size $sized] slew drivers sized up"
  return [dict size $sized]
}

# Put a buffer beside each driver whose net still breaks a slew or load
# limit, for drivers that sizing cannot raise (an a221oi_1 or a hold delay
# cell has no larger size, and an SRAM output has one size) where
# repair_design stopped on a missing global route (RSZ-0074 on R26 and R27).
# R27's second pass left RE bank 2's A_DOUT[27] at 70 fF against the
# macro's 64 fF that way. A macro's buffer goes just outside its halo at
# the pin, so that the macro drives only that short wire. The buffer and
# its net are named, because without names insert_buffer crashed in the
# database's name uniquifier.
proc buffer_slew_nets {prefix} {
  global macro_halo
  set block [ord::get_db_block]
  # Collect the nets first, because a buffered net's loads move to a new net.
  # A slew miss names a load or the driver, a load miss the driver.
  set nets {}
  foreach miss [concat [slew_misses] [capacitance_misses]] {
    set pin [lindex $miss 0]
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$net getSigType] eq "SIGNAL" && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  set buffered {}
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_inst [$driver getInst]
    if {[[$driver_inst getMaster] isBlock]} {
      set pin_box [$driver getBBox]
      set macro_box [$driver_inst getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
        set y [expr {[$macro_box yMin] - [dbu [expr {$macro_halo + 2.0}]]}]
      } else {
        set y [expr {[$macro_box yMax] + [dbu [expr {$macro_halo + 2.0}]]}]
      }
    } elseif {[$driver_inst isFixed]} {
      continue
    } else {
      lassign [$driver_inst getLocation] x y
    }
    set index [llength $buffered]
    if {[catch {insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
          -location [list [microns $x] [microns $y]] \
          -buffer_name ${prefix}_slew_buffer_$index -net_name ${prefix}_slew_net_$index} message]} {
      puts "incremental: no buffer on [$net getName] ($message)"
      continue
    }
    lappend buffered [$net getName]
  }
  puts "incremental: [llength $buffered] slew and load nets buffered at their drivers: [join $buffered { }]"
  return $buffered
}

# The next larger size of a cell that repair may use, or "" where none is
proc larger_master {master_name} {
  global repair_dont_use
  if {![regexp {^(.*)_(\d+)$} $master_name -> family size]} {
    return ""
  }
  foreach bigger {2 4 8 16} {
    if {$bigger <= $size} {
      continue
    }
    set candidate ${family}_$bigger
    if {[[ord::get_db] findMaster $candidate] eq "NULL"} {
      continue
    }
    set barred 0
    foreach pattern $repair_dont_use {
      if {[string match $pattern $candidate]} {
        set barred 1
      }
    }
    if {!$barred} {
      return $candidate
    }
  }
  return ""
}

# Size up the slowest cells on the paths into clock-gate enables that miss
# setup or come within the margin of it. repair_timing leaves clock-gating
# checks out: on R28's first post-route pass it sized a read-data register
# of estimator bank 0 and left the enable of u_subframe_ctrl.u_job_gate at
# -0.056 ns, from u_subframe_ctrl.state[3] through 16 cells and buffers,
# with a nand2_1 at 0.65 ns. On each such path the three stages of largest
# delay (from a cell's input arrival to its output's) whose cell is
# combinational, not in a clock tree and has a larger size go up one size.
proc size_gating_paths {margin} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set sized {}
  set paths 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $margin] {
    set end_iterm [sta::sta_to_db_pin [get_property $path_end endpoint]]
    if {$end_iterm eq "NULL" || $end_iterm eq "" || [[$end_iterm getMTerm] getName] ne "GATE"} {
      continue
    }
    incr paths
    set stages {}
    set previous ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[get_property $pin direction] eq "output" && $previous ne ""} {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && $iterm ne ""} {
          set inst [$iterm getInst]
          set net [$iterm getNet]
          if {![[$inst getMaster] isBlock] && ![$inst isFixed] && [$inst findITerm CLK] eq "NULL"
              && $net ne "NULL" && [$net getSigType] ne "CLOCK"
              && [larger_master [[$inst getMaster] getName]] ne ""} {
            lappend stages [list [expr {$arrival - $previous}] $inst]
          }
        }
      }
      set previous $arrival
    }
    foreach stage [lrange [lsort -real -decreasing -index 0 $stages] 0 2] {
      set inst [lindex $stage 1]
      if {[dict exists $sized [$inst getName]]} {
        continue
      }
      set choice [larger_master [[$inst getMaster] getName]]
      $inst swapMaster [$db findMaster $choice]
      dict set sized [$inst getName] $choice
    }
    puts [format "incremental: clock-gate enable %s at %.3f ns" [get_full_name [get_property $path_end endpoint]] \
      [get_property $path_end slack]]
  }
  puts "incremental: [dict size $sized] cells sized up on $paths clock-gate enable paths"
  return [dict size $sized]
}
