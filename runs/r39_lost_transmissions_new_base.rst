R39: lost transmissions, and a new base from synthesis
======================================================

What failed
-----------

A job is taken when ``hop_tracker`` accepts it: its check state writes the user's next
expected index and window count into the user table at once. When ``subframe_ctrl`` released
that job's list unprocessed, because the half of its subframe never came (a subframe cut by an
early ``re_tlast``, or the first subframe after ``rst_n``, which ingest drops), nothing undid
this. The user's next repetition left the list with ``rep_first`` = 0, so ``soft_combiner``
added it to the sums that the user's previous transmission had left, and ``chan_est`` folded
its estimate into the stored one. The result then carried the bits of the earlier
transmission. On the ``subframe_ctrl`` of commit ``073c848`` (the RTL of R36 and R37):

- the ``errors`` run fails: users 24 and 25, whose repetition 4 was in the list of the cut
  subframe 4, gave results from the earlier sums;
- the new ``lost_transmission`` case fails on a result that carries the previous
  transmission's bits.

Fix
---

Commit ``6541471``: ``subframe_ctrl`` keeps one chain bit per user (reset 0). Pass 2 sets it
when it loads a repetition 0. A list released unprocessed is walked before its release, three
cycles a job, and each job clears its user's bit, so a list of n jobs is released in cycle
3n + 1 (was: cycle 1). A pass-2 job that is not a repetition 0 and whose user's bit is clear is
loaded as a first repetition that is not final: it is processed into no sums that are read
again and sends no result. The user's next repetition 0 opens the chain again. The interface's
pairing section states this outcome once. Commit ``63f16fe`` brings the specification, the
reference model, the cases and the testbench: the new case ``lost_transmission`` (three
repetitions 0 lost to an early ``re_tlast``, three lost as the first subframe after
``rst_n``, each followed by the final repetition of another transmission that must give no
result and by a new transmission that must decode, then every user losing a transmission),
played in the ``errors`` run after a reset of the core. With ``6541471`` all twelve runs pass.

The change alters the netlist function, which the ECO at 122.88 MHz keeps frozen, so R39 is a
new base from synthesis, and the ECO revision is built again on it. Synthesis, floorplan,
power grid, placement and every later stage ran in one clone at commit ``0bbc510`` (RTL equal
to ``6541471``): ``make final views eco eco-views THREADS=8``. The flow, the constraints and
the ECO rounds (``eco/round1.tcl``, ``eco/round2.tcl``) are unchanged.

Stage times at 8 threads: synthesis 81 s, placement 1,382 s, clock tree 317 s, global route
2,760 s, detailed route 3,660 s, post-route 4,951 s (passes of 36 and 17 minutes, and a third
that changed nothing), final 401 s.

.. list-table:: Stage figures of R39 at 8.4005 ns, slow corner unless noted
   :header-rows: 1

   * - Stage
     - Figures
   * - Synthesis
     - 47,316 logic cells, 11,401 flip-flops (R36: 46,993 and 11,334)
   * - Placement
     - setup WNS +0.274 ns, utilization 52.96%, 62,048 cells
   * - Clock tree
     - setup WNS +0.059 ns, hold WNS +0.050 ns (fast), utilization 56.05%
   * - Global route
     - before repair -1.267 ns; after, setup +0.164 ns, hold +0.051 ns, overflow 0,
       utilization 56.91%, 71,031 cells
   * - Detailed route
     - 0 router violations, 0 antenna violations after one repair round
   * - Post-route
     - 56 SRAM pin diodes; setup +0.101 ns, hold +0.072 ns (slow) and +0.042 ns (fast) on
       pass 2's extraction; 2 slew misses left; at 8.138 ns -0.162 ns, TNS -2.81 ns,
       19 endpoints; utilization 56.96%, 71,261 cells

Two misses of the first final stage
-----------------------------------

The final stage's report on that post-route database read::

   final at slow: setup WNS 0.101 ns, TNS 0.00 ns, hold WNS -0.027 ns
   final at fast: setup WNS 2.720 ns, TNS 0.00 ns, hold WNS -0.018 ns
   clkbuf_0_u_re_ingest.u_bank3.rdata_clk/A    1.00    1.52   -0.52 (VIOLATED)
   u_re_ingest.u_bank3.u_rdata_gate.u_cell/GCLK    1.00    1.51   -0.51 (VIOLATED)

Hold. The worst hold path, ``u_rm_decoder.g_engine[2].u_engine.fold_result[10]`` to the scan
input of ``u_core_reset.stage1``, had 0.04 pF on its first net in pass 2's extraction (slack
+0.16 ns) and none in the final one (-0.03 ns). That net had no wire in ``postroute.odb``:
``design_is_routed`` reads 0 on it and 1 on ``pass2.odb``. Pass 3 ran its repairs, changed
no cell, and the stage then wrote the session's database, in which the repair had dropped
the net's wires. The stage now keeps the database of the pass before when a pass changes
nothing, as it already did for a pass that could not be routed, and that database before
pass 1 is ``start.odb``, with the SRAM pin diodes (before: ``route.odb``, without them). The
clock-net stage and the final stage now fail a database that is not fully routed. Their test,
``design_is_routed``, was run alone on both databases (0 on that ``postroute.odb``, 1 on
``pass2.odb``). The clock-net stage, run by hand on a copy of the unrouted database, stopped at once::

   Error: clock_nets.tcl, 26 clocknets: build/gyrfalcon_pucch/postroute/postroute.odb is not fully routed

The final stage's own copy of the test has not been run on a bad database.

Slew. The clock gate of RE bank 3's read data (``sg13g2_slgcp_1``, the only size) sits at
y = 374.22 um, 238 um below the root buffer of its 64 registers (a ``sg13g2_buf_16`` at
y = 612.36 um). Every other clock gate lies within 20 um of its loads. The tree stage's
estimate put that root buffer's input at 0.303 ns, the slowest tree pin of the design, and
the extraction at 1.49 ns. The post-route passes repair signal nets only. The new stage
``flow/clock_nets.tcl``, between post-route and final, buffers each clock net over a slew
or load limit beside its driver (``sg13g2_buf_8``), routes the changed nets and extracts
again. Its first form called ``insert_buffer``, which stopped on a floating-point exception in
the detailed placer (``dpl::Opendp::pointOffMacro``), so the buffer is now made in the
database. Its second form then sized for setup and repaired hold, and the hold repair stopped
with ``[ERROR EST-0104] inconsistent parasitics state``. The stage now repairs no timing; it
reports the extracted figures after the buffer, and the final stage and sign-off judge them.

Because pass 3 changed nothing, the corrected post-route stage keeps ``pass2.odb``. R39's
``postroute.odb`` was replaced by hand with ``pass2.odb`` (MD5 ``5fcf4a16``), the stage's
digest written by ``make`` with the corrected script, and the database given a newer date,
so that the post-route stage, 83 minutes, did not run again. The rest of R39 ran from there
with ``make final views eco eco-views THREADS=8`` at commit ``bdabf4e``. A build from an empty
``build/`` runs the corrected stage itself.

The clock-net stage found the one net and buffered it (1 cell added) in 1,287 s::

   clock nets over their limits: 1: u_re_ingest.u_bank3.rdata_clk
   extracted after the repair at slow: setup WNS 0.101 ns, TNS 0.00 ns, hold WNS 0.163 ns
   extracted after the repair at fast: setup WNS 2.721 ns, TNS 0.00 ns, hold WNS 0.042 ns
   after the repair: electrical misses max_slew 0, max_capacitance 0, max_fanout 0

.. list-table:: Final stage, before and after the two fixes
   :header-rows: 1

   * - Figure
     - First final stage (pass 3's database)
     - Final stage of R39
   * - Setup WNS at 8.4005 ns
     - +0.101 ns
     - +0.101 ns
   * - Hold WNS, slow and fast corner
     - -0.027 ns, -0.018 ns
     - +0.163 ns, +0.042 ns
   * - Slew misses
     - 2 (1.52 ns on one clock net)
     - 0
   * - At 8.138 ns
     - -0.162 ns, TNS -2.81 ns, 19 endpoints
     - -0.162 ns, TNS -2.80 ns, 19 endpoints
   * - Unrouted nets
     - 1
     - 0
   * - Utilization, cells
     - 56.96%, 71,261
     - 56.96%, 71,262

ECO revision
------------

The ECO stage started at 8.138 ns from -0.162 ns (TNS -2.80 ns, 19 endpoints) and met it in
round 1, which resized 10 cells and moved 5 of them (10 of 71,275 instances, 0.014%). Round 2
did not run::

   extracted after 1 rounds at slow: setup WNS 0.028 ns, TNS 0.00 ns, hold WNS 0.161 ns
   extracted after 1 rounds at fast: setup WNS 2.589 ns, TNS 0.00 ns, hold WNS 0.042 ns

Utilization after the ECO is 56.96%. The touched-share goal of the ECO configuration now
divides by 71,275.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` started at commit
``8b9edd3`` on this build, in a working folder beside which the locked limits were not in
place, so that its ``lock`` check could not compare them. 26 checks of the base and 27 of the
ECO revision passed and none failed. Among them are ``lvs``, ``equiv``, ``frozen``,
``slack``, ``corners``, ``electrical``, ``ir`` and ``bench``. The base's layout DRC passed
(3 of 3 items, 7,110 s). The ECO revision's DRC, ``lock``, ``faults``, ``goals`` and
``record`` had not finished, nor had the project's checks that ``make signoff`` runs after
them, when the run was stopped. The static IR drop read from the runs' logs is 1.02 mV on
``VDD`` and 1.50 mV on ``VSS`` for the base, and 1.05 mV and 1.55 mV for the ECO revision.

The same command at commit ``fe88ceb`` ran the clock-net stage again, because a comment in
``flow/clock_nets.tcl`` had changed (1,152 s, the same net and the same figures), and then
the final, GDS, view and ECO stages, whose figures equal those above. Its sign-off runs were
started again with the locked limits in place. The base had passed ``macros``, ``power``,
``routing`` and ``lvs``, with none failed, when a stop of the machine ended the run. The
build folder did not survive that stop.

Rebuild and sign-off at ``5e24d90``
-----------------------------------

At commit ``5e24d90`` a clone with an empty ``build/`` on a new machine ran the steps of
``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record``, with the locked limits in
place beside it. A driver script ran them in this order, so that the base's sign-off started
as soon as its database and views were ready, while the ECO stage ran::

   make final views THREADS=8
   signoff run signoff/gyrfalcon_pucch.toml -j 6 --record > build/signoff/base.log   (background)
   make eco eco-views THREADS=8
   signoff run signoff/gyrfalcon_pucch_eco.toml -j 6 --record --out build/signoff/eco > build/signoff/eco.log
   then the project checks of make signoff, in its order

The corrected post-route stage ran itself here: passes of 16 and 8 minutes, then "stopped
after 2 passes, pass 3 changed nothing". Its ``postroute.odb`` has the MD5 ``5fcf4a16`` of the
database that had been put in place by hand, and every stage printed the figures given above
(placement +0.274 ns, clock tree +0.059 and +0.050 ns, global route +0.164 and +0.051 ns,
post-route +0.101 ns, the clock-net stage's one net, final +0.101 and +0.042 ns and -0.162 ns
at 8.138 ns, ECO round 1 with 10 of 71,275 touched and +0.028 ns). Stage times at 8 threads on
this machine: synthesis 32 s, placement 659 s, clock tree 133 s, global route 1,223 s, detailed
route 2,058 s, post-route 2,328 s, clock nets 522 s, final 202 s, ECO 574 s. The base's
sign-off took 52 minutes (DRC 2,938 s), the ECO revision's 53 (DRC 2,980 s), and the project
checks 21.

Both revisions passed, with the lock compared::

   SIGNOFF PASS gyrfalcon_pucch: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS gyrfalcon_pucch_eco: 31 passed; not applicable: rebuilt, levels, record
   signoff: project checks passed

runs/r39_signoff_excerpt.txt holds the lines of the log, and runs/signoff.csv the figures.

.. list-table:: Sign-off figures of R39
   :header-rows: 1

   * - Figure
     - Base, 8.4005 ns
     - ECO revision, 8.138 ns
   * - Setup and hold slack
     - 0.101 ns, 0.042 ns
     - 0.028 ns, 0.042 ns
   * - Power (typical corner, workload run)
     - 39.8 mW
     - 41.1 mW
   * - Static IR drop, ``VDD`` and ``VSS``
     - 1.02 mV (0.085%), 1.50 mV (0.125%)
     - 1.05 mV (0.087%), 1.55 mV (0.129%)
   * - ``clk`` port registers from the mean, slow corner
     - 0.429 ns
     - 0.430 ns
   * - Synthesized cells, timed endpoints
     - 50,400, 70,327
     - 50,400, 70,327
   * - ECO changes (``eco_touched_pct``)
     -
     - 15 of 71,275 (0.021%): each resize and each move counts

The base's power and IR at 8.138 ns (``signoff run --only power,ir``) equal the ECO revision's:
41.1 mW, 1.05 and 1.55 mV. ``.ci/run`` with an empty ``HOME`` passed at ``5e24d90`` (7 of 7
steps, 13 minutes), run with ``THREADS=4 BACKGROUND_JOBS=3`` beside the flow.

Release 1.4
-----------

``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release`` then ran on the same build
at commit ``02389e4``, which adds the sign-off figures to ``runs/signoff.csv``. ``make`` found
every flow stage up to date. Both revisions passed, with ``record`` comparing the figures of
that file (19 of 19 and 20 of 20 items), and the project checks passed again, in 43 minutes::

   SIGNOFF PASS gyrfalcon_pucch: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS gyrfalcon_pucch_eco: 32 passed; not applicable: rebuilt, levels
   signoff: project checks passed

A release run leaves out the kit's extra DRC rules on a block of over 10,000 cells, which
the ``--record`` run above ran and passed on both revisions. runs/r39_release_excerpt.txt
holds the lines of the log. Release 1.4 is the commit that records this run, tagged ``v1.4``.

Antenna probe
-------------

``make antenna-probe`` on R39's final GDS first stopped in its Python reader: KLayout had taken
the relative report path from the GDS's folder, could not write the report, and still exited
0. Commit ``ad581d4`` gives KLayout absolute paths and fails the probe on an error line in
KLayout's log. The probe was then run at commit ``fe88ceb`` with an absolute ``ANTENNA_DIR``,
which is what that commit now does (1,750 s)::

   probe: 13 macros read from build/gyrfalcon_pucch/final/final.def
   probe: ratio   200.2 at (492.34, 1357.61) um, standard cells
   probe: ratio   200.2 at (493.23, 1359.08) um, standard cells
   probe: 2 gate shapes at or over 200, 0 over 220

No gate inside an SRAM is at or over 200 (R36: four shapes in standard cells, 200.4 at most).

CI
--

``.ci/run`` with an empty ``HOME`` passed at commit ``0bbc510`` (7 of 7 steps), at
``5e24d90`` (see above), and at ``6d7f9a5``, the commit tagged ``v1.4`` (7 of 7 steps,
804 s, alone on the machine at 8 threads). At commit
``9456e7c``, run at two threads beside the sign-off run, it failed one step: the proof of mutant
90 ran past its limit of 1,500 s (``TIMEOUT after 1502 s``). ``make mutant-proofs`` alone in
the same checkout then passed all 5 checks.
