# gyrfalcon_pucch flow settings

# run
set design gyrfalcon_pucch
set build_dir build/$design
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set threads 8
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}

# Keep an ECO run's period when it is already set, otherwise take the base clock.
if {![info exists ::clk_period]} {
  set ::clk_period 8.4005
  if {[info exists ::env(CLK_PERIOD)]} {
    set ::clk_period $::env(CLK_PERIOD)
  }
}
set eco_period 8.138
set sdc_files {constraints/func.sdc}

# kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_masters {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs $sram_dir/lef/$master.lef
}

# Liberty by corner, standard cells and macros
set corner_suffix {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
  typ  {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C}
}
set corner_libs {}
dict for {corner names} $corner_suffix {
  lassign $names cell_lib macro_suffix
  set libs [list $platform_dir/lib/$cell_lib.lib]
  foreach master $macro_masters {
    lappend libs $sram_dir/lib/${master}_$macro_suffix.lib
  }
  dict set corner_libs $corner $libs
}
set analysis_corners {slow fast}

# synthesis
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set port_buffer {sg13g2_buf_1 A X}
set synth_dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_IOPad*
}

# Map for delay with ABC's standard mapper and leave out its buffering and
# sizing, because placement repairs fanout with real wire loads.
set abc_script "+strash;dch;map,-B,0.9;topo;stime,-c"

# floorplan
set utilization 0.56
set aspect_ratio 1.5
set site CoreSite
set die_margin 10.08

# The frozen core outline, a 3:2 rectangle at 56% utilization of the area
# measured after repair. Run R07's final database held 1,363,647 um2 of
# standard cells (tree, hold and antenna cells included) and 1,853,909 um2
# of macros: 3,217,556 um2 / 0.56 = 5,745,636 um2, that is 1,958.04 um high
# (518 rows) and 2,934.72 um wide (6,114 sites). The floorplan reports the
# utilization that the netlist's own estimate would have given.
set core_outline {2934.72 1958.04}

# Rows narrower than this beside the outer columns are removed, because no
# TopMetal1 strap pair is sure to cross them.
set row_min_width 60.0

# The scan swap is measured from the netlist, and repair, ties and port
# buffers are expected to add this share on top.
set repair_growth 0.07
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# Rows from north to south with their orientation, and columns from west to
# east by instance pattern. Bank b of a column sits in row b.
set macro_rows {N1 R0 N2 R0 S2 MX S1 MX}
set macro_columns {
  u_re_ingest.u_bank*.u_macro
  u_chan_est.u_est_bank*.u_macro
  u_soft_combiner.u_soft_bank*.u_macro
}
set user_table u_hop_tracker.u_user_table.u_macro
set macro_halo 20.0
set channel_height 140.0
set column_gap 150.0
set user_table_strip 140.0
set min_band_height 560.0

# pins
set west_pins {clk rst_n re_* job_* scan_mode scan_en scan_in*}
set east_pins {pclk presetn res_* apb_* scan_out*}
set pin_hor_layer Metal3
set pin_ver_layer Metal2
set pin_band_margin 40.0

# power grid
set rail_width 0.44

# Metal5 straps lie midway between rails, so that they never cover a rail of
# the other net and block its stacked vias to TopMetal1.
set metal5_strap {width 2.2 pitch 52.92 offset 1.89 spacing 24.26}
set macro_strap {width 2.2 pitch 25.2 offset 6.3}
set topmetal1_strap {width 5.0 pitch 100.8 offset 25.2}

# routing layers
set signal_layers Metal2-Metal5
set clock_layers Metal4-Metal5
set top_signal_layer Metal5
set forbidden_layer TopMetal2
# One reserve for placement and global routing, so that the placer's
# routability model sees the capacity that the router gets. The placement's
# former 0.65, 0.5, 0.15 and 0.15 overflowed by 2,168 once the clock trees
# of the gated list entries were in (run R07).
set layer_adjustment {Metal2 0.4 Metal3 0.25 Metal4 0.1 Metal5 0.0}
set track_pitch {x 0.48 y 0.42}

# Placement density. Until the strip's cells were held outside the fence
# for the timing-driven placement (run R26), the placer's routability mode
# stopped after its first round (GPL-0053), and the density alone decided
# how much room the list-read logic of hop_tracker got. At 0.60 its global
# route overflowed (run R13) or detoured a 320 um net to 0.5 pF (run R16).
# A site of padding at legalization crashed the detailed placer in the
# fence (run R17).
set place_density 0.52
set repair_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_*}
set worst_paths 200

# scan chains by clock port in chain order, and synchronizer first stages
set scan_clocks {clk 7 pclk 1}
set sync_first_stages {*.stage1*}
set scan_out_buffer {sg13g2_buf_2 A X}

# Clock leaves: a leaf whose registers span more than max_leaf_span (half
# perimeter) is cut into groups about leaf_group_span long
set max_leaf_span 300.0
set leaf_group_span 150.0

# repair margins after the clock tree
set setup_margin 0.05
set hold_margin 0.05

# Setup margin of the repair on global-route wires. Detailed routing and
# extraction took run R11 from -0.807 ns there to -2.175 ns, most of it on
# long nets behind small drivers that the global route had put at a third
# to a half of their extracted load.
set grt_setup_margin 0.2

# Electrical repair: a buffer at least every max_wire_length of wire, and
# slew and load kept this share under the Liberty limits. Run R11's
# extraction put a clock gate's enable at 0.415 pF (slew 5.3 ns against
# 2.5) and an SRAM output at 259 fF (limit 64 fF) on nets that the global
# route's estimate had passed, 760 um and 270 um long. At 300 um (run R13)
# placement added 6,974 buffers on 4,297 nets, and the global route of the
# crowded band no longer converged.
set max_wire_length 600
set drv_margin 20


# Post-route repair on extracted wires: at most this many passes of repair,
# incremental route and extraction, with the margins that the extracted
# wires need. The extraction is the one that sign-off reads, so the setup
# margin only covers the change from a repaired net's global-route
# estimate to its extracted wire.
set postroute_passes 3
set postroute_setup_margin 0.05
set postroute_hold_margin 0.05
