# Timing ECO on the routed database
source flow/config.tcl
source flow/common.tcl
source flow/report.tcl
source flow/repair.tcl
set_thread_count $threads

# Time the frozen database at the ECO clock
set ::clk_period $eco_period
set start_odb $build_dir/final/final.odb
if {[info exists ::env(ECO_START)]} {
  set start_odb $::env(ECO_START)
}
set start_dir [file dirname $start_odb]
foreach file [list $start_odb $start_dir/slow.spef $start_dir/fast.spef] {
  if {![file exists $file]} {
    error "eco: $file is missing"
  }
}

open_stage $start_odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set out_dir $build_dir/eco
file mkdir $out_dir
set_dont_use $repair_dont_use
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {![design_is_routed]} {
  error "eco: $start_odb is not fully routed"
}

# Read the final stage's extracted parasitics, one file per corner
foreach corner $analysis_corners {
  puts "eco: reading $start_dir/$corner.spef"
  read_spef -corner $corner $start_dir/$corner.spef
}

# Round limits. The budget is 3% of the start's instances, fill aside, and
# covers every cell added, removed, resized or moved in all rounds together.
set max_rounds 4
if {[info exists ::env(ECO_ROUNDS)]} {
  set max_rounds $::env(ECO_ROUNDS)
}
set repair_tns 100
if {[info exists ::env(ECO_REPAIR_TNS)]} {
  set repair_tns $::env(ECO_REPAIR_TNS)
}
set setup_passes {}
if {[info exists ::env(ECO_SETUP_PASSES)]} {
  set setup_passes [list -max_passes $::env(ECO_SETUP_PASSES)]
}
set hold_buffer_cap {}
if {[info exists ::env(ECO_HOLD_BUFFERS)]} {
  set hold_buffer_cap $::env(ECO_HOLD_BUFFERS)
}
set budget_percent 3.0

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
  global out_dir
  set handle [open $out_dir/eco.rpt a]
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
# (DRT-1231) can stop the router on a net that the round did not touch, so
# that net loses its wires too and the route runs again.
proc route_round {drc_file} {
  global out_dir
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $drc_file -output_maze $out_dir/maze.log -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {[llength $pins] == 0} {
      error "eco: detailed route failed: $message"
    }
    set nets {}
    foreach {match pin} $pins {
      set iterm [[ord::get_db_block] findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getNet] getName]
      }
    }
    puts "eco: DRT-1231 on [join $pins { }], rerouting [destroy_wires $nets] more nets"
  }
  error "eco: detailed route still fails after [expr {$attempt - 1}] attempts"
}

# Start figures
set start_cells [cell_snapshot]
set budget [expr {int(floor($budget_percent / 100.0 * [dict size $start_cells]))}]
set handle [open $out_dir/eco.rpt w]
puts $handle "ECO from $start_odb at $::clk_period ns, budget $budget of [dict size $start_cells] instances"
close $handle
set figures [corner_slack]
report_round "start" $figures [count_changes $start_cells $start_cells] $budget
set previous [worst_figures $figures]

set round 0
set stop_reason "round limit of $max_rounds reached"
while {$round < $max_rounds} {
  if {[timing_met $figures]} {
    set stop_reason "timing met"
    break
  }
  set spent [dict get [count_changes $start_cells [cell_snapshot]] touched]
  set remaining [expr {$budget - $spent}]
  if {$remaining <= 0} {
    set stop_reason "budget spent"
    break
  }
  incr round
  set round_start [clock seconds]
  set round_cells [cell_snapshot]
  puts "eco: round $round, $remaining instances left in the budget"

  # Repair setup, then hold, on the routed wires
  remove_fillers
  global_route -start_incremental
  set buffer_percent [expr {100.0 * $remaining / [dict size $round_cells]}]
  # Rebuffering on global routes can stop with RSZ-0074, and the round then
  # goes on by resizing
  set setup_options [list -setup_margin $setup_margin -repair_tns $repair_tns -skip_buffer_removal \
    -max_buffer_percent $buffer_percent {*}$setup_passes -verbose]
  if {[catch {repair_timing -setup {*}$setup_options} message]} {
    puts "eco: setup repair with buffering stopped ($message), going on without buffering"
    repair_timing -setup {*}$setup_options -skip_buffering
  }
  set spent [dict get [count_changes $start_cells [cell_snapshot]] touched]
  set hold_buffers [expr {max(0, $budget - $spent)}]
  if {$hold_buffer_cap ne ""} {
    set hold_buffers [expr {min($hold_buffers, $hold_buffer_cap)}]
  }

  # Hold repair stops with RSZ-0060 when it reaches its buffer cap, which
  # is expected here, so the round goes on with what it inserted
  if {$hold_buffers > 0} {
    set buffer_percent [expr {100.0 * $hold_buffers / [dict size $round_cells]}]
    if {[catch {repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0 \
          -max_buffer_percent $buffer_percent -verbose} message]} {
      if {![string match *RSZ-0060* $message]} {
        error $message
      }
      puts "eco: hold repair stopped at its cap of $hold_buffers buffers"
    }
  }

  # Legalize only the new and resized cells
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $round_cells $name]} {
      continue
    }
    lassign [dict get $round_cells $name] master
    if {$master eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "eco: [llength $locked] unchanged cells locked"
  legalize
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Reroute every net whose pins changed or moved
  set repaired_cells [cell_snapshot]
  set round_changes [count_changes $round_cells $repaired_cells]
  if {[dict get $round_changes touched] == 0} {
    set stop_reason "round $round changed nothing"
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    incr round -1
    break
  }
  # Repair has already dropped the wires of the nets that it rerouted
  # globally, so this catches the rest, such as nets of cells that only the
  # legalizer moved.
  set nets [changed_nets $round_cells $repaired_cells]
  puts "eco: [llength $nets] changed nets, [destroy_wires $nets] of them still had wires"
  if {[catch {global_route -end_incremental} message]} {
    write_db $out_dir/eco_failed.odb
    error "eco: incremental global route failed: $message"
  }
  set drc_file $out_dir/round${round}_drc.rpt
  route_round $drc_file

  # Repair antennas on the rerouted nets, with a route after each pass, as
  # the route stage does. Three passes without a margin left one net over
  # the ratio in a trial round on run R11.
  set passes 0
  while {[check_antennas] && $passes < 5} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    route_round $drc_file
    incr passes
  }
  set antenna_violations [check_antennas -report_file $out_dir/round${round}_antennas.rpt]
  set violations [router_violations $drc_file]
  if {$violations > 0 || $antenna_violations > 0} {
    write_db $out_dir/eco_failed.odb
    error "eco: round $round left $violations router and $antenna_violations antenna violations"
  }

  # Fill, connect and save the round
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
  global_connect
  write_db $out_dir/round$round.odb

  set figures [corner_slack]
  report_round "round $round" $figures [count_changes $start_cells [cell_snapshot]] $budget
  puts "eco: round $round took [expr {([clock seconds] - $round_start) / 60}] min"

  # Stop when the round improved no figure
  set current [worst_figures $figures]
  set gained 0
  foreach old $previous new $current threshold {0.001 0.01 0.001} {
    if {$new - $old > $threshold} {
      set gained 1
    }
  }
  set previous $current
  if {!$gained} {
    set stop_reason "round $round gained nothing"
    break
  }
}
puts "eco: stopped after $round rounds, $stop_reason"
set changes [count_changes $start_cells [cell_snapshot]]
if {[dict get $changes touched] > $budget} {
  write_db $out_dir/eco_failed.odb
  error "eco: [dict get $changes touched] instances touched, over the budget of $budget"
}

# Write the database, DEF and netlist before extraction
write_db $out_dir/eco.odb
write_def $out_dir/eco.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out_dir/eco.v

# Extract as the final stage does, with the technology LEF's cut
# resistances and the slow and fast capacitance scaling
set layer ""
set handle [open $tech_lef]
foreach line [split [read $handle] \n] {
  if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
    set cut 0
  } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT} $line]} {
    set cut 1
  } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([\d.eE+-]+)\s*;} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  } elseif {[regexp {^END\s} $line]} {
    set layer ""
  }
}
close $handle
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $out_dir/eco.spef
foreach {corner scale} {slow 1.12 fast 0.88} {
  exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $out_dir/eco.spef > $out_dir/$corner.spef
  read_spef -corner $corner $out_dir/$corner.spef
}

# Reports on the extracted layout
set figures [corner_slack]
report_round "extracted after $round rounds" $figures $changes $budget
report_stage_timing "eco at $::clk_period ns" $out_dir/timing.rpt
report_path_classes $out_dir/paths.rpt
report_block_utilization $out_dir/utilization.rpt
save_image -width 1600 $out_dir/eco.png
puts "eco: reports in $out_dir"
