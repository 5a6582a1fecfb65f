# Final database
source flow/config.tcl
source flow/common.tcl
source flow/report.tcl
source flow/repair.tcl
set_thread_count $threads

open_stage $build_dir/clocknets/clocknets.odb
if {![design_is_routed]} {
  error "final: $build_dir/clocknets/clocknets.odb is not fully routed"
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set out_dir $build_dir/final
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Connect every supply pin, then write the database and DEF before
# extraction, which drops the router's patches
global_connect
write_db $out_dir/final.odb
write_def $out_dir/final.def

# Write the netlist without fill
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out_dir/final.v

# Put back the technology LEF's cut resistances, which the platform's wire
# model lowers tenfold, before extraction
set layer ""
set handle [open $tech_lef]
foreach line [split [read $handle] \n] {
  if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
    set cut 0
  } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT} $line]} {
    set cut 1
  } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([\d.eE+-]+)\s*;} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  } elseif {[regexp {^END\s} $line]} {
    set layer ""
  }
}
close $handle

# Extract with the kit's nominal rules. The slow corner reads the
# capacitance 12% up and the fast corner 12% down, which is the spread of
# the kit's own minimum and maximum rule sets.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $out_dir/final.spef
foreach {corner scale} {slow 1.12 fast 0.88} {
  exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $out_dir/final.spef > $out_dir/$corner.spef
  read_spef -corner $corner $out_dir/$corner.spef
  dict set ::corner_spefs $corner $out_dir/$corner.spef
}

# Choose the port budgets' reference register on the extracted wires, as
# sign-off does
read_constraints_again

# Reports
report_stage_timing "final at $::clk_period ns" $out_dir/final.rpt
report_corner_slack "final" $out_dir/final.rpt
report_at_period $eco_period "final" $out_dir/final.rpt
report_path_classes $out_dir/paths.rpt
report_block_utilization $out_dir/utilization.rpt
save_image -width 1600 $out_dir/final.png
puts "final: reports in $out_dir"
