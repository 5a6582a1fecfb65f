# Flow slack against sign-off's on the worst endpoints
source flow/config.tcl
source flow/common.tcl

set database $::env(AGREE_DB)
set signoff_dir $::env(AGREE_SIGNOFF)
set count 20
set tolerance 0.050
if {[info exists ::env(AGREE_TOLERANCE)]} {
  set tolerance $::env(AGREE_TOLERANCE)
}
set report_file [file rootname $database]_agreement.rpt
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}

# Run a session for each mode and corner, one corner loaded at a time
if {![info exists ::env(AGREE_MODE)]} {
  set handle [open $report_file w]
  set failed 0
  foreach mode {func shift} {
    foreach {corner signoff_corner} $corner_names {
      set status [catch {
        exec env AGREE_MODE=$mode AGREE_CORNER=$corner AGREE_SIGNOFF_CORNER=$signoff_corner \
          openroad -no_init -no_splash -exit -threads 2 [info script] 2>@1
      } output]
      set lines [lsearch -all -inline -regexp [split $output \n] {^(agree|FAIL)}]
      set fail_lines [lsearch -all -regexp $lines {^FAIL}]
      if {($status && ![llength $fail_lines]) || ![llength $lines]} {
        lappend lines "FAIL $mode/$corner: the session stopped: [lindex [split [string trim $output] \n] end]"
        set failed 1
      }
      if {[llength $fail_lines]} {
        set failed 1
      }
      puts $handle [join $lines \n]
      puts [join $lines \n]
    }
  }
  set summary "agree: [expr {$failed ? {FAIL} : {PASS}}] within $tolerance ns on the worst $count endpoints of each mode, corner and check"
  puts $handle $summary
  close $handle
  puts $summary
  exit $failed
}

set mode $::env(AGREE_MODE)
set corner $::env(AGREE_CORNER)
set tsv $signoff_dir/timing/$mode/$::env(AGREE_SIGNOFF_CORNER)/sta.tsv
if {![file readable $tsv]} {
  puts "FAIL $mode/$corner: $tsv is missing"
  exit 1
}

# Read one corner, the mode's constraints and the flow's extraction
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
set ::clock_tree_built 1
set spef [file dirname $database]/$corner.spef

# Read the parasitics before the constraints, so that the port budgets count
# from the register that sign-off takes on the same wires, and again after
# them, since a load set after the SPEF is timed wrongly until it is read again
read_spef $spef
if {$mode eq "func"} {
  read_sdc constraints/func.sdc
} else {
  read_sdc constraints/shift.sdc
}
set_propagated_clock [all_clocks]
read_spef $spef
foreach name [array names ::clock_arrival::chosen] {
  puts "agree $mode/$corner reference [join [split $name ,] { }]"
}

# Take sign-off's worst endpoints of each check and time them here. The port
# checks take the output ports and the registers whose worst path starts at
# an input port.
set failed 0
foreach {kind check property} {max setup slack_max min hold slack_min max "port setup" slack_max min "port hold" slack_min} {
  set rows {}
  set handle [open $tsv]
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $kind} {
      continue
    }
    set row_check [lindex $fields 2]
    set startpoint [lindex $fields 6]
    if {$check eq $row_check} {
      lappend rows [list [lindex $fields 4] [lindex $fields 5]]
    } elseif {[string match "port *" $check] && ($row_check eq "output [lindex $check 1]"
        || ($row_check eq [lindex $check 1] && ![string match */* $startpoint]))} {
      lappend rows [list [lindex $fields 4] [lindex $fields 5]]
    }
  }
  close $handle
  if {![llength $rows]} {
    puts "FAIL $mode/$corner: no $check rows in $tsv"
    exit 1
  }
  set worst_difference 0.0
  foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]] {
    lassign $row signoff_slack endpoint
    set pin [get_pins -quiet $endpoint]
    if {![llength $pin]} {
      set pin [get_ports -quiet $endpoint]
    }
    if {![llength $pin]} {
      puts "FAIL $mode/$corner: endpoint $endpoint not found"
      exit 1
    }
    set flow_slack [get_property $pin $property]
    set difference [expr {$flow_slack - $signoff_slack}]
    set worst_difference [expr {max($worst_difference, abs($difference))}]
    puts [format "agree %s/%s %s %-60s sign-off %8.3f flow %8.3f difference %+.3f" \
      $mode $corner $check $endpoint $signoff_slack $flow_slack $difference]
  }
  puts [format "agree %s/%s %s: worst difference over %d endpoints %.3f ns" $mode $corner $check \
    [expr {min($count, [llength $rows])}] $worst_difference]
  if {$worst_difference > $tolerance} {
    puts [format "FAIL %s/%s %s: worst difference %.3f ns is over %.3f ns" $mode $corner $check $worst_difference $tolerance]
    set failed 1
  }
}
exit $failed
