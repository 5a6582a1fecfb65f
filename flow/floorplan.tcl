# Floorplan
source flow/config.tcl
source flow/common.tcl
set_thread_count $threads

read_libraries
read_verilog $build_dir/synth/synth.v
link_design $design
set block [ord::get_db_block]
set db [ord::get_db]

# Measure cells, macros and the scan swap from the netlist
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $scan_twins [$master getName]]} {
    set twin [$db findMaster [dict get $scan_twins [$master getName]]]
    set scan_growth [expr {$scan_growth + [microns [$twin getWidth]] * [microns [$twin getHeight]] - $area}]
  }
}
set placed_area [expr {($cell_area + $scan_growth) * (1.0 + $repair_growth)}]
puts [format "floorplan: cells %.0f um2, scan swap +%.0f um2, macros %.0f um2" $cell_area $scan_growth $macro_area]
puts [format "floorplan: expected cells after repair %.0f um2 (+%.0f%%)" $placed_area [expr {100.0 * $repair_growth}]]

# Size a 3:2 core at the target utilization, on whole sites and rows
foreach lib [$db getLibs] {
  set site_master [$lib findSite $site]
  if {$site_master ne "NULL"} {
    break
  }
}
set site_width [microns [$site_master getWidth]]
set row_height [microns [$site_master getHeight]]
set core_area [expr {($placed_area + $macro_area) / $utilization}]
set estimate_height [expr {ceil(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]
set estimate_width [expr {ceil($core_area / $estimate_height / $site_width) * $site_width}]
puts [format "floorplan: the netlist's estimate gives a core of %.2f x %.2f um" $estimate_width $estimate_height]

# Take the frozen outline, which must lie on whole sites and rows
lassign $core_outline core_width core_height
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6 ||
    abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
  error "floorplan: outline $core_outline is not on whole sites and rows"
}
puts [format "floorplan: core %.2f x %.2f um, %.3f mm2, %.2f%% utilization by the estimate" \
  $core_width $core_height [expr {$core_width * $core_height / 1e6}] \
  [expr {100.0 * ($placed_area + $macro_area) / ($core_width * $core_height)}]]

# Round the margins to whole sites and rows, so the core edges fall on the grid
set margin_x [expr {ceil($die_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($die_margin / $row_height) * $row_height}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan \
  -die_area [list 0 0 [expr {$core_x1 + $margin_x}] [expr {$core_y1 + $margin_y}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site $site

# Lay the routing tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch [dict get $track_pitch x] -y_offset 0 -y_pitch [dict get $track_pitch y]
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Find the banks by column and the row height
set columns {}
set row_span 0.0
foreach pattern $macro_columns {
  set banks [find_macros $pattern]
  if {[llength $banks] != 4} {
    error "floorplan: $pattern matches [llength $banks] macros, expected 4"
  }
  set width 0.0
  foreach bank $banks {
    set width [expr {max($width, [microns [[$bank getMaster] getWidth]])}]
    set row_span [expr {max($row_span, [microns [[$bank getMaster] getHeight]])}]
  }
  lappend columns [list $banks $width]
}

# Give the central band the height that the four rows and two channels leave
set band_y0 [expr {$core_y0 + 2 * $row_span + $channel_height}]
set band_y1 [expr {$core_y1 - 2 * $row_span - $channel_height}]
set band_height [expr {$band_y1 - $band_y0}]
puts [format "floorplan: rows %.2f um, central band %.2f um from y %.2f to %.2f" $row_span $band_height $band_y0 $band_y1]
if {$band_height < $min_band_height} {
  error [format "floorplan: central band %.1f um is under %.1f um" $band_height $min_band_height]
}

# Centre the columns in the core, a fixed gap apart
set columns_width [expr {2 * $column_gap}]
foreach column $columns {
  set columns_width [expr {$columns_width + [lindex $column 1]}]
}
set side_margin [expr {($core_width - $columns_width) / 2.0}]
if {$side_margin < $macro_halo} {
  error [format "floorplan: %.1f um beside the columns is under the halo" $side_margin]
}

# Put the outer rows on the core edges and face the inner rows' pins to the band
proc row_y {row height} {
  global core_y0 core_y1 band_y0 band_y1
  switch $row {
    N1 { return [expr {$core_y1 - $height}] }
    N2 { return $band_y1 }
    S2 { return [expr {$band_y0 - $height}] }
    S1 { return $core_y0 }
  }
}

# Place the banks, bank b of each column in row b
set column_x [expr {$core_x0 + $side_margin}]
set column_spans {}
foreach column $columns {
  lassign $column banks width
  foreach bank $banks {
    regexp {(\d+)\.u_macro$} [$bank getName] -> index
    lassign [lrange $macro_rows [expr {2 * $index}] [expr {2 * $index + 1}]] row orient
    set y [row_y $row [microns [[$bank getMaster] getHeight]]]
    place_macro -macro_name [$bank getName] -location [list $column_x $y] -orientation $orient
    puts [format "floorplan: %-40s %s %s at %.2f %.2f" [$bank getName] $row $orient $column_x $y]
  }
  lappend column_spans [list $column_x [expr {$column_x + $width}]]
  set column_x [expr {$column_x + $width + $column_gap}]
}

# Put the user table at the band's west end, above a strip for RE bank 2's wrapper
set table [lindex [find_macros $user_table] 0]
if {$table eq ""} {
  error "floorplan: no macro matches $user_table"
}
set table_x [lindex $column_spans 0 0]
set table_y [expr {$band_y0 + $user_table_strip}]
place_macro -macro_name [$table getName] -location [list $table_x $table_y] -orientation MX
puts [format "floorplan: %-40s band MX at %.2f %.2f" [$table getName] $table_x $table_y]

# Stop on a macro outside the core, off the manufacturing grid, or on another
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set placed [find_macros *]
foreach macro $placed {
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: [$macro getName] lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    error "floorplan: [$macro getName] is off the manufacturing grid"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {$other ne $macro && [$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] &&
        [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      error "floorplan: [$macro getName] overlaps [$other getName]"
    }
  }
}

# Keep the halo free of cells by cutting the rows around every macro
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Keep the strip under the user table for RE bank 2's wrapper alone. The
# table and bank 2 cover the strip on Metal1 to Metal4 from above and below,
# so any other cell there sits in a pocket that its nets can leave only at
# the strip's two ends (run R07 detoured clock nets by up to 4 mm there).
set bank2 [lindex [find_macros [string map {bank* bank2} [lindex $macro_columns 0]]] 0]
set bank2_box [$bank2 getBBox]
set table_box [$table getBBox]
set strip_box [list [$table_box xMin] [$bank2_box yMax] [$table_box xMax] [$table_box yMin]]
set strip_region [odb::dbRegion_create $block strip_under_table]
$strip_region setRegionType EXCLUSIVE
odb::dbBox_create $strip_region {*}$strip_box
set strip_group [odb::dbGroup_create $strip_region strip_under_table]
set wrapper_prefix [string map {.u_macro .} [$bank2 getName]]
set wrapper_cells {}
foreach inst [$block getInsts] {
  if {[string match $wrapper_prefix* [$inst getName]] && ![[$inst getMaster] isBlock]} {
    lappend wrapper_cells $inst
  }
}

# The cells on the bank's own pins belong there too: its read data
# registers, which take their names from the ingest unit's bus, and the tie
# cells of its test and mask inputs. The clock and other nets of more than
# eight cells are left out.
foreach iterm [$bank2 getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 9} {
    continue
  }
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if {![[$inst getMaster] isBlock]} {
      lappend wrapper_cells $inst
    }
  }
}
# Sorted by name: sorted as they come, the database handles order the group
# by memory address, which differs from run to run, and the legalizer
# places a fence's cells in the group's order (a rebuild of R27's commit
# placed about 45 of the strip's cells elsewhere, and its global route
# ended 1.26 ns worse)
set wrapper_cells [lsort -unique -command compare_names $wrapper_cells]
foreach inst $wrapper_cells {
  $strip_group addInst $inst
}
set wrapper_cells [llength $wrapper_cells]
puts [format "floorplan: %d cells of %s* fenced in the strip %.2f %.2f %.2f %.2f" $wrapper_cells $wrapper_prefix \
  {*}[lmap v $strip_box {microns $v}]]
if {$wrapper_cells == 0} {
  error "floorplan: no wrapper cells found for $wrapper_prefix"
}

# Keep the column gaps beside the inner rows free for the channels' traffic
# to the band, with soft blockages that global placement leaves clear
foreach left [lrange $column_spans 0 end-1] right [lrange $column_spans 1 end] {
  set x0 [expr {[lindex $left 1] + $macro_halo}]
  set x1 [expr {[lindex $right 0] - $macro_halo}]
  create_blockage -region [list $x0 $band_y1 $x1 [expr {$band_y1 + $row_span}]] -soft
  create_blockage -region [list $x0 [expr {$band_y0 - $row_span}] $x1 $band_y0] -soft
}

# Place pins by interface on the west and east edges, within the central band
set pin_y0 [expr {$band_y0 + $pin_band_margin}]
set pin_y1 [expr {$band_y1 - $pin_band_margin}]
foreach {edge patterns} [list left $west_pins right $east_pins] {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  puts "floorplan: [llength $names] pins on the $edge edge"
  set_io_pin_constraint -pin_names $names -region $edge:[format %.2f $pin_y0]-[format %.2f $pin_y1]
}
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer

# Swap every flip-flop for its scan twin ahead of the power grid, where
# scan_replace still runs on this kit. Chains are stitched after placement.
scan_replace
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set enable_pin [$inst findITerm SCE]
  if {$enable_pin ne "NULL" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    $enable_pin connect $scan_enable
    incr swapped
  }
}
puts "floorplan: $swapped scan flip-flops on scan_en"

report_design_area
write_db $build_dir/floorplan/floorplan.odb
