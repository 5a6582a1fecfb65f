Runs
====

One line a run that reached a stage. Slack is at the slow corner with 5% derate and the
specification's uncertainty, at the base clock (8.4005 ns) unless the column says 8.138 ns.
Areas are standard-cell area without fill. A blank field was not measured in that run.

The column at 8.138 ns names the measure of each figure. "Placement" is the placement stage's
report with ideal clocks. "ECO stage's start" is the ECO stage's fresh session on the final
database and its extraction, before any round, and it counts no endpoints. "ECO stage's
extraction" is the same stage's figure on the extraction after its last round. ``final.rpt`` is
the final stage's report. As runs R26 to R32 wrote it, it read the constraints again in the
timed session and also counted the ``scan_en`` paths into the ``pclk`` registers of
``u_apb_regs``, which sign-off's ``func`` mode holds at 0 (13 of R31's 16 endpoints).
From R33 on, the ECO stage and ``final.rpt`` choose the port budgets' reference register on
the extraction, as sign-off does, and give the same figures. "Sign-off" is the ECO revision's
sign-off run. Only figures of the same measure compare. TNS
and endpoint counts that the run records do not give come from the runs' own stage logs.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - At 8.138 ns: WNS (ns), TNS (ns), failing endpoints
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
     - Record
   * - R01
     - ``c34b649`` + decoder
     - synthesis
     -
     -
     -
     -
     -
     -
     -
     - ``r01_first_synthesis.rst``
   * - R02
     - ``c34b649`` + decoder, 4 engines
     - placement
     - -0.263
     - -4.57
     - -0.526, -29.95, not measured (placement)
     - -0.619 (ideal)
     - 0
     -
     -
     - ``r02_r03_first_placements.rst``
   * - R03
     - ``82d8f9f``
     - placement
     - +0.258
     - 0
     - -0.005, -0.04, not measured (placement)
     - -0.612 (ideal)
     - 0
     -
     - 1.291
     - ``r02_r03_first_placements.rst``
   * - R04
     - ``80ddfcc``
     - placement
     - +0.275
     - 0
     - +0.013, 0, 0 (placement)
     - -0.619 (ideal)
     - estimate stopped (GRT-0228)
     -
     - 1.119
     - ``r04_smaller_pass_engines.rst``
   * - R05
     - ``d8ad466``
     - global route
     - -0.303 (after repair)
     - -192.7
     -
     - +0.047 (at the tree)
     - 0
     -
     - 1.303
     - ``r05_first_clock_tree_and_global_route.rst``
   * - R06
     - ``80ddfcc``
     - placement (logic checks)
     -
     -
     -
     -
     -
     -
     -
     - ``r06_logic_checks_on_placement.rst``
   * - R07
     - ``d8ad466`` and later back-end scripts
     - detailed route, GDS (trial)
     - -4.911
     - -461.46
     -
     - -2.258
     - 0
     - 0 router violations
     -
     - ``r07_trial_route.rst``
   * - R08
     - ``2772bd3``
     - detailed route, GDS, whole sign-off
     - -1.812
     - -79.60
     -
     - -0.074
     - 0
     - 0 router violations, DRC pass
     - 1.320
     - ``r08_pocket_under_the_user_table.rst``
   * - R09
     - ``44940af``
     - clock tree (stopped)
     - -0.249 (at the tree)
     - -0.78
     -
     - +0.050 (at the tree)
     -
     -
     - 1.215
     - ``r09_r10_two_trials.rst``
   * - R10
     - ``212cce8`` to ``85dc198``
     - global route (stopped)
     - -16.717 (before repair)
     - -8427.18
     -
     - -9.652
     - 0
     -
     - 1.321
     - ``r09_r10_two_trials.rst``
   * - R11
     - ``bf6d99a``, global route of ``b581134``
     - detailed route, GDS, whole sign-off
     - -2.175
     - -48.56
     -
     - -0.096
     - 0
     - 0 router violations
     - 1.336
     - ``r11_r12_extracted_wire_model.rst``
   * - R12
     - ``dd4cbf3``
     - global route (stopped)
     - -0.267 (at the tree)
     - -0.60
     -
     - +0.050 (at the tree)
     -
     -
     - 1.322
     - ``r11_r12_extracted_wire_model.rst``
   * - R13
     - ``ca63373`` + repair at 300 um, clocks on Metal2-Metal5, density 0.60
     - global route (stopped)
     - -0.285 (at the tree)
     - -2.73
     -
     - +0.051 (at the tree)
     - 73,094 (probe)
     -
     - 1.444
     - ``r13_r16_long_wires_clock_layers_and_the_list_read.rst``
   * - R14
     - R13's placement, clocks on Metal4-Metal5
     - global route (stopped)
     - -0.148 (at the tree)
     - -0.65
     -
     - +0.051 (at the tree)
     -
     -
     - 1.441
     - ``r13_r16_long_wires_clock_layers_and_the_list_read.rst``
   * - R15
     - ``ca63373`` + flow of ``010c395`` at density 0.60
     - global route (stopped)
     - -14.069 (before repair)
     - -815.79
     -
     - -2.646
     - 0
     -
     - 1.349
     - ``r13_r16_long_wires_clock_layers_and_the_list_read.rst``
   * - R16
     - R15's tree, smaller reserve
     - global route
     - -5.886
     - -23.62
     -
     - -0.723
     - 0
     -
     - 1.413
     - ``r13_r16_long_wires_clock_layers_and_the_list_read.rst``
   * - R17
     - ``010c395``
     - detailed route, GDS, whole sign-off
     - -0.740
     - -18.11
     - -1.002, -37.64, not measured (ECO stage's start)
     - -0.365
     - 0
     - 0 router violations
     - 1.407
     - ``r13_r16_long_wires_clock_layers_and_the_list_read.rst``
   * - R18
     - R17's tree, smaller reserve
     - detailed route (stopped)
     - -0.416 (global route)
     - -8.13
     -
     - +0.045 (global route)
     - 0
     - 1,846 after 3 passes
     - 1.405
     - ``r13_r16_long_wires_clock_layers_and_the_list_read.rst``
   * - R19
     - ``685876d``, post-route stage of ``3e3b954``
     - post-route repair, GDS, whole sign-off
     - -0.248
     - -1.47
     - -0.510, -7.87, 51 (ECO stage's start and ``final.rpt`` alike)
     - +0.031
     - 0
     - 0 router violations
     - 1.438
     - ``r19_r20_post_route_repair_and_clock_leaves.rst``
   * - R20
     - R19's flow, fence over the table's footprint
     - clock tree (stopped in global route)
     - -0.231 (tree)
     - -0.32
     -
     - +0.050 (tree)
     - 199 (placement estimate)
     -
     - 1.474
     - ``r19_r20_post_route_repair_and_clock_leaves.rst``
   * - R21
     - R19's placement, flow of ``a52a3e3``
     - global route (crashed in ``remove_buffers``)
     - +0.036 (tree)
     - 0.00
     -
     - +0.051 (tree)
     - 0
     -
     - 1.374 (tree)
     - ``r21_r23_rebuffer_chains_and_register_stages.rst``
   * - R21b
     - R21 with a ``sg13g2_buf_8`` tree
     - clock tree
     - +0.032 (tree)
     - 0.00
     -
     - +0.050 (tree)
     -
     -
     - 1.354 (tree)
     - ``r21_r23_rebuffer_chains_and_register_stages.rst``
   * - R21c
     - R21 with ``-balance_levels``
     - clock tree
     - +0.036 (tree)
     - 0.00
     -
     - +0.051 (tree)
     -
     -
     - 1.374 (tree)
     - ``r21_r23_rebuffer_chains_and_register_stages.rst``
   * - R22
     - ``57e5ebf``
     - global route (stopped before the detailed route)
     - -1.326
     - -14.78
     -
     - +0.051
     - 0
     -
     - 1.406
     - ``r21_r23_rebuffer_chains_and_register_stages.rst``
   * - R23
     - ``c2919e9``
     - post-route repair, pass 1 (stopped in its incremental route at 10,554 violations)
     - -0.570 (extracted route)
     - -15.29
     - +0.007, 0, 0 (placement)
     - -0.115 (extracted route)
     - 0
     - 0 router violations
     - 1.437 (global route)
     - ``r21_r23_rebuffer_chains_and_register_stages.rst``
   * - R24
     - ``c6e7b62`` (R23's placement and tree)
     - detailed route (stopped before the post-route repair)
     - -0.188 (global route)
     - -0.60
     - not measured
     - +0.014 (global route)
     - 0
     - 0 router violations
     - 1.453 (global route)
     - ``r24_r26_slew_repair_weight_register_and_the_fence.rst``
   * - R25
     - ``4fa8147``
     - global route (stopped by GRT-0232 after setup repair)
     - -10.289 (before repair)
     - -1982.89
     - +0.015, 0, 0 (placement)
     - -3.591 (before repair)
     - 0 (42 extra iterations)
     - 
     - 1.390 (tree)
     - ``r24_r26_slew_repair_weight_register_and_the_fence.rst``
   * - R26
     - ``6b1e29e`` (flow and RTL of ``0ca1ca4``)
     - sign-off (OPEN: clocks, electrical)
     - +0.271
     - 0.00
     - +0.008, 0, 0 (ECO stage's start); ``final.rpt`` -0.131, TNS not measured, 13
     - +0.023
     - 0
     - 0 (DRC and LVS clean)
     - 1.415
     - ``r24_r26_slew_repair_weight_register_and_the_fence.rst``
   * - R26 ECO
     - ``cb12df0``
     - ECO rounds 1 and 2 at 8.138 ns, sign-off
     - 
     - 
     - +0.084, 0, 0 (ECO stage's extraction)
     - +0.050
     - 
     - 0 router violations
     - 1.415
     - ``r24_r26_slew_repair_weight_register_and_the_fence.rst``
   * - R26p
     - ``61e0686`` without its net-collection fix (trial at 6 threads)
     - post-route repair on R26's routed database
     - +0.278 (post-route, flow's extraction)
     - 0.00
     - not measured
     - +0.050 (post-route)
     - 
     - 0 router violations
     - 
     - ``r24_r26_slew_repair_weight_register_and_the_fence.rst``
   * - R27
     - ``5a3a243`` and ``e49641b`` (R26's placement, not rebuildable)
     - post-route pass 1, then stopped
     - +0.060 (post-route pass 1)
     - 0.00
     -
     - not measured
     - 0
     - 0 router violations
     -
     - ``r27_r28_clock_detours_load_repair_and_determinism.rst``
   * - R27 rebuild
     - ``5a3a243``, clean clone
     - global route, stopped at the route stage's guard
     - -1.057 (global route)
     - -1.06
     -
     - not measured
     - 0
     -
     -
     - ``r27_r28_clock_detours_load_repair_and_determinism.rst``
   * - R28
     - ``46c7159`` (stages to the detailed route at ``91de2e1``, the same scripts)
     - sign-off (OPEN: clocks)
     - +0.239
     - 0.00
     - -0.023, -0.02, not measured (ECO stage's start); ``final.rpt`` -0.078, -0.67, 14
     - +0.025
     - 0
     - 0 (DRC and LVS clean)
     - 1.418
     - ``r27_r28_clock_detours_load_repair_and_determinism.rst``
   * - R28b
     - ``91de2e1``, second build
     - global route, equal to R28's
     - +0.204
     - 0.00
     -
     - not measured
     - 0
     -
     - 1.416
     - ``r27_r28_clock_detours_load_repair_and_determinism.rst``
   * - R28 ECO
     - ``46c7159``
     - ECO round 1 at 8.138 ns, sign-off (OPEN: clocks)
     -
     -
     - +0.045 (sign-off)
     - +0.025
     -
     - +0.045, 0, 0 (sign-off)
     - 1.418
     - ``r27_r28_clock_detours_load_repair_and_determinism.rst``
   * - R29
     - ``b4204e1`` (R28's placement)
     - final, post-route pass dropped (GRT-0116)
     - -0.053 (extracted route)
     - -0.05
     -
     - ``final.rpt`` -0.316, -2.32, 17 (no ECO stage)
     - 0
     - 0 router violations
     - 1.413
     - ``r27_r28_clock_detours_load_repair_and_determinism.rst``
   * - R30 (three trials)
     - ``a4f4d12``, ``6139a3d``, ``c0f03bd`` (R29's route)
     - final; trial 3 kept post-route pass 1, pass 2 stopped (EST-0104)
     - +0.206
     - 0.00
     - ``final.rpt`` -0.151, -1.84, 16 (no ECO stage)
     - +0.039
     - 0
     - 0 router violations
     - 1.415
     - ``r30_r31_post_route_rip_up_and_clean_rebuild.rst``
   * - R31
     - ``a4f4d12`` to route, ``5adf96a`` after, sign-off ``af4a614``
     - ``make signoff`` from a clean checkout, sign-off with ``--record`` (SIGNOFF PASS)
     - +0.205 (sign-off)
     - 0.00
     - -0.058, -0.09, not measured (ECO stage's start); ``final.rpt`` -0.152, -1.85, 16
     - +0.033
     - 0
     - 0 (DRC and LVS clean)
     - 1.416
     - ``r30_r31_post_route_rip_up_and_clean_rebuild.rst``
   * - R31 ECO
     - ``f2adfa7``
     - ECO round 1 at 8.138 ns, sign-off with ``--record`` (SIGNOFF PASS)
     -
     -
     - +0.075 (sign-off)
     - +0.033
     -
     - +0.075, 0, 0 (sign-off)
     - 1.416
     - ``r30_r31_post_route_rip_up_and_clean_rebuild.rst``
   * - R31 release
     - ``cbb2730``
     - ``signoff run --release`` on both configurations, R31's build (SIGNOFF PASS, 30 and 31 checks)
     - +0.205
     - 0.00
     - +0.075, 0.00, 0 (sign-off, ECO revision)
     - +0.033
     -
     - 0 (DRC and LVS clean)
     - 1.416
     - ``r31_release_excerpt.txt``
   * - R32
     - ``16a244e`` (``v1.0``)
     - ``make signoff THREADS=8`` from a clean checkout: both revisions SIGNOFF PASS, own checks passed, six of seven stage databases bit for bit R31's
     - +0.205
     - 0.00
     - +0.075, 0.00, 0 (sign-off, ECO revision)
     - +0.033
     - 0
     - 0 (DRC and LVS clean)
     - 1.416
     - ``r32_make_signoff_of_the_release.rst``
   * - R33
     - ``065a241``, R32's build to the post-route stage
     - final and ECO again with the port budgets from sign-off's reference, ``make signoff`` with ``--record`` (SIGNOFF PASS, lock passed)
     - +0.205
     - 0.00
     - -0.152, -1.85, 16 (ECO stage's start and ``final.rpt``); +0.075, 0.00, 0 (sign-off, ECO revision, 33 instances touched)
     - +0.033
     - 0
     - 0 (DRC and LVS clean)
     - 1.416
     - ``r33_r34_port_budgets_from_sign_off_reference.rst``
   * - R34
     - ``b376ff2`` post-route, ``85a2f13`` after; R32's build to the route
     - post-route, final and ECO again, ``make signoff`` with ``--record`` (SIGNOFF PASS, lock passed)
     - +0.204
     - 0.00
     - -0.150, -1.83, 16 (ECO stage's start and ``final.rpt``); +0.066, 0.00, 0 (sign-off, ECO revision, 8 instances touched)
     - +0.040
     - 0
     - 0 (DRC and LVS clean)
     - 1.416
     - ``r33_r34_port_budgets_from_sign_off_reference.rst``
   * - R34 release
     - ``67a0e2b``
     - ``signoff run --release`` on both configurations, R34's build (SIGNOFF PASS, 31 and 32 checks, lock passed)
     - +0.204
     - 0.00
     - +0.066, 0.00, 0 (sign-off, ECO revision)
     - +0.040
     -
     - 0 (DRC and LVS clean)
     - 1.416
     - ``r34_release_excerpt.txt``
   * - R35
     - ``fa3fa3d``, clean checkout
     - every stage from an empty build, ``make signoff`` (SIGNOFF PASS, lock passed), every database the same as R34's
     - +0.204
     - 0.00
     - -0.150, -1.83, 16 (ECO stage's start and ``final.rpt``); +0.066, 0.00, 0 (sign-off, ECO revision, 8 instances touched)
     - +0.040
     - 0
     - 0 (DRC and LVS clean)
     - 1.416
     - ``r35_clean_rebuild_and_the_status_copy.rst``
   * - R34 build at ``e71926e``
     - ``e71926e``
     - sign-off's function checks only (bench, coverage, gatesim, mutants, faults), both configurations, after the testbench's reset change
     -
     -
     -
     -
     -
     -
     -
     - ``r35_clean_rebuild_and_the_status_copy.rst``
   * - R35 release
     - ``291dfcd``
     - ``signoff run --release`` on both configurations, R35's build (SIGNOFF PASS, 31 and 32 checks, lock passed, faults 4 of 4 and 6 of 6)
     - +0.204
     - 0.00
     - +0.066, 0.00, 0 (sign-off, ECO revision)
     - +0.040
     -
     - 0 (DRC and LVS clean)
     - 1.416
     - ``r35_release_excerpt.txt``
   * - R36, first post-route
     - ``61549cd``; R35's build to the tree
     - global route to the ECO stage with port diodes and 147 SRAM pin diodes, stopped before sign-off (57.00% utilization, ECO revision 57.0009%)
     - +0.157
     - 0.00
     - -0.106, -1.27, 15 (``final.rpt``); +0.065, 0.00, 0 (ECO stage's extraction, 8 instances touched)
     - +0.041
     - 0
     - 0 (router)
     - 1.421
     - ``r36_port_and_sram_pin_diodes.rst``
   * - R36
     - ``9ad7b4b``; R35's build to the tree
     - global route to sign-off with port diodes and 46 SRAM pin diodes, ``make signoff`` with ``--record`` (base SIGNOFF PASS; ECO revision SIGNOFF FAIL on one faults item, the goal's instance count of R34)
     - +0.205
     - 0.00
     - -0.100, -1.27, 15 (``final.rpt``); +0.078, 0.00, 0 (sign-off, ECO revision, 7 instances touched)
     - +0.037
     - 0
     - 0 (DRC and LVS clean)
     - 1.421
     - ``r36_port_and_sram_pin_diodes.rst``
   * - R36 release
     - ``4afaa76``
     - ``signoff run --release`` on both configurations, R36's build (SIGNOFF PASS, 31 and 32 checks, lock passed, faults 5 of 5 and 7 of 7)
     - +0.205
     - 0.00
     - +0.078, 0.00, 0 (sign-off, ECO revision)
     - +0.037
     -
     - 0 (DRC and LVS clean)
     - 1.421
     - ``r36_release_excerpt.txt``
   * - R37
     - ``e364922`` (tag ``v1.3``), clean checkout
     - every stage from an empty build, ``make signoff`` (SIGNOFF PASS for both, 31 and 32 checks, lock passed, faults 5 of 5 and 7 of 7, project checks passed), every database the same as R36's
     - +0.205
     - 0.00
     - -0.100, -1.27, 15 (``final.rpt``); +0.078, 0.00, 0 (sign-off, ECO revision, 7 instances touched)
     - +0.037
     - 0
     - 0 (DRC and LVS clean)
     - 1.421
     - ``r37_clean_checkout_of_release_1_3.rst``
   * - R38
     - ``e2c2af8``, ``7a00afa``; R37's build to the final stage
     - ECO stage again with the report's touched count against the start, and the tree's clock report as its own target; ``eco.odb`` the same as R37's; ``make signoff`` at ``9fa71e5`` on that build (SIGNOFF PASS for both, project checks passed)
     - +0.205
     - 0.00
     - +0.058, 0.00, 0 (ECO stage's extraction, 7 instances touched, same as R37); +0.078, 0.00, 0 (sign-off, ECO revision)
     - +0.037
     -
     - 0 (DRC and LVS clean)
     - 1.421
     - ``r38_eco_report_and_tree_clock_report.rst``
   * - R39
     - ``6541471`` RTL, flow of ``bdabf4e``; post-route database taken by hand as pass 2's
     - every stage from synthesis for the lost-transmission RTL; first final stage with an unrouted net (hold -0.027 ns) and a clock net at 1.52 ns; corrected post-route rule and new clock-net stage (1 buffer); final, ECO
     - +0.101
     - 0.00
     - -0.162, -2.80, 19 (``final.rpt``)
     - +0.042
     - 0
     - 0 (router)
     - 1.419
     - ``r39_lost_transmissions_new_base.rst``
   * - R39
     - ``5e24d90``, clone with an empty build; ``02389e4`` for the release run
     - every stage again from synthesis, post-route database bit-identical to the first build's; ``make signoff``'s steps with ``--record`` (SIGNOFF PASS for both, 30 and 31 checks, lock passed, faults 5 of 5 and 7 of 7, project checks passed), then ``make signoff`` with ``--release`` (SIGNOFF PASS, 31 and 32 checks, project checks passed); release 1.4
     - +0.101
     - 0.00
     - -0.162, -2.80, 19 (``final.rpt``); +0.028, 0.00, 0 (sign-off, ECO revision, 10 instances touched)
     - +0.042
     - 0
     - 0 (DRC and LVS clean)
     - 1.419
     - ``r39_signoff_excerpt.txt``, ``r39_release_excerpt.txt``
