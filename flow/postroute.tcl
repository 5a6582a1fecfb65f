# Repair on extracted wires after the detailed route
#
# The last repair before this stage sees global-route wires. From there to
# the extracted final database run R17 went from -0.489 to -0.740 ns setup
# and from -0.083 to -0.365 ns hold, and RE bank 2's pin slews and loads
# appeared only once extracted. This stage extracts the routed database as
# the final stage does, at both corners, and repairs what it reads: slew,
# load and fanout, then setup, then hold at both corners. The changed nets
# are routed again incrementally, antennas repaired, the layout extracted
# again, and the pass repeats while it gains.
source flow/config.tcl
source flow/common.tcl
source flow/report.tcl
source flow/repair.tcl
source flow/incremental.tcl
set_thread_count $threads

open_stage $build_dir/route/route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set out_dir $build_dir/postroute
file mkdir $out_dir
set round_report $out_dir/postroute.rpt
set_dont_use $repair_dont_use
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
foreach {layer adjustment} $incremental_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {![design_is_routed]} {
  error "postroute: $build_dir/route/route.odb is not fully routed"
}

set max_passes $postroute_passes
if {[info exists ::env(POSTROUTE_PASSES)]} {
  set max_passes $::env(POSTROUTE_PASSES)
}

# Electrical misses and slack figures of the extracted layout
proc pass_figures {label} {
  global start_cells
  set figures [corner_slack]
  set misses [electrical_misses]
  report_round $label $figures [count_changes $start_cells [cell_snapshot]] [dict size $start_cells]
  set line "$label: electrical misses [join [lmap {kind count} $misses {format {%s %d} $kind $count}] {, }]"
  puts "postroute: $line"
  set handle [open $::round_report a]
  puts $handle $line
  close $handle
  list $figures $misses
}

# Leave the stage with the last pass that routed clean
proc drop_pass {pass message} {
  global out_dir last_good round_report
  write_db $out_dir/pass${pass}_failed.odb
  set line "pass $pass dropped: $message; the stage keeps [file tail $last_good]"
  puts "postroute: $line"
  set handle [open $round_report a]
  puts $handle $line
  close $handle
  file copy -force $last_good $out_dir/postroute.odb
  exit 0
}

proc misses_total {misses} {
  tcl::mathop::+ {*}[dict values $misses]
}

set handle [open $round_report w]
puts $handle "Post-route repair of $build_dir/route/route.odb at $::clk_period ns"
close $handle

# Worst antenna ratio of the router's check at each SRAM pin of a net, as a
# share of its limit
proc sram_pin_shares {net_name} {
  utl::redirectStringBegin
  check_antennas -net $net_name -verbose
  set log [utl::redirectStringEnd]
  set shares {}
  set pin ""
  set cumulative ""
  foreach line [split $log \n] {
    if {[regexp {^\s+Pin:\s+(\S+) \((\S+)\)} $line -> pin master]} {
      set pin [expr {[string match RM_* $master] ? [string map {\\ {}} $pin] : ""}]
    } elseif {$pin ne "" && [regexp {Cumulative area ratio:\s+([\d.]+)} $line -> cumulative]} {
    } elseif {$pin ne "" && $cumulative ne "" && [regexp {Required ratio:\s+([\d.]+) \(Cumulative area\)} $line -> required]} {
      if {$required > 0 && (![dict exists $shares $pin] || [dict get $shares $pin] < $cumulative / $required)} {
        dict set shares $pin [expr {$cumulative / $required}]
      }
      set cumulative ""
    }
  }
  return $shares
}

# Give a diode to each SRAM input whose ratio in the router's check leaves
# less room than the macro's own wire behind the pin takes, which the SRAM
# LEFs leave out. In R35's GDS the kit's deck, with a diode counted only
# where it joins the gate (make antenna-probe), read about 10 more than the
# router's check behind data inputs and 56 more behind address inputs, up
# to 238.7 against the limit of 200. Data inputs therefore get a diode over
# 90% of the limit and the other inputs over 65%. The diode stands in front
# of the pin, outside the halo.
set sram_share_limits {*DIN* 0.90 * 0.65}
set sram_pins {}
set checked 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    incr checked
    set name [[$iterm getMTerm] getName]
    foreach {pattern share_limit} $sram_share_limits {
      if {[string match $pattern $name]} {
        break
      }
    }
    set shares [sram_pin_shares [$net getName]]
    if {[dict exists $shares [$inst getName]/$name] && [dict get $shares [$inst getName]/$name] > $share_limit} {
      lappend sram_pins $iterm
    }
  }
}
set line "SRAM pin diodes: [llength $sram_pins] of $checked SRAM inputs over their share of the antenna limit"
puts "postroute: $line"
if {[llength $sram_pins]} {
  remove_fillers
  global_route -start_incremental
  set diode_cells [cell_snapshot]
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set halo [dbu $macro_halo]
  set index 0
  foreach iterm $sram_pins {
    set box [[$iterm getInst] getBBox]
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {abs([$pin yMin] - [$box yMin]) < abs([$pin yMax] - [$box yMax])} {
      set y [expr {[$box yMin] - $halo - [dbu 4.0]}]
    } else {
      set y [expr {[$box yMax] + $halo + [dbu 1.0]}]
    }
    set diode [odb::dbInst_create $block $diode_master sram_diode_[incr index]]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
  }
  global_connect
  legalize_changed $diode_cells
  set nets [changed_nets $diode_cells [cell_snapshot]]
  destroy_wires $nets
  if {[catch {reroute_globally $out_dir/sram_diodes_congestion.rpt} message]} {
    write_db $out_dir/sram_diodes_failed.odb
    error "postroute: routing the SRAM pin diodes failed: $message"
  }
  set drc_file $out_dir/sram_diodes_drc.rpt
  route_round $drc_file
  set antenna_violations [repair_antennas_routed $drc_file $out_dir/sram_diodes_antennas.rpt]
  set violations [router_violations $drc_file]
  if {$violations > 0 || $antenna_violations > 0} {
    write_db $out_dir/sram_diodes_failed.odb
    error "postroute: the SRAM pin diodes left $violations router and $antenna_violations antenna violations"
  }
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect

  # Read the ratios again
  set worst 0.0
  foreach iterm $sram_pins {
    dict for {pin share} [sram_pin_shares [[$iterm getNet] getName]] {
      set worst [expr {max($worst, $share)}]
    }
  }
  append line [format ", worst share at those pins after the diodes %.0f%%" [expr {100 * $worst}]]
  puts "postroute: $line"
}
set handle [open $round_report a]
puts $handle $line
close $handle
set start_cells [cell_snapshot]
extract_corners $out_dir start

# Choose the port budgets' reference register on the extracted wires, as
# sign-off does
read_constraints_again
lassign [pass_figures "extracted route"] figures misses
set previous [concat [worst_figures $figures] [misses_total $misses]]

# A pass that is dropped or changes nothing leaves the stage with the
# database before it: this one, with the SRAM pin diodes, before pass 1
set last_good $out_dir/start.odb
write_db $last_good
set pass 0
set stop_reason "pass limit of $max_passes reached"
set keep_last_good 0
while {$pass < $max_passes} {
  if {[timing_met $figures] && [misses_total $misses] == 0} {
    set stop_reason "timing and electrical limits met"
    break
  }
  incr pass
  set pass_start [clock seconds]
  set pass_cells [cell_snapshot]
  puts "postroute: pass $pass"

  # Repair on the extracted wires; nets that repair changes are estimated
  # on their global routes until the next extraction. In a second pass the
  # global routes of the first pass's new cells can be missing, and repair
  # then stops (RSZ-0074 on R19), so that pass is dropped like one that
  # cannot be routed.
  remove_fillers
  set failed [catch {
    global_route -start_incremental
    set estimate [estimate_changed_nets]
    set handle [open $round_report a]
    puts $handle "pass $pass: changed nets estimated on $estimate"
    close $handle
    set clock_cells [lock_clock_cells]

    # Repair only what the extraction shows. The long-wire rule of the
    # earlier stages would buffer hundreds of nets again here (440 on R17).
    # Where a first pass's new nets have no global route, repair_design
    # stops (RSZ-0074 on R19), and sizing the slew drivers stands in.
    if {[catch {repair_design -slew_margin $drv_margin -cap_margin $drv_margin} message]} {
      puts "postroute: repair_design stopped: $message"
    }
    size_slew_drivers
    buffer_slew_nets postroute$pass

    # Size up only. A net that repair touches loses its extracted parasitics
    # for a global-route estimate, and on R17 the first pin swaps and
    # buffers took setup from -0.740 to -0.907 ns by that estimate alone.
    repair_timing -setup -setup_margin $postroute_setup_margin -repair_tns 100 -skip_buffer_removal \
      -skip_buffering -skip_pin_swap -skip_gate_cloning -verbose
    size_gating_paths $postroute_setup_margin
    repair_timing -hold -hold_margin $postroute_hold_margin -setup_margin 0.0 -verbose
    legalize_changed $pass_cells
    unlock_cells $clock_cells
  } message]
  if {$failed} {
    drop_pass $pass $message
  }

  set repaired_cells [cell_snapshot]
  set pass_changes [count_changes $pass_cells $repaired_cells]
  if {[dict get $pass_changes touched] == 0} {
    # Keep the database of the pass before. Repair can drop a net's wires
    # without changing a cell: in run R39 pass 3 changed nothing and left
    # one signal net unrouted in the database that the stage wrote.
    set stop_reason "pass $pass changed nothing"
    set keep_last_good 1
    incr pass -1
    break
  }
  set nets [changed_nets $pass_cells $repaired_cells]
  puts "postroute: [llength $nets] changed nets, [destroy_wires $nets] of them still had wires"

  # Route the changed nets. A pass that cannot be routed clean is dropped,
  # and the stage keeps the database of the pass before it.
  set drc_file $out_dir/pass${pass}_drc.rpt
  set failed [catch {
    set reroute [reroute_globally $out_dir/pass${pass}_congestion.rpt]
    set handle [open $round_report a]
    puts $handle "pass $pass: $reroute"
    close $handle
    route_round $drc_file
    set antenna_violations [repair_antennas_routed $drc_file $out_dir/pass${pass}_antennas.rpt]
    set violations [router_violations $drc_file]
    if {$violations > 0 || $antenna_violations > 0} {
      error "$violations router and $antenna_violations antenna violations left"
    }
  } message]
  if {$failed} {
    drop_pass $pass $message
  }
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
  global_connect

  extract_corners $out_dir pass$pass
  lassign [pass_figures "pass $pass"] figures misses
  set last_good $out_dir/pass$pass.odb
  write_db $last_good
  puts "postroute: pass $pass took [expr {([clock seconds] - $pass_start) / 60}] min"

  # Stop when the pass improved no figure
  set current [concat [worst_figures $figures] [misses_total $misses]]
  set gained 0
  foreach old $previous new $current threshold {0.001 0.01 0.001} {
    if {$new - $old > $threshold} {
      set gained 1
    }
  }
  if {[lindex $current 3] < [lindex $previous 3]} {
    set gained 1
  }
  set previous $current
  if {!$gained} {
    set stop_reason "pass $pass gained nothing"
    break
  }
}
puts "postroute: stopped after $pass passes, $stop_reason"
set handle [open $round_report a]
puts $handle "stopped after $pass passes, $stop_reason"
close $handle

if {$keep_last_good} {
  file copy -force $last_good $out_dir/postroute.odb
} else {
  write_db $out_dir/postroute.odb
}

# Reports on the last extraction
report_stage_timing "post-route repair at $::clk_period ns" $out_dir/timing.rpt
report_corner_slack "post-route repair" $out_dir/timing.rpt
report_at_period $eco_period "post-route repair" $out_dir/timing.rpt
report_path_classes $out_dir/paths.rpt
report_block_utilization $out_dir/utilization.rpt
puts "postroute: reports in $out_dir"
