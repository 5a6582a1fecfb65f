# Integration figures
source flow/config.tcl
source flow/common.tcl

# Take the final folder and the output file
if {![info exists ::env(FINAL_DIR)] || ![info exists ::env(OUT)]} {
  error "integration: set FINAL_DIR to the final stage's folder and OUT to the figures file"
}
set final_dir $::env(FINAL_DIR)
set database $final_dir/final.odb
set corner_spefs {slow slow.spef typ final.spef fast fast.spef}
set clock_ports [dict keys $scan_clocks]

# Time each corner in a session of its own, because with several corners
# loaded the fast corner can take the slow delays. The layout figures get a
# session too, without parasitics.
if {![info exists ::env(INTEGRATION_PART)]} {
  file delete -force $::env(OUT)
  foreach file [list $database {*}[lmap spef [dict values $corner_spefs] {file join $final_dir $spef}]] {
    if {![file readable $file]} {
      error "integration: $file is missing"
    }
  }
  set figures [list "Integration figures of [file normalize $database]"]
  foreach part {layout slow typ fast} {
    puts "integration: $part session on $database"
    set start [clock seconds]
    set status [catch {
      exec env INTEGRATION_PART=$part openroad -no_init -no_splash -exit -threads [thread_count] [info script] 2>@1
    } output]
    set lines [split $output \n]
    set part_figures [lsearch -all -inline -regexp $lines {^figure }]
    if {$status || ![llength $part_figures]} {
      puts [join [lsearch -all -inline -regexp $lines {^(integration|Error|\[ERROR)}] \n]
      error "integration: the $part session stopped"
    }
    puts [join [lsearch -all -inline -regexp $lines {^integration}] \n]
    foreach line $part_figures {
      set text [string range $line [string length "figure "] end]
      puts "  $text"
      lappend figures $text
    }
    puts "integration: $part session took [expr {[clock seconds] - $start}] s"
  }

  # Check that the insertion delay falls from slow to typical to fast
  foreach clock $clock_ports {
    set means {}
    foreach corner {slow typ fast} {
      set line [lsearch -inline -regexp $figures "^clock $corner $clock: \\d+ registers"]
      if {![regexp {mean (\S+) ns} $line -> mean]} {
        error "integration: no $clock insertion delay at the $corner corner"
      }
      lappend means $mean
    }
    lassign $means slow typ fast
    if {!($slow > $typ && $typ > $fast && $fast > 0.0)} {
      error "integration: $clock mean insertion delay does not fall from slow to fast ([join $means {, }] ns), so a corner was timed with the wrong delays"
    }
  }

  # Write the figures
  set handle [open $::env(OUT) w]
  puts $handle [join $figures \n]
  close $handle
  puts "integration: figures in $::env(OUT)"
  exit 0
}

set part $::env(INTEGRATION_PART)
set corner [expr {$part eq "layout" ? "slow" : $part}]

# Mark a line for the figures file
proc figure {text} {
  puts "figure $text"
}

# Note the ports that the SDC gives an input or output delay as it is read
set delayed_ports {}
foreach command {set_input_delay set_output_delay} {
  rename $command sdc_$command
  proc $command {args} [format {
    global delayed_ports
    foreach port [lindex $args end] {
      dict set delayed_ports [get_full_name $port] 1
    }
    uplevel 1 [list sdc_%s {*}$args]
  } $command]
}
suppress_message STA 1010

# Load one corner's Liberty and the final database
define_corners $corner
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_db $database
set block [ord::get_db_block]
puts "integration: $part session, [file tail $database] with the $corner Liberty"

# Find the registers of each clock port, from the port through buffers,
# inverters and clock gates as the clock report walks the tree
proc clock_registers {} {
  global block clock_ports
  set found {}
  foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "integration: no clock port $port"
    }
    set frontier [list [$bterm getNet]]
    while {[llength $frontier]} {
      set next {}
      foreach net $frontier {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master [$inst getMaster]
          set pin [[$iterm getMTerm] getName]
          if {[$master isBlock]} {
            continue
          } elseif {[$inst findITerm GCLK] ne "NULL"} {
            if {$pin eq "CLK"} {
              lappend next [[$inst findITerm GCLK] getNet]
            }
          } elseif {[regexp {^sg13g2_(buf|inv)_} [$master getName] -> kind]} {
            set output [$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]]
            if {[$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          } elseif {$pin eq "CLK"} {
            dict lappend found $port $iterm
          }
        }
      }
      set frontier $next
    }
    if {![dict exists $found $port]} {
      error "integration: clock port $port reaches no register"
    }
  }
  return $found
}

# Coordinates and ranges
proc microns_from {units origin} {
  microns [expr {$units - $origin}]
}

proc span {values} {
  format "%.2f to %.2f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

if {$part eq "layout"} {

  # Report the die and core in die coordinates
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set x0 [$die xMin]
  set y0 [$die yMin]
  set die_width [microns [$die dx]]
  set die_height [microns [$die dy]]
  figure [format "die: %.2f x %.2f um, %.3f mm2" $die_width $die_height [expr {$die_width * $die_height / 1e6}]]
  figure [format "core: %.2f x %.2f um, from (%.2f, %.2f) to (%.2f, %.2f) um" [microns [$core dx]] [microns [$core dy]] \
    [microns_from [$core xMin] $x0] [microns_from [$core yMin] $y0] [microns_from [$core xMax] $x0] [microns_from [$core yMax] $y0]]

  # Sort the signal pins into the groups of the integration notes
  set groups {
    {clk rst_n}
    {re_*}
    {job_*}
    {scan_mode scan_en scan_in*}
    {res_*}
    {pclk presetn}
    {apb_*}
    {scan_out*}
  }
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set members {}
  set edge_ys {}
  set shapes {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set matches {}
    foreach group $groups {
      foreach pattern $group {
        if {[string match $pattern $name]} {
          lappend matches $group
          break
        }
      }
    }
    if {[llength $matches] != 1} {
      error "integration: pin $name falls in [llength $matches] pin groups"
    }
    set box [$bterm getBBox]
    if {[$box dx] == 0 || [$box dy] == 0} {
      error "integration: pin $name has no placed shape"
    }
    set edge [expr {([$box xMin] + [$box xMax]) / 2 < $middle ? "west" : "east"}]
    set y [microns_from [expr {([$box yMin] + [$box yMax]) / 2.0}] $y0]
    dict lappend members [lindex $matches 0] [list $name $edge $y]
    dict lappend edge_ys $edge $y
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        dict incr shapes [format "%s %.2f x %.2f um" [[$shape getTechLayer] getName] [microns [$shape getDX]] [microns [$shape getDY]]]
      }
    }
  }
  dict for {shape count} $shapes {
    figure "pin shapes: $count on $shape"
  }
  foreach edge {west east} {
    if {![dict exists $edge_ys $edge]} {
      error "integration: no signal pin on the $edge edge"
    }
    set ys [dict get $edge_ys $edge]
    figure "pins $edge: [llength $ys] pins, y [span $ys] um"
  }

  # Give each group its edge, count and span
  foreach group $groups {
    if {![dict exists $members $group]} {
      error "integration: no pin matches $group"
    }
    set pins [dict get $members $group]
    set edges [lsort -unique [lmap pin $pins {lindex $pin 1}]]
    if {[llength $edges] != 1} {
      error "integration: pins $group lie on both edges"
    }
    set ys [lmap pin $pins {lindex $pin 2}]
    set line "pins $group: [lindex $edges 0], [llength $pins] pins, y [span $ys] um"
    if {[llength $pins] <= 2} {
      append line " ([join [lmap pin $pins {format "%s %.2f" [lindex $pin 0] [lindex $pin 2]}] {, }])"
    }
    figure $line
  }

  # Measure the supply straps on the top layer of the grid
  set strap_layer TopMetal1
  foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
      error "integration: no supply pin $net"
    }
    set centres {}
    set widths {}
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        if {[[$shape getTechLayer] getName] eq $strap_layer} {
          lappend centres [microns_from [expr {([$shape xMin] + [$shape xMax]) / 2.0}] $x0]
          lappend widths [microns [$shape getDX]]
        }
      }
    }
    set centres [lsort -real -unique $centres]
    if {[llength $centres] < 2} {
      error "integration: $net has [llength $centres] $strap_layer straps"
    }
    set widths [lsort -unique [lmap width $widths {format %.2f $width}]]
    figure [format "supply %s: %d %s straps, %s um wide, x %.2f to %.2f um, pitch %.2f um" $net [llength $centres] \
      $strap_layer [join $widths " and "] [lindex $centres 0] [lindex $centres end] \
      [expr {([lindex $centres end] - [lindex $centres 0]) / ([llength $centres] - 1)}]]
  }

  # Count the flip-flops of each clock
  set clock_of {}
  dict for {clock iterms} [clock_registers] {
    foreach iterm $iterms {
      dict set clock_of [[$iterm getInst] getName] $clock
    }
    figure "flip-flops $clock: [llength $iterms]"
  }
  figure "flip-flops: [dict size $clock_of] in all"

  # Sort the masters into scan flops, buffers and inverters
  set roles {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $roles $name]} {
      continue
    }
    set cell [sta::find_liberty_cell $name]
    set role other
    if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
      set role scan_flop
    } elseif {$cell ne "NULL" && [$cell is_buffer]} {
      set role buffer
    } elseif {$cell ne "NULL" && [$cell is_inverter]} {
      set role inverter
    }
    dict set roles $name $role
  }

  # Collect the scan data pins and scan outputs that a net reaches through
  # buffers and inverters, as the scan trace does
  proc scan_loads {net} {
    global roles
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        switch [dict get $roles [[$inst getMaster] getName]] {
          scan_flop {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
              lappend found [list flop $inst]
            }
          }
          buffer - inverter {
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal]} {
                lappend queue [$output getNet]
              }
            }
          }
        }
      }
    }
    return $found
  }

  # Trace each chain from scan_in[i] to scan_out[i]
  set chain_count [tcl::mathop::+ {*}[dict values $scan_clocks]]
  set on_chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    if {$in_port eq "NULL" || [$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
      error "integration: chain $chain has no scan_in or scan_out port"
    }
    set loads [scan_loads [$in_port getNet]]
    set from "scan_in\[$chain\]"
    set clocks {}
    set length 0
    while 1 {
      if {[llength $loads] != 1} {
        error "integration: chain $chain reaches [llength $loads] scan data pins or scan outputs after $from"
      }
      lassign [lindex $loads 0] kind target
      if {$kind eq "port"} {
        if {$target ne "scan_out\[$chain\]"} {
          error "integration: chain $chain ends on $target"
        }
        break
      }
      set from [$target getName]
      if {[dict exists $on_chains $from]} {
        error "integration: chain $chain reaches $from a second time"
      }
      dict set on_chains $from $chain
      incr length
      dict incr clocks [expr {[dict exists $clock_of $from] ? [dict get $clock_of $from] : "no clock port"}]
      set loads {}
      foreach pin {Q Q_N} {
        set iterm [$target findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          lappend loads {*}[scan_loads [$iterm getNet]]
        }
      }
    }
    if {[dict size $clocks] == 1} {
      figure "scan chain $chain: $length flip-flops on [lindex [dict keys $clocks] 0]"
    } else {
      figure "scan chain $chain: $length flip-flops on [join [lmap {clock count} $clocks {format "%s (%d)" $clock $count}] {, }]"
    }
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[dict get $roles [[$inst getMaster] getName]] eq "scan_flop"} {
      incr scan_flops
    }
  }
  figure "scan chains: [dict size $on_chains] of $scan_flops scan flip-flops on chains"
  exit 0
}

# Read the functional constraints and this corner's extraction
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set spef $final_dir/[dict get $corner_spefs $corner]
puts "integration: reading $spef"
read_spef $spef

# Read the late arrival at every register's clock pin, by clock
set registers [clock_registers]
proc arrivals {} {
  global registers arrival_of
  set by_clock {}
  dict for {clock iterms} $registers {
    foreach iterm $iterms {
      set pin [sta::find_pin [$iterm getName]]
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]} {
        error "integration: no clock arrival at [$iterm getName]"
      }
      dict set arrival_of [get_full_name $pin] [list $clock $arrival]
      dict lappend by_clock $clock $arrival
    }
  }
  return $by_clock
}

# Report the insertion delay with the SDC's derate
set derated [arrivals]
dict for {clock values} $derated {
  figure [format "clock %s %s: %d registers, late arrival with derate, mean %.3f ns, %.3f to %.3f ns" $corner $clock \
    [llength $values] [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Report the worst output slack of each check
foreach {kind check} {max setup min hold} {
  set path_ends [find_timing_paths -to [all_outputs] -path_delay $kind -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $path_ends]} {
    error "integration: no $check path to an output at the $corner corner"
  }
  set worst [lindex $path_ends 0]
  figure [format "outputs %s: worst %s slack %.3f ns at %s" $corner $check \
    [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
}

if {$corner ne "slow"} {
  exit 0
}

# Find the registers on port paths. Only ports with an input or output delay
# count, because the reset ports' bounds ignore clock latency. The timer
# names a register's Q pin as the startpoint of an output path, so both
# kinds are keyed by the register's clock pin. Clock gate enables and SRAM
# pins end some input paths and are left out, as they are no registers.
set port_registers {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![dict exists $delayed_ports $name]} {
    continue
  }
  set cells {}
  if {[get_property $port direction] eq "input"} {
    foreach path_end [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
      if {[$path_end is_check]} {
        lappend cells [get_cells -of_objects [get_property $path_end endpoint]]
      }
    }
  } else {
    foreach path_end [find_timing_paths -to $port -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
      if {[$path_end is_output_delay]} {
        lappend cells [get_cells -of_objects [get_property $path_end startpoint]]
      }
    }
  }
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm GCLK] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    dict lappend port_registers "[get_full_name $cell]/CLK" $name
  }
}
if {![dict size $port_registers]} {
  error "integration: no register on a port path"
}

# Find each clock's port register farthest from its mean arrival
proc port_distance {by_clock} {
  global port_registers arrival_of
  set found {}
  dict for {clock values} $by_clock {
    set mean_arrival [mean $values]
    set worst {}
    set count 0
    dict for {pin ports} $port_registers {
      if {![dict exists $arrival_of $pin]} {
        error "integration: port register $pin is on no clock tree"
      }
      lassign [dict get $arrival_of $pin] pin_clock arrival
      if {$pin_clock ne $clock} {
        continue
      }
      incr count
      set offset [expr {$arrival - $mean_arrival}]
      if {![llength $worst] || abs($offset) > abs([lindex $worst 0])} {
        set worst [list $offset $pin [lindex $ports 0]]
      }
    }
    if {!$count} {
      error "integration: no $clock register on a port path"
    }
    dict set found $clock [list $count {*}$worst]
  }
  return $found
}
set late_distance [port_distance $derated]

# Measure again without derate, which is the mean that the port budgets
# count from and that sign-off holds the port registers to
unset_timing_derate
set plain [arrivals]
set plain_distance [port_distance $plain]
dict for {clock values} $plain {
  figure [format "clock slow %s: mean arrival without derate %.3f ns" $clock [mean $values]]
  lassign [dict get $plain_distance $clock] count offset pin port
  lassign [lrange [dict get $late_distance $clock] 1 2] late_offset late_pin
  set line [format "port registers slow %s: %d, worst %+.3f ns from the mean without derate at %s (port %s), %+.3f ns with late derate" \
    $clock $count $offset $pin $port $late_offset]
  if {$late_pin ne $pin} {
    append line " at $late_pin"
  }
  figure $line
}
