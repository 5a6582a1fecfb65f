# Test of the congestion report reader of the incremental global route
# (congestion_boxes in flow/incremental.tcl), which picks the gcells whose
# nets are ripped up when a repair's reroute overflows: every entry gives
# one box in database units, an entry without a box and a missing report
# stop it. Run: make flow-tests
source flow/config.tcl
source flow/common.tcl
source flow/incremental.tcl

set failures 0
proc expect {label condition} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "flow-tests: $label: passed"
  } else {
    puts "flow-tests: $label: FAILED"
    incr failures
  }
}

proc write_report {text} {
  set file [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] congestion_boxes_[pid].rpt]
  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
  return $file
}

# Entries as the global router writes them (run R29, post-route pass 1)
set file [write_report {violation type: Horizontal congestion
	srcs: net:net31149
	comment: capacity:0 usage:1 overflow:1
	bbox = (885.6000, 892.8000) - (892.8000, 900.0000) on Layer -
violation type: Horizontal congestion
	srcs: net:_22278_ net:u_hop_tracker.read_select\[38\] net:net30500 net:net27649
	comment: capacity:3 usage:4 overflow:1
	bbox = (864.0000, 921.6000) - (871.2000, 928.8000) on Layer -
violation type: Vertical congestion
	srcs: net:net31149
	comment: capacity:0 usage:1 overflow:1
	bbox = (885.6000, 892.8000) - (892.8000, 900.0000) on Layer -
}]
set boxes [congestion_boxes $file]
expect "boxes read in database units, repeats merged" {$boxes eq {{864000 921600 871200 928800} {885600 892800 892800 900000}}}

# A bad input: an entry whose box line is not there
set file [write_report {violation type: Horizontal congestion
	srcs: net:net31149
	comment: capacity:0 usage:1 overflow:1
violation type: Horizontal congestion
	srcs: net:net27508
	comment: capacity:0 usage:1 overflow:1
	bbox = (835.2000, 864.0000) - (842.4000, 871.2000) on Layer -
}]
expect "an entry without a box stops the reader" {[catch {congestion_boxes $file} message] && [string match "*2 entries, 1 boxes*" $message]}

set file [write_report {}]
expect "an empty report stops the reader" {[catch {congestion_boxes $file} message]}
file delete $file
expect "a missing report stops the reader" {[catch {congestion_boxes $file} message] && [string match "*not written*" $message]}

if {$failures} {
  puts "flow-tests: $failures FAILED"
  exit 1
}
puts "flow-tests: all passed"
exit 0
