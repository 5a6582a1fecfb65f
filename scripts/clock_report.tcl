# Clock tree report
source flow/config.tcl
source flow/common.tcl

set stage cts
if {[info exists ::env(CLOCK_STAGE)]} {
  set stage $::env(CLOCK_STAGE)
}
set database $build_dir/$stage/$stage.odb
if {[info exists ::env(CLOCK_DB)]} {
  set database $::env(CLOCK_DB)
}
set report_file [file rootname $database]_clock.rpt
set modes {func shift}
set corners {slow typ fast}
set port_window 0.5

# Run a session for each mode and corner, one corner at a time as sign-off
# does, and fail if any of them breaks a limit or stops
if {![info exists ::env(CLOCK_MODE)]} {
  set failed {}
  set handle [open $report_file w]
  foreach mode $modes {
    foreach corner $corners {
      puts "clock: [file tail $database], $mode mode, $corner corner"
      set status [catch {
        exec env CLOCK_MODE=$mode CLOCK_CORNER=$corner CLOCK_DB=$database \
          openroad -no_init -no_splash -exit -threads $threads [info script] 2>@1
      } output]
      set lines [lsearch -all -inline -regexp [split $output \n] {^(clock |FAIL)}]
      if {$status && ![llength [lsearch -all -regexp $lines {^FAIL}]]} {
        lappend lines "FAIL $mode/$corner: the session stopped: [lindex [split [string trim $output] \n] end]"
      }
      if {$status} {
        lappend failed $mode/$corner
      }
      puts $handle [join $lines \n]
      puts [join $lines \n]
    }
  }
  close $handle
  if {[llength $failed]} {
    puts "clock: FAILED in [join $failed {, }], see $report_file"
    exit 1
  }
  puts "clock: every limit met, see $report_file"
  exit 0
}

set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set label "$mode/$corner"

# Note the SDC's slew limits on clock paths and its port delays as it is read
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global clock_slew_limits
  if {"-clock_path" in $args} {
    lappend clock_slew_limits [lindex [lsearch -all -inline -regexp $args {^[0-9.]+([eE][+-]?[0-9]+)?$}] 0]
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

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

# Load the corner, the layout and its parasitics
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
source $platform_dir/setRC.tcl
set_wire_rc -clock -resistance [lindex [clock_wire_rc $platform_dir/setRC.tcl] 0] -capacitance [lindex [clock_wire_rc $platform_dir/setRC.tcl] 1]
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
set spef [file join [file dirname $database] [dict get [list slow slow.spef typ [file tail [file rootname $database]].spef fast fast.spef] $corner]]
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted ([file tail $spef])"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "estimated from the global route"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
sta::worst_slack_cmd max
set block [ord::get_db_block]
puts "clock $label: [file tail $database], parasitics $parasitics"

proc sta_pin {iterm} {
  sta::find_pin [$iterm getName]
}

proc is_gate {inst} {
  expr {[$inst findITerm GCLK] ne "NULL"}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Walk each clock tree from its port through buffers and gates to the sinks
set tree_pins {}
set sinks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [get_full_name [lindex [$clock sources] 0]]
  set frontier [list [[$block findBTerm $port] getNet]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        dict lappend tree_pins $name $iterm
        if {[[$inst getMaster] isBlock]} {
          dict lappend sinks $name [list $iterm macro]
        } elseif {[is_gate $inst]} {
          if {[[$iterm getMTerm] getName] eq "CLK"} {
            dict lappend tree_pins $name [$inst findITerm GCLK]
            lappend next [[$inst findITerm GCLK] getNet]
          }
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
          set output [$inst findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]]
          dict lappend tree_pins $name $output
          if {[$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
          dict lappend sinks $name [list $iterm register]
        }
      }
    }
    set frontier $next
  }
}

# The clock gate a register sits behind, if any
proc gate_above {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
      return ""
    }
    set inst [$output getInst]
    if {[is_gate $inst]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Insertion delay and skew of the registers, at their rising edge
set registers {}
set clock_mean {}
dict for {clock clock_sinks} $sinks {
  set all {}
  set groups {ungated {} gated {}}
  foreach sink $clock_sinks {
    lassign $sink iterm kind
    if {$kind ne "register"} {
      continue
    }
    set pin [sta_pin $iterm]
    set arrival [get_property $pin arrival_max_rise]
    set gate [gate_above $iterm]
    dict set registers [get_full_name $pin] [list $clock $arrival $gate [[$iterm getInst] getName]]
    lappend all $arrival
    dict lappend groups [expr {$gate eq "" ? "ungated" : "gated"}] $arrival
  }
  if {![llength $all]} {
    continue
  }
  dict set clock_mean $clock [mean $all]
  puts [format "clock $label: %-4s %5d registers, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
    $clock [llength $all] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [mean $all] \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  dict for {group values} $groups {
    if {[llength $values]} {
      puts [format "clock $label: %-4s %5d %-7s registers, insertion %.3f to %.3f ns, mean %.3f ns" \
        $clock [llength $values] $group [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values]]
    }
  }
}

# SRAM clock pins against their wrapper's flops. The input flops feed the
# macro and the read data flops sit behind the wrapper's clock gate.
foreach sink [dict get $sinks clk] {
  lassign $sink iterm kind
  if {$kind ne "macro"} {
    continue
  }
  set prefix [string range [[$iterm getInst] getName] 0 end-[string length .u_macro]]
  set inputs {}
  set outputs {}
  dict for {pin facts} $registers {
    lassign $facts clock arrival gate inst
    if {$gate eq "$prefix.u_rdata_gate.u_cell"} {
      lappend outputs $arrival
    } elseif {$gate eq "" && [string match $prefix.* $inst]} {
      lappend inputs $arrival
    }
  }
  set arrival [get_property [sta_pin $iterm] arrival_max_rise]
  set line [format "clock $label: SRAM %-38s at %.3f ns" [get_full_name [sta_pin $iterm]] $arrival]
  if {[llength $inputs]} {
    append line [format ", %.3f ns ahead of %d input flops" [expr {[mean $inputs] - $arrival}] [llength $inputs]]
  }
  if {[llength $outputs]} {
    append line [format ", %.3f ns ahead of %d read data flops" [expr {[mean $outputs] - $arrival}] [llength $outputs]]
  }
  puts $line
}

# Registers on port paths against their clock's mean arrival. Only ports with
# an input or output delay count, because the reset ports' bounds ignore
# clock latency.
set port_registers {}
foreach port [get_ports *] {
  if {![dict exists $delayed_ports [get_full_name $port]]} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    foreach path_end [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
      if {[$path_end is_check]} {
        set clock_pin "[get_full_name [get_cells -of_objects [get_property $path_end endpoint]]]/CLK"
        dict lappend port_registers $clock_pin [get_full_name $port]
      }
    }
  } else {
    foreach path_end [find_timing_paths -to $port -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
      # Take the launching register's clock pin. The startpoint is its Q pin,
      # which the register table does not hold, so output registers went
      # uncounted before (156 of R19's 196 clk port registers were counted).
      if {[$path_end is_output_delay]} {
        set startpoint [get_full_name [get_property $path_end startpoint]]
        set register [get_cells -quiet -of_objects [get_pins -quiet $startpoint]]
        if {[llength $register]} {
          dict lappend port_registers "[get_full_name $register]/CLK" [get_full_name $port]
        }
      }
    }
  }
}
dict for {clock mean_arrival} $clock_mean {
  set offsets {}
  dict for {pin ports} $port_registers {
    if {[dict exists $registers $pin] && [lindex [dict get $registers $pin] 0] eq $clock} {
      set offset [expr {[lindex [dict get $registers $pin] 1] - $mean_arrival}]
      lappend offsets [list [expr {abs($offset)}] $offset $pin [lindex $ports 0]]
    }
  }
  if {![llength $offsets]} {
    puts "clock $label: $clock has no register on a port path"
    continue
  }
  set offsets [lsort -real -index 0 -decreasing $offsets]
  lassign [lindex $offsets 0] distance offset pin port
  set over 0
  foreach row $offsets {
    if {[lindex $row 0] > $port_window} {
      incr over
    }
  }
  set line [format "clock $label: %-4s %d port registers, worst %+.3f ns from the mean at %s (port %s)" \
    $clock [llength $offsets] $offset $pin $port]
  puts $line
  if {$over} {
    puts [format "FAIL $label: %d %s port registers lie over %.3f ns from the mean arrival" $over $clock $port_window]
    set failed 1
  }
}

# Slew at every pin of the clock trees, against the SDC's clock path limit
set slew_limit ""
if {[llength $clock_slew_limits]} {
  set slew_limit [tcl::mathfunc::min {*}$clock_slew_limits]
}
dict for {clock iterms} $tree_pins {
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach iterm $iterms {
    set pin [sta_pin $iterm]
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew_limit ne "" && $slew > $slew_limit} {
      incr over
    }
  }
  set register_slews {}
  foreach sink [dict get $sinks $clock] {
    lassign $sink iterm kind
    if {$kind eq "register"} {
      lappend register_slews [get_property [sta_pin $iterm] slew_max]
    }
  }
  if {[llength $register_slews]} {
    puts [format "clock $label: %-4s register clock pins, worst slew %.3f ns" \
      $clock [tcl::mathfunc::max {*}$register_slews]]
  }
  if {[info exists ::env(CLOCK_SLOW_PINS)]} {
    foreach sink [dict get $sinks $clock] {
      lassign $sink iterm kind
      set slew [get_property [sta_pin $iterm] slew_max]
      if {$kind eq "register" && $slew > $::env(CLOCK_SLOW_PINS)} {
        set driver [[$iterm getNet] getFirstOutput]
        puts [format "clock $label: slow edge %.3f ns at %s, net %s of %d pins driven by %s" $slew [$iterm getName] \
          [[$iterm getNet] getName] [llength [[$iterm getNet] getITerms]] [[[$driver getInst] getMaster] getName]]
      }
    }
  }
  set limit_text "no SDC limit"
  if {$slew_limit ne ""} {
    set limit_text [format "SDC limit %.3f ns" $slew_limit]
  }
  puts [format "clock $label: %-4s %5d tree pins, worst slew %.3f ns at %s, %s" \
    $clock [llength $iterms] $worst $worst_pin $limit_text]
  if {$over} {
    puts [format "FAIL $label: %d %s tree pins over the SDC's clock slew limit of %.3f ns" $over $clock $slew_limit]
    set failed 1
  }
}

if {[info exists failed]} {
  exit 1
}
