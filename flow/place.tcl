# Placement
source flow/config.tcl
source flow/common.tcl
source flow/report.tcl
set_thread_count $threads

open_stage $build_dir/pdn/pdn.odb
read_constraints
set block [ord::get_db_block]
set out_dir $build_dir/place
set_dont_use $repair_dont_use
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Move each SRAM read-data register to its output pin, just outside the
# halo. The placer leaves it partway to its loads, which put up to 0.5 pF
# behind an output pin whose limit is 64 fF (run R08). Moving the input
# registers and tie cells as well (R10) crowded the channels and doubled
# the global route's wire.
proc move_to_macro_pins {} {
  global macro_halo
  set block [ord::get_db_block]
  set moved 0
  foreach macro [find_macros *] {
    set box [$macro getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2} {
        continue
      }
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst eq $macro} {
          continue
        }
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_sdf* $master]} {
          continue
        }
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
        if {([$pin_box yMin] + [$pin_box yMax]) / 2 < $middle} {
          set y [expr {[$box yMin] - [dbu $macro_halo] - [[$inst getMaster] getHeight]}]
        } else {
          set y [expr {[$box yMax] + [dbu $macro_halo]}]
        }
        $inst setLocation $x $y
        incr moved
      }
    }
  }
  puts "place: $moved read-data registers moved to their macro pins"
}

# Spread the cells once without pins, to stitch the chains by location
global_placement -skip_io -density $place_density
move_to_macro_pins
source flow/scan_chains.tcl

# Place the pins against the stitched netlist
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer

# Buffer every port
buffer_ports -inputs -outputs

# Fail on an unconstrained endpoint before any time is spent
check_setup -unconstrained_endpoints -verbose > $out_dir/unconstrained.rpt
set handle [open $out_dir/unconstrained.rpt]
set unconstrained [string trim [read $handle]]
close $handle
if {$unconstrained ne ""} {
  error "place: unconstrained endpoints, see $out_dir/unconstrained.rpt"
}

# Hold the strip's cells and block the strip for the timing-driven
# placement. The placer fills a fence with dummy cells to exactly its cells'
# area (utilization 99.97% in run R25), so any fence stops the routability
# mode after its first round (GPL-0053) and reverts its cell inflation.
set strip_fences {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} {
    continue
  }
  set members [$group getInsts]
  set boxes {}
  foreach box [$region getBoundaries] {
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lappend strip_fences [list [$group getName] [$region getRegionType] $boxes $members]
  foreach inst $members {
    $group removeInst $inst
    $inst setPlacementStatus FIRM
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
set strip_blockages {}
foreach fence $strip_fences {
  foreach box [lindex $fence 2] {
    lappend strip_blockages [odb::dbBlockage_create $block {*}$box]
  }
}

# Place for timing and routability
global_placement -timing_driven -routability_driven -density $place_density

# Give the strip back to its fence
foreach blockage $strip_blockages {
  odb::dbBlockage_destroy $blockage
}
foreach fence $strip_fences {
  lassign $fence name type boxes members
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $inst setPlacementStatus PLACED
    $group addInst $inst
  }
  puts "place: [llength $members] cells held in $name during the timing-driven placement"
}
move_to_macro_pins

# Repair slew, load and fanout, then setup at both corners. Setup is
# repaired to the ECO clock, so that the ECO rounds start close to it.
estimate_parasitics -placement
report_stage_timing "global placement" $out_dir/global.rpt
repair_drv
set eco_margin [expr {$::clk_period - $eco_period}]
repair_timing -setup -setup_margin $eco_margin -repair_tns 100
legalize

# Take out the series chains of rebuffer cells that repair_timing strings on
# side paths, where they cost more than they save, and repair once more
# without buffering
set chained {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  set driver [[$inst findITerm A] getNet]
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
      lappend chained [$inst getName]
    }
  }
}
puts "place: [llength $chained] chained rebuffer cells removed"
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
}
estimate_parasitics -placement
repair_timing -setup -setup_margin $eco_margin -repair_tns 100 -skip_buffering
legalize
check_placement -verbose
estimate_parasitics -placement

# Connect the supplies of every cell added since the grid was built
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "place: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}

write_db $out_dir/place.odb

# Report at the base and at the ECO clock
report_stage_timing "placement at $::clk_period ns" $out_dir/place.rpt
report_path_classes $out_dir/paths_base.rpt
set base_period $::clk_period
set ::clk_period $eco_period
read_constraints
report_stage_timing "placement at $::clk_period ns" $out_dir/place_eco.rpt
report_path_classes $out_dir/paths_eco.rpt
set ::clk_period $base_period
read_constraints

report_block_utilization $out_dir/utilization.rpt
report_congestion $out_dir/congestion.rpt
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $out_dir/place.png
puts "place: reports in $out_dir"
