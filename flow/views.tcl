# Hand-off views
source flow/config.tcl
source flow/common.tcl

set database $build_dir/final/final.odb
if {[info exists ::env(VIEW_DB)]} {
  set database $::env(VIEW_DB)
}
set out_dir $build_dir/views
if {[info exists ::env(VIEW_DIR)]} {
  set out_dir $::env(VIEW_DIR)
}
if {[info exists ::env(VIEW_PERIOD)]} {
  set ::clk_period $::env(VIEW_PERIOD)
}
set source_dir [file dirname $database]
set view $::env(VIEW)

# Abstract
if {$view eq "lef"} {
  read_libraries
  read_db $database
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef

  # Read each library pin's gate and diffusion area from the LEF text,
  # since the abstract writer gives the block's pins none
  set library_areas {}
  foreach file [concat [list $cell_lef] $macro_lefs] {
    set handle [open $file]
    set macro ""
    set pin ""
    while {[gets $handle line] >= 0} {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
        continue
      }
      if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        continue
      }
      if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set pin ""
      } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind value]} {
        set key $macro/$pin/$kind
        if {![dict exists $library_areas $key] || [dict get $library_areas $key] < $value} {
          dict set library_areas $key $value
        }
      }
    }
    close $handle
  }

  # Sum the areas on each port's net inside the block
  set port_areas {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set gate 0.0
    set diff 0.0
    foreach iterm [$net getITerms] {
      set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
      if {[dict exists $library_areas $key/GATE]} {
        set gate [expr {$gate + [dict get $library_areas $key/GATE]}]
      }
      if {[dict exists $library_areas $key/DIFF]} {
        set diff [expr {$diff + [dict get $library_areas $key/DIFF]}]
      }
    }
    dict set port_areas [$bterm getName] [list $gate $diff]
  }

  # Add them to each signal pin of the abstract
  set handle [open $out_dir/$design.lef]
  set lines [split [read $handle] \n]
  close $handle
  set annotated 0
  set pin ""
  set output {}
  foreach line $lines {
    lappend output $line
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[regexp {^\s*USE SIGNAL ;} $line] && [dict exists $port_areas $pin]} {
      lassign [dict get $port_areas $pin] gate diff
      if {$gate > 0.0} {
        lappend output [format "    ANTENNAGATEAREA %.4f ;" $gate]
      }
      if {$diff > 0.0} {
        lappend output [format "    ANTENNADIFFAREA %.4f ;" $diff]
      }
      incr annotated
    }
  }
  set handle [open $out_dir/$design.lef w]
  puts -nonewline $handle [join $output \n]
  close $handle
  if {$annotated != [dict size $port_areas]} {
    error "views: antenna areas added to $annotated of [dict size $port_areas] signal pins"
  }
  puts "views: $out_dir/$design.lef, antenna areas on $annotated signal pins"
  exit
}

# Constraints of one mode, with the tree's arrivals resolved
if {$view in {func shift}} {
  read_libraries
  read_db $database
  set ::clock_tree_built 1
  read_sdc constraints/$view.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $out_dir/${design}_$view.sdc
  puts "views: $out_dir/${design}_$view.sdc"
  exit
}

# A timing view for one corner, in a session of its own, because with
# several corners loaded the fast view takes the slow clock-to-output. The
# ports get no driving cell here, since write_timing_model would add its
# delay to every arc.
set corner $view
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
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
read_spef $source_dir/[dict get [list slow slow.spef typ [file tail [file rootname $database]].spef fast fast.spef] $corner]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Leave the source latency out of the model
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
puts "views: $out_dir/${design}_$corner.lib"
