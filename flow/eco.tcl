# Timing ECO on the routed database
source flow/config.tcl
source flow/common.tcl
source flow/report.tcl
source flow/repair.tcl
source flow/incremental.tcl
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
set round_report $out_dir/eco.rpt
set_dont_use $repair_dont_use
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
foreach {layer adjustment} $incremental_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {![design_is_routed]} {
  error "eco: $start_odb is not fully routed"
}

# Read the final stage's extracted parasitics, one file per corner
foreach corner $analysis_corners {
  puts "eco: reading $start_dir/$corner.spef"
  read_spef -corner $corner $start_dir/$corner.spef
  dict set ::corner_spefs $corner $start_dir/$corner.spef
}

# Read the constraints again on the extracted wires. The port budgets count
# from the register nearest the mean clock arrival, and chosen before the
# SPEF that was u_rm_decoder.engine_magnitude[43], 0.165 ns ahead of the
# reference that sign-off takes at the slow corner on R31's database.
read_constraints_again

# The budget is 3% of the start's instances, fill aside, and covers every
# cell added, removed, resized or moved in all rounds together
set budget_percent 3.0
set repair_tns 100

# Start figures
set start_cells [cell_snapshot]
set budget [expr {int(floor($budget_percent / 100.0 * [dict size $start_cells]))}]
set handle [open $out_dir/eco.rpt w]
puts $handle "ECO from $start_odb at $::clk_period ns, budget $budget of [dict size $start_cells] instances"
close $handle
set figures [corner_slack]
report_round "start" $figures [count_changes $start_cells $start_cells] [dict size $start_cells]

# Open a round on the routed wires, or return 0 where there is nothing
# left to do or to spend
proc eco_begin_round {number} {
  global start_cells budget figures round round_cells round_start remaining clock_cells stop_reason
  # Run the round while timing or an electrical limit is missed. R26's base
  # met 8.138 ns but kept three pins at 1.003 ns against the slew limit.
  set misses [tcl::mathop::+ {*}[dict values [electrical_misses]]]
  if {[timing_met $figures] && $misses == 0} {
    set stop_reason "timing and electrical limits met before round $number"
    puts "eco: $stop_reason"
    return 0
  }
  set remaining [expr {$budget - [dict get [count_changes $start_cells [cell_snapshot]] touched]}]
  if {$remaining <= 0} {
    set stop_reason "budget spent before round $number"
    puts "eco: $stop_reason"
    return 0
  }
  set round $number
  set round_start [clock seconds]
  set round_cells [cell_snapshot]
  puts "eco: round $round, $remaining instances left in the budget"
  remove_fillers
  global_route -start_incremental
  estimate_changed_nets
  set clock_cells [lock_clock_cells]
  return 1
}

# Options that keep a setup repair inside the budget
proc eco_setup_options {} {
  global remaining round_cells setup_margin repair_tns
  set buffer_percent [expr {100.0 * $remaining / [dict size $round_cells]}]
  list -setup_margin $setup_margin -repair_tns $repair_tns -skip_buffer_removal \
    -max_buffer_percent $buffer_percent -verbose
}

# Repair hold with what is left of the budget. Hold repair stops with
# RSZ-0060 when it reaches its buffer cap, which is expected here, so the
# round goes on with what it inserted.
proc eco_repair_hold {} {
  global start_cells budget round_cells hold_margin
  set hold_buffers [expr {max(0, $budget - [dict get [count_changes $start_cells [cell_snapshot]] touched])}]
  if {$hold_buffers == 0} {
    return
  }
  set buffer_percent [expr {100.0 * $hold_buffers / [dict size $round_cells]}]
  if {[catch {repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0 \
        -max_buffer_percent $buffer_percent -verbose} message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    puts "eco: hold repair stopped at its cap of $hold_buffers buffers"
  }
}

# Legalize the round's cells, reroute the nets whose pins changed or moved,
# repair antennas, fill, and save the round with its figures
proc eco_end_round {} {
  global start_cells budget figures round round_cells round_start clock_cells out_dir stop_reason
  legalize_changed $round_cells
  unlock_cells $clock_cells
  set repaired_cells [cell_snapshot]
  if {[dict get [count_changes $round_cells $repaired_cells] touched] == 0} {
    set stop_reason "round $round changed nothing"
    puts "eco: $stop_reason"
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    return
  }

  # Repair has already dropped the wires of the nets that it rerouted
  # globally, so this catches the rest, such as nets of cells that only the
  # legalizer moved
  set nets [changed_nets $round_cells $repaired_cells]
  puts "eco: [llength $nets] changed nets, [destroy_wires $nets] of them still had wires"
  if {[catch {reroute_globally $out_dir/round${round}_congestion.rpt} message]} {
    write_db $out_dir/eco_failed.odb
    error "eco: $message"
  }
  puts "eco: round $round: $message"
  set handle [open $::round_report a]
  puts $handle "round $round: $message"
  close $handle
  set drc_file $out_dir/round${round}_drc.rpt
  route_round $drc_file
  set antenna_violations [repair_antennas_routed $drc_file $out_dir/round${round}_antennas.rpt]
  set violations [router_violations $drc_file]
  if {$violations > 0 || $antenna_violations > 0} {
    write_db $out_dir/eco_failed.odb
    error "eco: round $round left $violations router and $antenna_violations antenna violations"
  }
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
  global_connect
  write_db $out_dir/round$round.odb

  set figures [corner_slack]
  report_round "round $round" $figures [count_changes $start_cells [cell_snapshot]] [dict size $start_cells]
  puts "eco: round $round took [expr {([clock seconds] - $round_start) / 60}] min"
}

# Apply the rounds under eco/ in order
set round 0
set stop_reason "all rounds applied"
set round_scripts [lsort -dictionary [glob -nocomplain eco/round*.tcl]]
if {![llength $round_scripts]} {
  error "eco: no round scripts under eco/"
}
foreach script $round_scripts {
  puts "eco: applying $script"
  source $script
}
puts "eco: stopped after round $round, $stop_reason"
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

# Extract as the final stage does
extract_corners $out_dir eco
foreach corner {slow fast} {
  file copy -force $out_dir/eco_$corner.spef $out_dir/$corner.spef
}

# Reports on the extracted layout
set figures [corner_slack]
report_round "extracted after $round rounds" $figures $changes [dict size $start_cells]
report_stage_timing "eco at $::clk_period ns" $out_dir/timing.rpt
report_path_classes $out_dir/paths.rpt
report_block_utilization $out_dir/utilization.rpt
save_image -width 1600 $out_dir/eco.png
puts "eco: reports in $out_dir"
