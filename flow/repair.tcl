# Timing repair and slack by corner

# Rebuffer cells that drive only another rebuffer cell, or are driven by one
proc rebuffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
      lappend chained [$inst getName] [[$driver getInst] getName]
    }
  }
  lsort -unique $chained
}

# Repair setup, then hold with margin at both corners, and return the number
# of cells that hold repair added. Setup repair can string dozens of
# rebuffer cells on one path and then fail on it, so the chains are stripped
# and setup is repaired again without new buffers. Once nets are routed,
# remove_buffers crashes the router, so the chains then stay. Buffering is
# still needed there, because routed wires put long nets behind small
# drivers (a clock gate's enable on 0.15 pF in run R08).
proc repair_setup_and_hold {routed} {
  global setup_margin hold_margin
  set block [ord::get_db_block]
  if {$routed} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
  } else {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
    # remove_buffers strips every buffer, the clock trees too, when it gets
    # no name, so it runs only with a list
    set chained [rebuffer_chains]
    puts "repair: [llength $chained] chained rebuffer cells"
    if {[llength $chained]} {
      remove_buffers {*}$chained
      repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -verbose
    }
  }

  set cells_before [llength [$block getInsts]]
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0 -verbose
  expr {[llength [$block getInsts]] - $cells_before}
}

# Setup and hold slack at each analysis corner, appended to a report
proc report_corner_slack {label file} {
  global analysis_corners
  set handle [open $file a]
  foreach corner $analysis_corners {
    set scene [get_scenes $corner]
    set line [format "%s at %s: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    puts "report: $line"
    puts $handle $line
  }
  close $handle
}
