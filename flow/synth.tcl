# Synthesis
yosys -import
source flow/config.tcl

set out_dir $build_dir/synth
file mkdir $out_dir
set slow_libs [dict get $corner_libs slow]
set cell_lib [lindex $slow_libs 0]

set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}

# Read the clock gate and the SRAMs as cells
foreach lib $slow_libs {
  read_liberty -lib $lib
}

# Read the RTL named by design.json
puts "synth: reading [llength $::env(RTL_FILES)] RTL files"
read_slang -D SYNTHESIS --ignore-assertions --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Elaborate, flatten, and map adders to parallel-prefix carry trees. Every
# register is kept, so that no two equal registers are merged and none is
# dropped as constant: sign-off's comparison with the RTL pairs registers by
# name, and left 27 merged or dropped ones without a partner.
synth -top $design -flatten -run :coarse
yosys proc
yosys flatten
yosys setattr -set keep 1 {t:$dff} {t:$adff} {t:$dffe} {t:$adffe} {t:$aldff} {t:$sdff} {t:$sdffe} {t:$sdffce} {t:$dffsr}
synth -top $design -flatten -run coarse:fine
synth -top $design -flatten -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v -run fine:check
opt -purge

# Name each flip-flop after the register it holds
splitnets
yosys rename -wire t:*DFF*

# Map flip-flops, then logic
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero
abc -script $abc_script -liberty $cell_lib {*}$dont_use_args
opt_clean -purge

# Give every constant its own tie cell and every port its own driver, so
# that no two ports share a net in the layout
splitnets
hilomap -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$port_buffer
opt_clean -purge
check -assert -mapped
tee -o $out_dir/check.rpt check

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
tee -q -o $out_dir/stat.rpt stat -liberty $cell_lib

# Count cells the way sign-off does, buffers and ties aside
proc count_cells {pattern} {
  llength [tee -q -s result.string select -list t:$pattern]
}
set total [count_cells *]
set buffers [count_cells sg13g2_buf_*]
set ties [count_cells sg13g2_tie*]
set flops [count_cells sg13g2_*df*]
set gates [count_cells sg13g2_slgcp_1]
set macros [count_cells RM_IHPSG13_*]
set logic [expr {$total - $buffers - $ties - $macros}]
set report [open $out_dir/cells.rpt w]
foreach {name value} [list synth_cells $total logic_cells $logic flip_flops $flops \
                        clock_gates $gates buffers $buffers ties $ties macros $macros] {
  puts $report [format "%-16s %8d" $name $value]
}
close $report
puts "synth: $logic logic cells, $flops flip-flops, $macros macros"
