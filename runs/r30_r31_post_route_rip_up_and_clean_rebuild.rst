R30 and R31: rip-up after a post-route overflow, and the clean rebuild
======================================================================

R29 (record ``r27_r28_clock_detours_load_repair_and_determinism.rst``) built the tree with
the leaf split by span, which took the worst register clock pin at the typical corner from
R28's 245.5 ps to 98 ps on the flow's extraction. Its post-route stage dropped its first pass
on an overflow of the incremental global route (GRT-0116) and left the routed database
unrepaired. R30 is three trials of the post-route stage on R29's routed database, one per
fault found, and R31 is ``make signoff`` from a clean checkout.

R30: the post-route stage on R29's routed database
--------------------------------------------------

Each R30 trial is a clone of the commit named, with R29's build copied up to the detailed
route (``route.odb``, the same file that R31 later rebuilt bit for bit from synthesis, md5
``fd314052``), and ``make final`` at 8 threads.

Trial 1, commit ``a4f4d12``: rip-up on overflow. The global route of R29's failed pass
(record of R29) showed the overflow in gcells where the detailed route leaves no free track.
A global route of that database routed clean after the wires of the 498 signal nets whose
guides come within two gcells of the overflowed gcells were removed too (clock nets kept,
199 of them). On GRT-0116 the incremental reroute now reads the congestion report, rips up the
signal nets within 2, then 4, then 8 gcells, and routes again. The trial stopped at once::

   postroute: pass 1 dropped: congestion report build/gyrfalcon_pucch/postroute/pass1_congestion.rpt was not written; the stage keeps route.odb

The overflowing incremental route writes no report (as on R29). Commit ``6139a3d`` first
routes the nets without wires in a plain global route, which writes one.

Trial 2, commit ``6139a3d``: the rip-up routed clean, and the detailed router refused the
guides::

   pass 1: incremental global route overflowed; overflow in 4 gcells; 344 signal nets within 2 gcells ripped up (166 clock nets kept); global route clean
   pass 1 dropped: detailed route failed: DRT-0352; the stage keeps route.odb

DRT-0352 is "Input route guides are congested". The failed incremental route had saved the
guides of 69,347 nets marked congested, and the later global route rewrites only the guides
of the nets that it routes. Commit ``c0f03bd`` rewrites the marked guides unmarked, boxes and
layers unchanged, once a route is clean (9 s).

Trial 3, commit ``c0f03bd``: pass 1 routed and repaired, pass 2 stopped in repair::

   pass 1: ...; global route clean; congestion marks of an earlier try cleared from the guides of 69347 nets
   [INFO DRT-0199]   Number of violations = 0.
   pass 1 at slow: setup WNS 0.206 ns, TNS 0.00 ns, hold WNS 0.141 ns
   pass 1 at fast: setup WNS 2.795 ns, TNS 0.00 ns, hold WNS 0.039 ns
   pass 1: 107 added, 0 removed, 41 resized, 108 moved, 246 of 70482 instances touched
   pass 1: electrical misses max_slew 7, max_capacitance 0, max_fanout 1
   pass 2 dropped: EST-0104; the stage keeps pass1.odb

The seven slew misses are on nets that the rip-up routed again after the pass's repair had
run (``place21032/X`` 1.0645 ns against the SDC's 1.0 ns, four loads of its net at 1.0000
ns). Pass 2 could not repair them. The global-route estimate of its changed nets found no
route to pins that the first pass had added (EST-0026, on the nets of hold buffers that
antenna repair gave diodes after their global route). Every repair command then stopped on
EST-0104, "inconsistent parasitics state". A fresh session on pass 1's database met the same
(RSZ-0074 in ``repair_design``, 14 missing routes). With the changed nets estimated on
placement instead, a dry run of pass 2's repair on that database (no reroute) took all seven
misses to zero on its estimates and kept setup at +0.206 ns and hold at +0.050 ns at the fast
corner. Commit ``5adf96a`` estimates on placement where the global routes miss pins. A pass
whose global routes are complete, as every first pass so far, keeps the global-route estimate.

.. list-table:: Post-route stage on R29's routed database, slow corner unless named
   :header-rows: 1

   * - Trial
     - Commit
     - Passes kept
     - Setup WNS (ns)
     - Hold WNS (ns), fast
     - Slew misses
     - Ended on
   * - R29
     - ``b4204e1``
     - 0
     - -0.053
     - -0.069 (slow: -0.147)
     - 20
     - GRT-0116
   * - R30, trial 1
     - ``a4f4d12``
     - 0
     - -0.053
     - -0.069
     - 20
     - no congestion report
   * - R30, trial 2
     - ``6139a3d``
     - 0
     - -0.053
     - -0.069
     - 20
     - DRT-0352
   * - R30, trial 3
     - ``c0f03bd``
     - 1
     - +0.206
     - +0.039
     - 7 (and 1 fanout)
     - EST-0104 in pass 2

R30's trial 3 final database read +0.206 ns setup and +0.039 ns hold. At 8.138 ns the flow's
``final.rpt`` read -0.151 ns (TNS -1.84 ns) on 16 endpoints. The database was not signed off,
because of the slew misses.

R31: make signoff from a clean checkout
---------------------------------------

R31 is one ``make signoff THREADS=8 SIGNOFF_FLAGS="--release --record"`` in a clean clone.
The make could not start its two sign-off runs (see below), and they were then run separately
in the same clone. The stages from synthesis to the detailed route were built at commit
``a4f4d12``. The post-route stage of that commit would have met R30's faults, so the clone was
moved to commit ``5adf96a`` while the stage ran, and the stage's input digest then rebuilt it
from the routed database. The scripts of the earlier stages are the same at both commits, and
their digests matched. The sign-off configuration was read at commit ``af4a614``, which holds
R31's instance count for the ECO goal. The ECO stage ran at ``f2adfa7``. Its first attempt had
stopped on an unset variable in the line that writes the reroute's note, after the round
itself had routed clean, and that commit fixes the line. Stage times at 8 threads::

   synth 32 s, floorplan 3 s, pdn 9 s, place 667 s, cts 136 s, grt 1351 s, route 2617 s,
   postroute 3902 s, final 195 s, eco 629 s

The placement and the routed database are bit for bit those of R28 and R29 (md5 of
``place.odb`` ``5c28c59e``, of ``route.odb`` ``fd314052``), so the flow repeats at a fixed
thread count. The post-route stage ran three passes::

   pass 1: changed nets estimated on global_routing
   pass 1: incremental global route overflowed; overflow in 4 gcells; 344 signal nets within 2 gcells ripped up (166 clock nets kept); global route clean; congestion marks of an earlier try cleared from the guides of 69347 nets
   pass 2: changed nets estimated on placement
   pass 2: incremental global route clean
   pass 2 at slow: setup WNS 0.205 ns, TNS 0.00 ns, hold WNS 0.141 ns
   pass 2 at fast: setup WNS 2.795 ns, TNS 0.00 ns, hold WNS 0.040 ns
   pass 2: electrical misses max_slew 0, max_capacitance 0, max_fanout 2
   pass 3: changed nets estimated on placement
   pass 3 at slow: setup WNS 0.205 ns, TNS 0.00 ns, hold WNS 0.141 ns
   pass 3: 146 added, 0 removed, 47 resized, 111 moved, 291 of 70482 instances touched
   pass 3: electrical misses max_slew 0, max_capacitance 0, max_fanout 1
   stopped after 3 passes, pass limit of 3 reached

The flow's one fanout miss is a count of the timer's fanout check, whose pin was not read.
Sign-off's electrical check reads fanout as met at every corner (worst ``_37161_/Y``, 8
against at most 8).

Hold repair added 258 cells at the tree stage (``cts: 258 hold cells``) and 56 in the global
route's second session (``grt: 56 hold cells``). In post-route passes 1 and 2 the repair's own
messages read ``Inserted 17 hold buffers`` and ``Inserted 3 hold buffers``. The final netlist
holds 410 hold cells, all of them ``sg13g2_dlygate4sd3_1``, which is 76 more than those
messages add up to (334). The difference was not examined. None of the 410 drives an SRAM pin.

A partial sign-off run of slack, clocks and electrical on the final database, before the whole
runs, passed all three::

   PASS  electrical   19 of 19 items passed, 168 s
   PASS  slack        39 of 39 items passed, 168 s
   PASS  clocks       16 of 16 items passed, 421 s
   figures: period_ns=8.4005 setup_slack_ns=0.20489 hold_slack_ns=0.03296

The typical-corner clock-pin slew is 122.26 ps, worst of 11,334 pins
(``u_hop_tracker.entries[300]``, against R28's 245.5 ps). The ``clk`` port registers lie
within 0.435 ns of the mean at the slow corner. The clock report on the same database
(``r31_clock_report_excerpt.txt``) reads 0.456 ns with late derate, and puts every SRAM clock
pin 0.891 to 1.705 ns ahead of its input registers at the slow corner.

The ECO stage opened the final database at -0.058 ns (TNS -0.09 ns) at 8.138 ns. The flow's
own ``final.rpt`` reads -0.152 ns (TNS -1.85 ns) on 16 endpoints of the same database. Of
these, 13 are ``SCE`` pins of ``u_apb_regs`` registers fed by the ``scan_en`` port, which the
report times at the core clock and sign-off's ``func`` mode holds at 0. The other 3 are the
estimator's ``bank_rdata`` registers (-0.058, -0.021 and -0.011 ns), which round 1 repairs.
Round 1 took setup to +0.061 ns. It added 1 instance and resized 4, one of which also moved,
so 5 of 70,628 instances (0.007%) were touched::

   round 1 at slow: setup WNS 0.061 ns, TNS 0.00 ns, hold WNS 0.141 ns
   round 1 at fast: setup WNS 2.663 ns, TNS 0.00 ns, hold WNS 0.050 ns
   extracted after 1 rounds: 1 added, 0 removed, 4 resized, 1 moved, 5 of 2118 instances touched

The incremental global routes of post-route passes 2 and 3 also wrote the overflow entries of
pass 1 a second time, each into a file of the checkout's root whose name is a few bytes of
memory (870 bytes, five entries). OpenROAD keeps the name of the last congestion report by
pointer past the call that gave it. The flow does not read these files, and they are left out
of the commit. The release run's clone had two of them.

The make's two sign-off runs stopped at once::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``signoff`` takes ``--release`` and ``--record`` only in runs of their own. The make then
reported its project checks FAILED, because its slack agreement found no sign-off output to
compare with. Every other step passed:

- the flow's reader tests, and the scan shift and four-state reset checks on both netlists,
- the floorplan check on both databases (56.90%) and the clock report on the ECO database,
- 5 of 70,628 instances touched and 0 supply shapes added or removed,
- the base's power and IR at 8.138 ns (41.7 mW and 0.115%).

Both configurations were then signed off in the clone with the make's own commands and
``--record`` instead of the refused pair, side by side at 6 cores each, reading the
configuration of ``af4a614``::

   signoff run signoff/gyrfalcon_pucch.toml -j 6 --record
   SIGNOFF PASS gyrfalcon_pucch: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   signoff run signoff/gyrfalcon_pucch_eco.toml -j 6 --record --out build/signoff/eco_rec
   SIGNOFF PASS gyrfalcon_pucch_eco: 30 passed; not applicable: lock, rebuilt, levels, record

The lock check does not apply in a clone without the locked limits. CI and runs in the
checkout make it. ``make slack-agreement`` then compared the base's sign-off with the flow's
extraction over the worst 20 endpoints of each mode and corner. The difference is 0.000 ns at
the slow corner and 0.030 ns at most (setup at the fast corner, where slack is 2.8 ns).

Sign-off's size check reads 46,993 cells with buffers and tie cells aside (at most 93,000),
and its ``synth_cells`` figure is 50,077. Its ``equiv`` check of the ECO revision passes 6 of
6 items against the synthesized netlist, and its ``frozen`` check 10 of 10 items with 0
changes each against the base's final database (``r31_eco_checks_excerpt.txt``).

.. list-table:: R31, base and ECO revision, by sign-off
   :header-rows: 1

   * - Figure
     - R28 base
     - R31 base
     - R31 ECO
   * - Period (ns)
     - 8.4005
     - 8.4005
     - 8.138
   * - Setup WNS (ns)
     - +0.239
     - +0.205
     - +0.075
   * - Hold WNS (ns)
     - +0.025
     - +0.033
     - +0.033
   * - Clock-pin slew, typical (ps)
     - 245.5 (open)
     - 122.3
     - 122.3
   * - IR drop, worst net
     - 0.110%
     - 0.111%
     - 0.115%
   * - Power (mW)
     - 40.6
     - 40.4
     - 41.7
   * - Instances touched by the ECO
     -
     -
     - 5 of 70,628
   * - Verdict
     - OPEN (clocks)
     - PASS, 29 checks
     - PASS, 30 checks

Release runs
------------

After R31, both configurations ran ``signoff run --release`` in R31's clone, at commit
``cbb2730`` with R31's build and the record that R31's ``--record`` runs wrote
(``runs/signoff.csv``), side by side with four threads each, from 02:11 to 02:39 UTC on
2026-12-27:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Record
     - Faults
     - Setup, hold (ns)
   * - ``signoff/gyrfalcon_pucch.toml``
     - SIGNOFF PASS, 30 checks (lock, frozen, rebuilt, levels not applicable)
     - 19 of 19 items, the 17 figures each within 2%
     - 3 of 3 caught
     - +0.205, +0.033
   * - ``signoff/gyrfalcon_pucch_eco.toml``
     - SIGNOFF PASS, 31 checks (lock, rebuilt, levels not applicable)
     - 20 of 20 items, the 18 figures each within 2%
     - 3 of 3 caught
     - +0.075, +0.033

The record check compares each figure of ``runs/signoff.csv`` with the run's and adds two
items of its own, that no figure is missing from the record and none of the record unmeasured.
The figures equal those of the ``--record`` runs (``power_mw`` 40.421 and 41.696,
``eco_touched_pct`` 0.0085). With these runs both revisions are release 1.0. The lock check
does not apply in a clone without the locked limits. ``signoff lock`` in the checkout, whose
locked files are those of the clone, gave LOCK PASS. ``r31_release_excerpt.txt`` has the
verdict lines of both logs.

After them, the flow's slack on the ECO database at 8.138 ns was compared with the ECO
release run's on the worst 20 endpoints of each mode, corner and check (``make
eco-slack-agreement``, added in commit ``debacd9``). The worst difference is 0.030 ns (func,
fast corner, setup). On func's slow-corner setup it is 0.000 ns, where the worst endpoint reads
+0.075 ns in both (``r31_eco_slack_agreement.txt``).

The files of R31 beside this record are:

- ``r31_postroute.rpt`` and ``r31_eco.rpt``, the post-route and ECO stages' round reports as
  the flow wrote them,
- ``r31_signoff_excerpt.txt``, the verdict lines of both sign-off logs and the slack agreement,
- ``r31_eco_checks_excerpt.txt``, the items of the ECO revision's ``equiv``, ``frozen`` and
  ``goals`` checks,
- ``r31_clock_report_excerpt.txt``, lines of the clock report on the base's final database,
- ``r31_final.png``, the base's final database drawn by ``scripts/layout_picture.tcl``.
