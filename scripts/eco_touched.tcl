# ECO disturbance count

# Print the verdict and leave with its status
proc conclude {verdict {reason ""}} {
  if {$reason ne ""} {
    puts "eco-touched: $reason"
  }
  puts "eco-touched: $verdict"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Read a database into a session database of its own and return its block
proc open_block {label path} {
  if {![file readable $path]} {
    conclude FAIL "cannot read the $label database $path"
  }
  puts "eco-touched: reading $label $path"
  set database [odb::dbDatabase_create]
  if {[catch {odb::read_db $database $path} message]} {
    conclude FAIL "cannot read $path: $message"
  }
  set chip [$database getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    conclude FAIL "$path holds no block"
  }
  return [$chip getBlock]
}

# Record master, origin, orientation and class of every instance but fill.
# Taps, antenna diodes and the SRAMs count like any other cell.
proc instance_records {block} {
  set records {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    lassign [$inst getOrigin] x y
    dict set records [$inst getName] [list [$master getName] $x $y [$inst getOrient] [$master getType]]
  }
  return $records
}

# Print a figure with its first few names
proc report_names {label names} {
  set line "eco-touched: $label [llength $names]"
  if {[llength $names] > 0} {
    append line " (first: [join [lrange [lsort $names] 0 4] {, }])"
  }
  puts $line
}

# Settings
foreach name {START_ODB ECO_ODB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    conclude FAIL "$name is not set"
  }
}
set limit_percent 3.0
if {[info exists ::env(TOUCH_LIMIT_PCT)]} {
  set limit_percent $::env(TOUCH_LIMIT_PCT)
}
if {![string is double -strict $limit_percent] || $limit_percent <= 0} {
  conclude FAIL "TOUCH_LIMIT_PCT is not a positive number: $limit_percent"
}

# Read both databases
set start_cells [instance_records [open_block start $::env(START_ODB)]]
set eco_cells [instance_records [open_block eco $::env(ECO_ODB)]]
set start_count [dict size $start_cells]
if {$start_count == 0} {
  conclude FAIL "the start database holds no instance but fill"
}

# Break the start count down by class
set classes {}
dict for {name record} $start_cells {
  dict incr classes [lindex $record 4]
}
set breakdown {}
dict for {class count} $classes {
  lappend breakdown "$count $class"
}
puts "eco-touched: start instances $start_count, fill aside ([join $breakdown {, }])"
puts "eco-touched: eco instances [dict size $eco_cells], fill aside"

# Compare by name
set added {}
set removed {}
set resized {}
set moved {}
set changed {}
dict for {name record} $eco_cells {
  if {![dict exists $start_cells $name]} {
    lappend added $name
  }
}
dict for {name record} $start_cells {
  if {![dict exists $eco_cells $name]} {
    lappend removed $name
    continue
  }
  lassign $record master x y orient
  lassign [dict get $eco_cells $name] new_master new_x new_y new_orient
  if {$master ne $new_master} {
    lappend resized $name
    dict set changed $name 1
  }
  # A cell moved one row into a flipped row can keep its origin, so the
  # orientation is compared as well
  if {$x != $new_x || $y != $new_y || $orient ne $new_orient} {
    lappend moved $name
    dict set changed $name 1
  }
}
set touched [expr {[llength $added] + [llength $removed] + [dict size $changed]}]
set share [expr {100.0 * $touched / $start_count}]

# Report the figures
report_names added $added
report_names removed $removed
report_names resized $resized
report_names moved $moved
puts [format "eco-touched: touched %d of %d instances, %.3f%% (limit %s%%)" $touched $start_count $share $limit_percent]

# Sign-off's goal adds the four counts, so a cell both resized and moved
# counts twice there; the limit holds for that sum too
set listed [expr {[llength $added] + [llength $removed] + [llength $resized] + [llength $moved]}]
set listed_share [expr {100.0 * $listed / $start_count}]
puts [format "eco-touched: added + removed + resized + moved %d, %.3f%% of %d" $listed $listed_share $start_count]

# Macros are frozen, so any change to one fails on its own
set macros {}
foreach name [concat $added $removed [dict keys $changed]] {
  foreach side [list $start_cells $eco_cells] {
    if {[dict exists $side $name] && [lindex [dict get $side $name] 4] eq "BLOCK"} {
      dict set macros $name 1
    }
  }
}
report_names "macros touched" [dict keys $macros]

if {[dict size $macros] > 0} {
  conclude FAIL "a frozen macro was added, removed, resized or moved"
}
if {$share > $limit_percent} {
  conclude FAIL [format "%.3f%% touched is over the limit of %s%%" $share $limit_percent]
}
if {$listed_share > $limit_percent} {
  conclude FAIL [format "the four counts add up to %.3f%%, over the limit of %s%%" $listed_share $limit_percent]
}

# Sign-off's goal divides by a count typed into the ECO configuration, which
# must be this start's
if {[info exists ::env(GOAL_COUNT)]} {
  puts "eco-touched: the ECO configuration's goal divides by $::env(GOAL_COUNT)"
  if {$::env(GOAL_COUNT) != $start_count} {
    conclude FAIL "the ECO configuration's goal divides by $::env(GOAL_COUNT), but the start holds $start_count instances"
  }
}
conclude PASS
