# Clock nets over their limits
source flow/config.tcl
source flow/common.tcl
source flow/report.tcl
source flow/repair.tcl
source flow/incremental.tcl
set_thread_count $threads

set start_odb $build_dir/postroute/postroute.odb
open_stage $start_odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set out_dir $build_dir/clocknets
file mkdir $out_dir
set round_report $out_dir/clocknets.rpt
set_dont_use $repair_dont_use
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
foreach {layer adjustment} $incremental_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {![design_is_routed]} {
  error "clocknets: $start_odb is not fully routed"
}
set handle [open $round_report w]
puts $handle "Clock nets over their limits on $start_odb at $::clk_period ns"
close $handle

extract_corners $out_dir start
read_constraints_again
set start_cells [cell_snapshot]
report_round "extracted start" [corner_slack] [count_changes $start_cells $start_cells] [dict size $start_cells]

# Find the clock nets over a slew or load limit. A clock gate has one size
# (sg13g2_slgcp_1), and the post-route passes repair signal nets only. In
# R39 the read-data clock gate of RE bank 3 sat 238 um from its root buffer,
# 0.30 ns on the tree's estimate and 1.49 ns once extracted.
set nets {}
foreach miss [concat [slew_misses] [capacitance_misses]] {
  set iterm [$block findITerm [lindex $miss 0]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  if {[$net getSigType] eq "CLOCK" && [lsearch -exact $nets $net] < 0} {
    lappend nets $net
  }
}
set line "clock nets over their limits: [llength $nets]: [join [lmap net $nets {$net getName}] { }]"
puts "clocknets: $line"
set handle [open $round_report a]
puts $handle $line
close $handle

if {[llength $nets] == 0} {
  file copy -force $start_odb $out_dir/clocknets.odb
  foreach corner {slow fast} {
    file copy -force $out_dir/start_$corner.spef $out_dir/$corner.spef
  }
  puts "clocknets: kept $start_odb"
  exit 0
}

# Buffer each net beside its driver. Both halves stay clock nets, so the
# router gives them the clock layers. The stage repairs no timing, because
# a hold repair here stopped on an inconsistent parasitics state (EST-0104)
# after the database edit, so the final stage and sign-off judge the result.
remove_fillers
global_route -start_incremental
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set index 0
foreach net $nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
    error "clocknets: [$net getName] has no standard-cell driver"
  }
  # The buffer is made in the database, because insert_buffer stopped on a
  # floating-point exception in the detailed placer (Opendp::pointOffMacro)
  # in this session on run R39. The driver moves to a new net, and the
  # buffer drives the net's loads.
  lassign [[$driver getInst] getLocation] x y
  set buffer [odb::dbInst_create $block $buffer_master clocknets_buffer_$index]
  set driver_net [odb::dbNet_create $block clocknets_net_$index]
  $driver_net setSigType CLOCK
  $driver disconnect
  $driver connect $driver_net
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm X] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "clocknets: buffered [$net getName] beside [[$driver getInst] getName]"
  incr index
}
global_connect
legalize_changed $start_cells

# Route the changed nets
set repaired_cells [cell_snapshot]
set changed [changed_nets $start_cells $repaired_cells]
puts "clocknets: [llength $changed] changed nets, [destroy_wires $changed] of them still had wires"
if {[catch {reroute_globally $out_dir/clocknets_congestion.rpt} message]} {
  write_db $out_dir/clocknets_failed.odb
  error "clocknets: $message"
}
set drc_file $out_dir/clocknets_drc.rpt
route_round $drc_file
set antenna_violations [repair_antennas_routed $drc_file $out_dir/clocknets_antennas.rpt]
set violations [router_violations $drc_file]
if {$violations > 0 || $antenna_violations > 0} {
  write_db $out_dir/clocknets_failed.odb
  error "clocknets: $violations router and $antenna_violations antenna violations left"
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
if {![design_is_routed]} {
  write_db $out_dir/clocknets_failed.odb
  error "clocknets: the repaired database is not fully routed"
}
write_db $out_dir/clocknets.odb

# Figures on the new extraction
extract_corners $out_dir clocknets
foreach corner {slow fast} {
  file copy -force $out_dir/clocknets_$corner.spef $out_dir/$corner.spef
}
read_constraints_again
report_round "extracted after the repair" [corner_slack] [count_changes $start_cells [cell_snapshot]] [dict size $start_cells]
set misses [electrical_misses]
set line "after the repair: electrical misses [join [lmap {kind count} $misses {format {%s %d} $kind $count}] {, }]"
puts "clocknets: $line"
set handle [open $round_report a]
puts $handle $line
close $handle
report_stage_timing "clock nets at $::clk_period ns" $out_dir/timing.rpt
report_corner_slack "clock nets" $out_dir/timing.rpt
report_block_utilization $out_dir/utilization.rpt
