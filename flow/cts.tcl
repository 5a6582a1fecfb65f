# Clock tree
source flow/config.tcl
source flow/common.tcl
source flow/report.tcl
source flow/repair.tcl
set_thread_count $threads

open_stage $build_dir/place/place.odb
read_constraints
set block [ord::get_db_block]
set out_dir $build_dir/cts
set_dont_use $repair_dont_use
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Take the SRAM clock pins off the tree builder's list. Left on, they would
# join a macro tree balanced against the flops, with no advance.
set sram_clock_pins {}
foreach macro [find_macros *] {
  foreach name {A_CLK B_CLK} {
    set pin [$macro findITerm $name]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      lappend sram_clock_pins $pin
      $pin disconnect
    }
  }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins held back"

# Build the clk and pclk trees. Leaves drive at most eight sinks because the
# kit's fanout limit of 8 binds clock nets too. Non-default rules are left
# off, since repair after the tree can stop on them (ODB-0445). The tree is
# built of buf_8 below the root: with buf_16 everywhere, run R19's 3,413 tree
# buffers took 2.7 points of the core's utilization, and the final layout
# went over the outline's 56% by 1.3 points. With buf_8 the tree stage read
# 55.83% against 56.18% for buf_8 leaves alone, for 65 ps more skew.
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -tree_buf sg13g2_buf_8 \
  -sink_clustering_buffer sg13g2_buf_8 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -distance_between_buffers 250 \
  -repair_clock_nets \
  -apply_ndr none

# Drive each trunk from a buffer at its port. The port's driving cell alone
# gives the first tree buffer a slow edge over the long wire to the root.
set core [$block getCoreArea]
foreach port {clk pclk} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  insert_buffer -net [get_nets $port] -buffer_cell sg13g2_buf_16 \
    -location [list [microns $x] [microns $y]] -buffer_name ${port}_root_buffer
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The clock input of a tree buffer or gate
proc driver_input {driver} {
  set inst [$driver getInst]
  foreach name {A CLK} {
    set input [$inst findITerm $name]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      return $input
    }
  }
  return ""
}

# Driver pins of a clock net and of each net above it, up to the port
proc tree_drivers {net} {
  set drivers {}
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    lappend drivers $driver
    set input [driver_input $driver]
    if {$input eq ""} {
      break
    }
    set net [$input getNet]
  }
  return $drivers
}

# The latest rising arrival at a pin, at the slow corner
proc clock_arrival {iterm} {
  get_property [sta::find_pin [$iterm getName]] arrival_max_rise
}

# Hang each SRAM clock pin on the ungated tree above the registers that
# launch into its port, by a branch of its own, so that the pin is clocked
# about 0.7 ns ahead of those registers at the slow corner. The advance
# clears the SRAM input hold of 0.65 ns without delay cells, and lengthens
# the read path by as much, while the input paths keep more than 5 ns. The branch has a
# repeater every 250 um and ends in a buffer at the pin, which keeps the
# pin's edge sharp, since the macro's hold time grows with its clock slew.
# No net below a clock gate is taken, since that would change the function.
set sram_advance 0.7
set sram_tolerance 0.1
set sram_spacing 250.0
set sram_clock_buffer sg13g2_buf_8
set sram_read_lead 0.3

# The macros, listed once: find_macros walks every instance, and the
# branch paths below are asked for at each clock sink
set cts_macros [find_macros *]

# A point outside every macro and its halo, moved across the macro's nearer
# horizontal edge
proc outside_macros {x y} {
  global macro_halo cts_macros
  foreach macro $cts_macros {
    set box [$macro getBBox]
    set halo [dbu $macro_halo]
    if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      if {$y - [$box yMin] < [$box yMax] - $y} {
        set y [expr {[$box yMin] - $halo - [dbu 2.0]}]
      } else {
        set y [expr {[$box yMax] + $halo + [dbu 2.0]}]
      }
    }
  }
  list $x $y
}

# The corners of a branch's path from a start to an end point. Vertical
# wires cannot cross a macro: the SRAMs block Metal1 to Metal4, and Metal5
# runs horizontally. A branch that ran straight down across RE bank 2 in
# run R17 was estimated at 33 fF on 227 um and extracted at 201 fF, because
# the router took it round the macro, and RE bank 3's clock pin came 0.78 ns
# later than the tree stage had aimed it. Where the straight vertical run
# would cross a macro, the path runs along x to the nearest clear column
# beside the macros, down or up there, and along x again to the end.
proc branch_path {start_x start_y end_x end_y} {
  global macro_halo cts_macros
  set y0 [expr {min($start_y, $end_y)}]
  set y1 [expr {max($start_y, $end_y)}]
  set clearance [dbu [expr {$macro_halo + 2.0}]]
  set boxes {}
  foreach macro $cts_macros {
    set box [$macro getBBox]
    if {[$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
    }
  }
  set blocked 0
  foreach span $boxes {
    lassign $span x0 x1
    if {$end_x > $x0 && $end_x < $x1} {
      set blocked 1
    }
  }
  if {!$blocked} {
    return [list [list $start_x $start_y] [list $end_x $start_y] [list $end_x $end_y]]
  }
  set best ""
  foreach span $boxes {
    foreach x $span {
      set clear 1
      foreach other $boxes {
        lassign $other x0 x1
        if {$x > $x0 && $x < $x1} {
          set clear 0
          break
        }
      }
      if {!$clear} {
        continue
      }
      set length [expr {abs($x - $start_x) + abs($end_x - $x)}]
      if {$best eq "" || $length < $best_length} {
        set best $x
        set best_length $length
      }
    }
  }
  if {$best eq ""} {
    error "cts: no clear column between y [microns $y0] and [microns $y1]"
  }
  list [list $start_x $start_y] [list $best $start_y] [list $best $end_y] [list $end_x $end_y]
}

# Length of a path of corners, in database units
proc path_length {corners} {
  set length 0
  foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
    incr length [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  return $length
}

# The point at a distance along a path of corners
proc point_along {corners along} {
  foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
    lassign $a ax ay
    lassign $b bx by
    set step [expr {abs($bx - $ax) + abs($by - $ay)}]
    if {$along <= $step} {
      set fraction [expr {$step == 0 ? 0.0 : double($along) / $step}]
      return [list [expr {round($ax + ($bx - $ax) * $fraction)}] [expr {round($ay + ($by - $ay) * $fraction)}]]
    }
    set along [expr {$along - $step}]
  }
  lindex $corners end
}

# Build a branch from a tree net to a point along its path, and return its
# buffers and the net that it ends in
proc build_branch {name net end_x end_y} {
  global sram_spacing sram_clock_buffer
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $sram_clock_buffer]
  lassign [[[$net getFirstOutput] getInst] getLocation] start_x start_y
  set corners [branch_path $start_x $start_y $end_x $end_y]
  set length [path_length $corners]
  set count [expr {max(1, int(ceil([microns $length] / $sram_spacing)))}]
  set buffers {}
  for {set index 1} {$index <= $count} {incr index} {
    lassign [point_along $corners [expr {double($length) * $index / $count}]] x y
    if {$index < $count} {
      lassign [outside_macros $x $y] x y
    }
    set buffer [odb::dbInst_create $block $master ${name}_buffer_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    lappend buffers $buffer
    set net $output
  }
  list $buffers $net
}

# Remove a branch, buffers and nets
proc remove_branch {buffers} {
  foreach buffer $buffers {
    set output [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

# Time the tree once, so that arrivals can be read
sta::worst_slack_cmd max
set hangs {}
foreach clock_pin $sram_clock_pins {
  set macro [$clock_pin getInst]
  set port [string index [[$clock_pin getMTerm] getName] 0]

  # Find the registers that launch into the port and their mean arrival
  set inputs [get_pins -quiet [list [$macro getName]/${port}_ADDR* [$macro getName]/${port}_DIN* \
    [$macro getName]/${port}_MEN [$macro getName]/${port}_WEN [$macro getName]/${port}_REN]]
  set leaf_nets {}
  set arrivals {}
  foreach start [get_fanin -to $inputs -flat -startpoints_only] {
    set iterm [sta::sta_to_db_pin $start]
    if {$iterm eq "NULL" || $iterm eq "" || [[$iterm getMTerm] getName] ne "CLK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    dict incr leaf_nets [[$iterm getNet] getName]
    lappend arrivals [get_property $start arrival_max_rise]
  }
  if {![llength $arrivals]} {
    error "cts: no register launches into [$clock_pin getName]"
  }
  set flop_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

  # The read-data registers may sit behind a clock gate and be clocked well
  # before the input registers (0.78 ns in RE bank 2 of run R11, whose read
  # path then missed by 1.28 ns). The pin is then aimed at least
  # sram_read_lead ahead of their mean arrival instead, which only widens the
  # advance over the input registers.
  set read_arrivals {}
  set outputs [get_pins -quiet [$macro getName]/${port}_DOUT*]
  if {[llength $outputs]} {
    foreach end [get_fanout -from $outputs -flat -endpoints_only] {
      set iterm [sta::sta_to_db_pin $end]
      if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set read_clock [[$iterm getInst] findITerm CLK]
      if {$read_clock eq "NULL" || [$read_clock getNet] eq "NULL"} {
        continue
      }
      lappend read_arrivals [clock_arrival $read_clock]
    }
  }
  if {[llength $read_arrivals]} {
    set read_arrival [expr {[tcl::mathop::+ {*}$read_arrivals] / [llength $read_arrivals]}]
    set flop_arrival [expr {min($flop_arrival, $read_arrival - $sram_read_lead + $sram_advance)}]
  }

  # List the nets above the leaf that clocks most of them, up to the port,
  # keeping only those above the last clock gate
  set leaf [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_nets] 0]]
  set drivers [tree_drivers $leaf]
  set stage_delay [expr {$flop_arrival - [clock_arrival [driver_input [lindex $drivers 0]]]}]
  set candidates {}
  foreach driver $drivers {
    set input [driver_input $driver]
    if {$input eq ""} {
      break
    }
    if {[[$input getNet] getFirstOutput] eq "NULL"} {
      break
    }
    if {[[$driver getMTerm] getName] eq "GCLK"} {
      set candidates {}
    }
    lappend candidates [list [$input getNet] [clock_arrival $input]]
  }
  if {![llength $candidates]} {
    error "cts: no ungated tree net above the registers that launch into [$clock_pin getName]"
  }

  # End the branch in a buffer just outside the macro's halo at the pin
  set pin_box [$clock_pin getBBox]
  set end_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set end_y [expr {[$pin_box yMin] - [dbu [expr {$macro_halo + 2.0}]]}]
  if {[$pin_box yMin] > [[$macro getBBox] yMin] + [dbu 1.0]} {
    set end_y [expr {[$pin_box yMax] + [dbu [expr {$macro_halo + 2.0}]]}]
  }

  # Start from the net whose arrival, with a stage for each buffer of the
  # branch, comes closest to the advance
  set choice 0
  set best_miss 1e9
  set index 0
  foreach candidate $candidates {
    lassign [[[[lindex $candidate 0] getFirstOutput] getInst] getLocation] x y
    set stages [expr {max(1, int(ceil([microns [path_length [branch_path $x $y $end_x $end_y]]] / $sram_spacing)))}]
    set miss [expr {abs($flop_arrival - [lindex $candidate 1] - $stages * $stage_delay - $sram_advance)}]
    if {$miss < $best_miss} {
      set choice $index
      set best_miss $miss
    }
    incr index
  }

  # Connect the pin through its branch
  set name [string map {. _} [$macro getName]]_[string tolower [[$clock_pin getMTerm] getName]]
  lassign [build_branch $name [lindex $candidates $choice 0] $end_x $end_y] buffers net
  $clock_pin connect $net
  dict set hangs $clock_pin [dict create name $name end [list $end_x $end_y] buffers $buffers \
    flops [llength $arrivals] arrival $flop_arrival candidates $candidates choice $choice]
}

# Measure each pin's advance and move the branches that miss it a level up
# or down, two rounds at most
for {set round 0} {1} {incr round} {
  estimate_parasitics -placement
  set moved 0
  dict for {clock_pin hang} $hangs {
    set advance [expr {[dict get $hang arrival] - [clock_arrival $clock_pin]}]
    dict set hangs $clock_pin advance $advance
    set choice [dict get $hang choice]
    if {$round == 2} {
      continue
    } elseif {$advance < $sram_advance - $sram_tolerance && $choice < [llength [dict get $hang candidates]] - 1} {
      incr choice
    } elseif {$advance > $sram_advance + $sram_tolerance && $choice > 0} {
      incr choice -1
    } else {
      continue
    }
    $clock_pin disconnect
    remove_branch [dict get $hang buffers]
    lassign [build_branch [dict get $hang name] [lindex [dict get $hang candidates] $choice 0] {*}[dict get $hang end]] buffers net
    $clock_pin connect $net
    dict set hangs $clock_pin buffers $buffers
    dict set hangs $clock_pin choice $choice
    incr moved
  }
  if {!$moved} {
    break
  }
  puts "cts: round [expr {$round + 1}] moved $moved SRAM clock branches"
}

# Record the branches
set hang_report {}
dict for {clock_pin hang} $hangs {
  lappend hang_report [format "%-44s %d levels above, %d buffers, %3d launching registers, advance %.3f ns" \
    [$clock_pin getName] [expr {[dict get $hang choice] + 1}] [llength [dict get $hang buffers]] \
    [dict get $hang flops] [dict get $hang advance]]
}
foreach line $hang_report {
  puts "cts: $line"
}

# Buffer each clock gate's output where its tree starts far from the gate.
# The gate cell is weak, and the tree builder puts the gated tree's first
# buffer at the centre of its sinks: on routed wires one such branch of run
# R08 had a 1.2 ns edge and arrived 0.7 ns after the rest. A buffer ahead of
# the tree, as in run R09, keeps the builder from building the tree at all.
set gate_reach 100.0
set gate_buffers 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set reach 0
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] load_x load_y
      set reach [expr {max($reach, abs($load_x - $x) + abs($load_y - $y))}]
      lappend pins [sta::find_pin [$iterm getName]]
    }
  }
  if {[microns $reach] <= $gate_reach} {
    continue
  }
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list [microns $x] [microns $y]] \
    -buffer_name clock_gate_buffer_$gate_buffers -net_name clock_gate_net_$gate_buffers
  incr gate_buffers
}
foreach inst [$block getInsts] {
  if {[string match clock_gate_buffer_* [$inst getName]]} {
    [[$inst findITerm X] getNet] setSigType CLOCK
  }
}
puts "cts: $gate_buffers clock gate outputs buffered, whose tree starts over $gate_reach um away"

# Split the tree's nets of more than eight loads, which the kit's fanout
# limit forbids. The builder leaves them at the roots of small or gated
# trees (16 and 32 loads in run R07). Each group of eight loads, taken in
# order of x, gets a buffer at its centre, so every path through the net
# gains the same level.
set clock_fanout 8
set split_nets 0
set wide_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend wide_nets $net
  }
}
foreach net $wide_nets {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
    }
  }
  if {[llength $loads] <= $clock_fanout} {
    continue
  }
  set loads [lmap entry [lsort -integer -index 0 $loads] {lindex $entry 1}]
  set groups [expr {int(ceil(double([llength $loads]) / $clock_fanout))}]
  set size [expr {int(ceil(double([llength $loads]) / $groups))}]
  for {set group 0} {$group < $groups} {incr group} {
    set iterms [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    set location [list [microns [expr {$x / [llength $iterms]}]] [microns [expr {$y / [llength $iterms]}]]]
    set pins [lmap iterm $iterms {sta::find_pin [$iterm getName]}]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location $location \
      -buffer_name clock_split_buffer_${split_nets}_$group -net_name clock_split_${split_nets}_$group
  }
  puts "cts: split [$net getName] of [llength $loads] loads into $groups nets"
  incr split_nets
}
foreach inst [$block getInsts] {
  if {[string match clock_split_buffer_* [$inst getName]]} {
    [[$inst findITerm X] getNet] setSigType CLOCK
  }
}

# Split the leaf nets whose registers lie far apart, then those whose far
# registers still see a slow clock edge
split_wide_leaves clock_wide $max_leaf_span $leaf_group_span
estimate_parasitics -placement
split_slow_leaves clock_leaf

# Move the tree buffers that serve sinks outside a fence out of it, to the
# nearest free point beside the fence. In the strip under the user table
# such a buffer reaches its loads only through the strip's two ends, since
# the table and RE bank 2 cover it on Metal1 to Metal4 (run R19: 198 ps
# clock-pin slew at the typical corner and a port register 0.504 ns off the
# mean arrival).
set macro_boxes {}
foreach macro [find_macros *] {
  set box [$macro getBBox]
  lappend macro_boxes [list [expr {[$box xMin] - [dbu $macro_halo]}] [expr {[$box yMin] - [dbu $macro_halo]}] \
    [expr {[$box xMax] + [dbu $macro_halo]}] [expr {[$box yMax] + [dbu $macro_halo]}]]
}
proc inside_any {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}
set fence_boxes {}
foreach region [$block getRegions] {
  if {[$region getRegionType] eq "EXCLUSIVE"} {
    foreach box [$region getBoundaries] {
      lappend fence_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set core [$block getCoreArea]
set step [dbu 10.0]
set moved_trunks 0
foreach inst [$block getInsts] {
  if {![string match {sg13g2_buf_*} [[$inst getMaster] getName]] || [$inst getGroup] ne "NULL"} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach fence $fence_boxes {
    lassign $fence x0 y0 x1 y1
    if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} {
      continue
    }
    set outside 0
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin_box [$iterm getBBox]
      set load_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set load_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      # Pins of the macros on the fence's edge count as inside
      set reach [dbu $macro_halo]
      if {$load_x < $x0 - $reach || $load_x >= $x1 + $reach || $load_y < $y0 - $reach || $load_y >= $y1 + $reach} {
        incr outside
      }
      incr sum_x $load_x
      incr sum_y $load_y
      incr loads
    }
    if {!$outside} {
      break
    }
    set centre_x [expr {$sum_x / $loads}]
    set centre_y [expr {$sum_y / $loads}]
    set clamped_x [expr {min(max($centre_x, $x0), $x1)}]
    set clamped_y [expr {min(max($centre_y, $y0), $y1)}]

    # Step away from each side of the fence until clear of macros and halos
    set best {}
    foreach {start_x start_y dx dy} [list $clamped_x $y1 0 $step $clamped_x $y0 0 -$step \
      $x0 $clamped_y -$step 0 $x1 $clamped_y $step 0] {
      set point_x [expr {$start_x + $dx}]
      set point_y [expr {$start_y + $dy}]
      while {[inside_any $point_x $point_y $macro_boxes] && [$core xMin] <= $point_x && $point_x <= [$core xMax] \
        && [$core yMin] <= $point_y && $point_y <= [$core yMax]} {
        set point_x [expr {$point_x + $dx}]
        set point_y [expr {$point_y + $dy}]
      }
      if {$point_x < [$core xMin] || $point_x > [$core xMax] || $point_y < [$core yMin] || $point_y > [$core yMax]} {
        continue
      }
      set distance [expr {abs($point_x - $centre_x) + abs($point_y - $centre_y)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $point_x $point_y]
      }
    }
    if {[llength $best]} {
      $inst setLocation [lindex $best 1] [lindex $best 2]
      incr moved_trunks
    }
    break
  }
}
puts "cts: $moved_trunks tree buffers moved out of fences"

# Give the registers and clock gates that a clock net reaches only round a
# macro a buffer of their own on their side of it. The tree builder hangs
# some registers straight on its upper nets, and in run R26 three of them
# sat across a macro from their net's driver: u_re_ingest.u_bank2.addr_q[6]
# in the strip, below the user table, from a buffer above the table, and
# two soft-combiner registers below soft bank 2 from a buffer above that
# bank. Their wires went round the macros' ends, and the extracted
# clock-pin slew at the typical corner reached 256 and 173 ps against
# sign-off's 150 ps, where the placement estimate, which runs straight
# across, saw none of it. The tree's other sinks behind a macro are buffer
# inputs, whose buffers drive their registers over short wires; the new
# buffers do the same. A sink is behind a macro when the path round the
# macros (branch_path, as for the SRAM clock branches) is more than
# detour_limit longer than the straight one. Sinks of a net on the same
# side are grouped while they lie within detour_group of each other.
set detour_limit 100.0
set detour_group 200.0
set detour_nets 0
set detour_sinks 0
set detour_buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $net
  }
}
foreach net $clock_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set driver_box [$driver getBBox]
  set start_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
  set start_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
  set blocked {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set end_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set end_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set straight [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
    # With no clear column between the two, the sink is behind a macro too
    if {[catch {path_length [branch_path $start_x $start_y $end_x $end_y]} length]} {
      set length [expr {$straight + [dbu [expr {2 * $detour_limit}]]}]
    }
    if {[microns [expr {$length - $straight}]] > $detour_limit} {
      lappend blocked [list $end_x $end_y $iterm]
    }
  }
  if {![llength $blocked]} {
    continue
  }
  # Group the blocked sinks in order of x, then of y within a group
  set groups {}
  set group {}
  foreach sink [lsort -integer -index 0 $blocked] {
    if {[llength $group] && ([lindex $sink 0] - [lindex $group end 0] > [dbu $detour_group] ||
        abs([lindex $sink 1] - [lindex $group 0 1]) > [dbu $detour_group])} {
      lappend groups $group
      set group {}
    }
    lappend group $sink
  }
  lappend groups $group
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    set buffer [odb::dbInst_create $block $detour_buffer_master clock_detour_buffer_$detour_sinks]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block clock_detour_$detour_sinks]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf
    foreach sink $group {
      set iterm [lindex $sink 2]
      puts "cts: [$iterm getName] behind a macro from [[$driver getInst] getName], on clock_detour_$detour_sinks"
      $iterm disconnect
      $iterm connect $leaf
    }
    incr detour_sinks
  }
  incr detour_nets
}
puts "cts: $detour_sinks buffers for the sinks of $detour_nets clock nets behind a macro"

# Legalize the tree buffers
legalize

# Count port budgets from the built tree's mean arrival
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_timing "clock tree before repair" $out_dir/tree.rpt

# Repair slew, load and long wires, then setup, then hold with margin at
# both corners
repair_drv
set hold_cells [repair_setup_and_hold 0]
puts "cts: $hold_cells hold cells"

# Legalize the repair and write the stage
legalize
check_placement -verbose
estimate_parasitics -placement
global_connect
write_db $out_dir/cts.odb

# Reports
set handle [open $out_dir/hang.rpt w]
puts $handle [join $hang_report \n]
puts $handle "hold cells $hold_cells"
close $handle
report_stage_timing "clock tree at $::clk_period ns" $out_dir/cts.rpt
report_corner_slack "clock tree" $out_dir/cts.rpt
report_path_classes $out_dir/paths.rpt
report_block_utilization $out_dir/utilization.rpt
save_image -width 1600 $out_dir/cts.png
puts "cts: reports in $out_dir"
