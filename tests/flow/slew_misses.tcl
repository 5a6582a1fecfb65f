# Test of the post-route stage's slew and load report reader (limit_misses
# in flow/incremental.tcl) on written report text, with no database: a pin
# within 2% of its limit is taken, a pin under that is not, and a line that
# the reader does not understand stops it. Run: make flow-tests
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

# Stand in for the timer's report with the lines of a given text
set report_text ""
proc report_check_types {args} {
  global report_text
  puts -nonewline $report_text
}

# A report as the timer writes it, with four digits (cases of run R26)
set report_text {max slew

Pin                                    Limit    Slew   Slack
------------------------------------------------------------
_53948_/C                               1.0000    1.0031   -0.0031 (VIOLATED)
u_hop_tracker.u_user_table.u_macro/A_DIN[19]    0.5952    0.5955   -0.0003 (VIOLATED)
u_hop_tracker.u_user_table.u_macro/A_DIN[14]    0.5952    0.5865    0.0087 (MET)
u_hop_tracker.u_user_table.u_macro/A_DIN[17]    0.5952    0.5700    0.0252 (MET)
u_equalizer.u_pair_gate.u_cell/SCE      1.0000    0.9700    0.0300 (MET)
}
set misses [slew_misses]
set pins [lmap miss $misses {lindex $miss 0}]
expect "violations taken" {"_53948_/C" in $pins && "u_hop_tracker.u_user_table.u_macro/A_DIN[19]" in $pins}
expect "a pin 1.5% under its limit taken" {"u_hop_tracker.u_user_table.u_macro/A_DIN[14]" in $pins}
expect "pins 3% under their limits left" {[llength $pins] == 3}

# A load report (case of run R27)
set report_text {max capacitance

Pin                                    Limit     Cap   Slack
------------------------------------------------------------
u_re_ingest.u_bank2.u_macro/A_DOUT[27]    0.0640    0.0700   -0.0060 (VIOLATED)
u_re_ingest.u_bank2.u_macro/A_DOUT[30]    0.0640    0.0600    0.0040 (MET)
}
set pins [lmap miss [capacitance_misses] {lindex $miss 0}]
expect "a load miss taken, a pin 6% under left" {[llength $pins] == 1 && [lindex $pins 0] eq {u_re_ingest.u_bank2.u_macro/A_DOUT[27]}}

# A bad input: a line with a field more than the reader knows
set report_text {max slew

Pin                                    Limit    Slew   Slack
------------------------------------------------------------
_1_/A                                   1.0000    1.2000   -0.2000 (VIOLATED) slow
}
expect "an unknown line stops the reader" {[catch {slew_misses} message] && [string match "*not understood*" $message]}

if {$failures} {
  puts "flow-tests: $failures FAILED"
  exit 1
}
puts "flow-tests: all passed"
exit 0
