# Global routing
source flow/config.tcl
source flow/common.tcl
source flow/report.tcl
source flow/repair.tcl
set_thread_count $threads

# The stage runs in two sessions. The second strips the rebuffer chains
# that setup repair left, from the first one's database: with the router's
# routes in memory, remove_buffers crashed in the router's net callback
# (run R21, GlobalRouter::removeNet).
set out_dir $build_dir/grt
set chain_session [expr {[info exists ::env(GRT_SESSION)] && $::env(GRT_SESSION) eq "chains"}]
if {$chain_session} {
  open_stage $out_dir/grt_buffered.odb
} else {
  open_stage $build_dir/cts/cts.odb
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_dont_use $repair_dont_use
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Reserve part of Metal2 and Metal3 for pin access, since crowding them
# slows detailed routing. The reserve is smaller than at placement, because
# the clock trees of the gated entry registers add about a quarter to the
# wire in the west end of the band, and the placement's reserve overflows
# there.
set route_adjustment {Metal2 0.4 Metal3 0.25 Metal4 0.1 Metal5 0.0}
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route with the given options, and return the overflow that it reports
proc route_and_count {args} {
  utl::teeStringBegin
  set failed [catch {global_route {*}$args} message]
  set log [utl::teeStringEnd]
  set overflow unknown
  regexp {Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow
  if {$failed} {
    puts "grt: $message"
    return [list $overflow 1]
  }
  list $overflow 0
}

# Route the nets that repair changed, and stop on any overflow. The
# incremental route prints no congestion table, and writes its report only
# where it overflows.
proc reroute_repair {label} {
  global out_dir
  file delete $out_dir/congestion_repair.rpt
  lassign [route_and_count -end_incremental -congestion_report_file $out_dir/congestion_repair.rpt] overflow failed
  if {$overflow eq "unknown"} {
    set overflow [expr {[file exists $out_dir/congestion_repair.rpt] && [file size $out_dir/congestion_repair.rpt] > 0 ? "reported" : 0}]
  }
  puts "grt: overflow $overflow after $label"
  if {$failed || $overflow ne "0"} {
    write_db $out_dir/grt_failed.odb
    error "grt: rerouting after $label failed with overflow $overflow"
  }
  return $overflow
}

if {!$chain_session} {
  # Put a diode on every input port net that reaches a gate, beside the
  # sink nearest the pin. The chip's wire to a pin is outside this block's
  # antenna check, and the abstract cannot tell the chip's router about
  # the gates behind the pin.
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set port_diodes 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set nearest ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest [$iterm getInst]
        set best $distance
      }
    }
    if {$nearest eq ""} {
      continue
    }
    set name port_diode_[regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
    set diode [odb::dbInst_create $block $diode_master [string trimright $name _]]
    lassign [$nearest getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr port_diodes
  }
  puts "grt: $port_diodes port diodes"
  global_connect
  legalize

  # Route, and stop on any overflow
  pin_access
  lassign [route_and_count -congestion_iterations 100 -congestion_report_file $out_dir/congestion.rpt -verbose] overflow failed
  puts "grt: overflow $overflow"
  if {$failed} {
    write_db $out_dir/grt_failed.odb
    error "grt: global routing failed with overflow $overflow"
  }

  # Repair on routed wires from here. Clock leaves are split only at the
  # tree stage: on routed wires a split stopped the estimator (EST-0104, runs
  # R10 and R11) whether it came before or after the incremental route.
  estimate_parasitics -global_routing
  report_stage_timing "global route before repair" $out_dir/before_repair.rpt

  # Repair slew, load and setup on routed wires, legalize, and reroute the
  # nets that changed
  global_route -start_incremental
  repair_drv
  if {[catch {repair_timing -setup -setup_margin $grt_setup_margin -repair_tns 100 -verbose} message]} {
    puts "grt: setup repair with buffering stopped ($message), going on without buffering"
    repair_timing -setup -setup_margin $grt_setup_margin -repair_tns 100 -skip_buffering -verbose
  }
  legalize
  reroute_repair "setup repair"

  # Hand over to the second session
  write_db $out_dir/grt_buffered.odb
  exec env GRT_SESSION=chains openroad -no_init -no_splash -exit -threads $threads \
    -log $out_dir/grt_chains.log [info script] >@stdout 2>@stderr
  exit
}

# Strip the rebuffer chains that setup repair strings along one path, and
# route again from scratch. On run R19 chains of up to 50 buffers of a
# few femtofarads each stayed on the worst paths to the end (5.9 ns on the
# feed counter's path into the estimator's sums).
set chained [rebuffer_chains]
puts "grt: [llength $chained] chained rebuffer cells"
if {[llength $chained]} {
  remove_buffers {*}$chained
}
pin_access
lassign [route_and_count -congestion_iterations 100 -congestion_report_file $out_dir/congestion_chains.rpt -verbose] overflow failed
puts "grt: overflow $overflow after removing the chains"
if {$failed || $overflow ne "0"} {
  write_db $out_dir/grt_failed.odb
  error "grt: routing after removing the chains failed with overflow $overflow"
}
estimate_parasitics -global_routing
report_stage_timing "global route without chains" $out_dir/chains.rpt

# Repair slew and load again on the new routes. The full route after the
# chain removal differs from the first one, and run R23 left 83 pins over
# the 1.0 ns slew limit here, which extraction took to 319. Its extracted
# wire capacitance on the list-read nets was 1.2 to 2.0 times this
# estimate, so the margin is 30% here against 20% before routing.
set grt_drv_margin 30
set cells_before [llength [$block getInsts]]
global_route -start_incremental
repair_design -max_wire_length $max_wire_length -slew_margin $grt_drv_margin -cap_margin $grt_drv_margin
set drv_cells [expr {[llength [$block getInsts]] - $cells_before}]
puts "grt: $drv_cells buffers for slew and load after the chain removal"

# Size for setup, then repair hold with margin at both corners
set cells_before [llength [$block getInsts]]
repair_timing -setup -setup_margin $grt_setup_margin -repair_tns 100 -skip_buffering -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0 -verbose
set hold_cells [expr {[llength [$block getInsts]] - $cells_before}]
puts "grt: $hold_cells hold cells"
legalize
set overflow [reroute_repair "sizing and hold repair"]

# Repair again what that reroute broke. The incremental route after sizing
# and hold repair can take a changed net the long way round: in a rebuild
# of run R27's placement the net of an a221oi_1 on RE bank 2's address path
# came out at 0.167 pF with a 3.25 ns edge, and the stage ended at
# -1.057 ns, where R27 itself had ended at +0.203 ns. While a slew or load
# limit is broken or setup is missed, at most twice, slew and load are
# repaired with the same margin, setup sized, hold repaired, and the
# changed nets routed again.
proc electrical_violations {} {
  set count 0
  foreach kind {max_slew max_capacitance} {
    utl::redirectStringBegin
    report_check_types -$kind -violators
    set log [utl::redirectStringEnd]
    incr count [regexp -all {\(VIOLATED\)} $log]
  }
  return $count
}
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -global_routing
  set violations [electrical_violations]
  set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
  puts [format "grt: after the reroute, %d slew and load violations, setup WNS %.3f ns" $violations $setup_slack]
  if {$violations == 0 && $setup_slack >= 0.0} {
    break
  }
  set cells_before [llength [$block getInsts]]
  global_route -start_incremental
  repair_design -max_wire_length $max_wire_length -slew_margin $grt_drv_margin -cap_margin $grt_drv_margin
  repair_timing -setup -setup_margin $grt_setup_margin -repair_tns 100 -skip_buffering -verbose
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0 -verbose
  puts "grt: round $round after the reroute added [expr {[llength [$block getInsts]] - $cells_before}] cells"
  legalize
  set overflow [reroute_repair "round $round after the reroute"]
}

# Protect long nets with diodes where jumpers are not enough
repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
check_placement -verbose
check_antennas -report_file $out_dir/antennas.rpt

# Write the stage
estimate_parasitics -global_routing
global_connect
write_db $out_dir/grt.odb

# Reports
set handle [open $out_dir/overflow.rpt w]
puts $handle "overflow $overflow"
puts $handle "hold cells $hold_cells"
puts $handle "slew and load buffers after the chain removal $drv_cells"
close $handle
report_stage_timing "global route at $::clk_period ns" $out_dir/grt.rpt
report_corner_slack "global route" $out_dir/grt.rpt
report_path_classes $out_dir/paths.rpt
report_block_utilization $out_dir/utilization.rpt
save_image -width 1600 $out_dir/grt.png
puts "grt: reports in $out_dir"
