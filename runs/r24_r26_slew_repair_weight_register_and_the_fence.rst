R24 to R26: slew repair after the chain removal, the weight register and the strip's fence
==========================================================================================

R23 reached the detailed route with no violation, but its extraction showed 319 pins over
the SDC's 1.0 ns slew limit, and the post-route repair of them changed 3,295 nets, whose
incremental route was still at 10,554 violations when the session ended. Three runs followed,
each on one cause.

R24: slew and load repair after the chain removal
--------------------------------------------------

R23's global-route database already broke the slew limit on its own wire estimate, at 83
pins. The second session of the stage, which removes rebuffer chains, routes the whole design
again, and the new routes differ from those that the first session's repair had buffered. The
session then sized for setup and repaired hold, but repaired no slew. On the list-read nets of
``hop_tracker`` the extraction then gave 1.2 to 2.0 times the estimate's wire capacitance::

   net driver         estimate (pF)   extracted (pF)   slew, estimate -> extracted (ns)
   _68631_ nand2_1    0.212           0.305            2.02 -> 2.86
   _51567_ nand2_1    0.161           0.241            1.53 -> 2.26
   _50874_ nand2_1    0.153           0.213            1.46 -> 2.00
   _51465_ nand4_1    0.050           0.099            0.97 -> 1.81

The second session now repairs slew and load on its new routes, with a margin of 30% where
the earlier stages use 20% (commit ``c6e7b62``). R24 took R23's placement, tree and first
global-route session unchanged (the flow before that point is the same) and ran the second
session and the later stages on them::

   grt: 818 buffers for slew and load after the chain removal
   grt: 357 hold cells
   report: global route at 8.4005 ns: setup WNS -0.188 ns, TNS -0.60 ns, 4 failing endpoints, hold WNS 0.014 ns
   report: utilization 57.55% (cells 1453296 um2, macros 1853909 um2, core 5746299 um2, 74053 cells)

The estimate of R24's global route breaks the slew limit at 18 pins, against R23's 83. R24's
detailed route ended with no router or antenna violation (``route: 0 router violations``), but
the run was stopped as the route stage wrote its reports, so that its CPU went to R26, and
make deleted the unfinished stage's database. R24 has no extraction.

The weight register (R25)
-------------------------

The four failing endpoints of R24's global route are those of R23: ``eq_job`` through the
``RECIP`` table and the 17 x 11 multiply-add into ``u_chan_est.b_sum``, about 45 cell levels.
The weight depends only on the job, and the job register loads together with ``est_start``,
many cycles before the job's first stage-A word, so ``chan_est`` now registers the weight
(commit ``4fa8147``). No cycle count changes. An assertion compares the registered weight with
the job's at every stage-A word. It fires when the register takes the wrong table entry::

   [170356000] %Error: chan_est.sv:620: Assertion failed in gyrfalcon_pucch_tb.dut.u_chan_est:
   chan_est: stage-B weight taken from a job that changed in the cycle before

The bench passes (12 runs), and sign-off's function group passes with four survivors, the new
one ``u_chan_est.a_part`` left out of reset (mutant 96), which ``make mutant-proofs`` proves
equivalent.

R25 ran the new RTL through the whole flow from synthesis. Its placement met +0.278 ns
(+0.015 ns at 8.138 ns), but its global route needed 42 extra congestion iterations (R23: 21)
and 11.93 m of wire (R23: 9.36 m). Before repair it read -10.289 ns, with one list-read net
detoured to 1.05 pF behind a ``buf_1`` and the clock of ``read_select`` arriving at 5.06 ns
against about 2.8 ns elsewhere::

   report: global route before repair: setup WNS -10.289 ns, TNS -1982.89 ns, 1695 failing endpoints, hold WNS -3.591 ns
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The stage stopped when it routed the repair's changes again. The same list logic had routed in
R23 with 21 extra iterations, so whether the list read can be routed depends on where the
placer happens to put it.

R26: the routability mode and the strip's fence
------------------------------------------------

The placer's routability mode has stopped after its first round in every run since R08
(GPL-0053). As R20 found, the placer counts the four soft blockages of the column gaps into
the fixed area of the strip's fence, so that it reads the fence as full::

   [INFO GPL-0014] Region name: strip_under_table.
   [INFO GPL-0017] Fixed instances area:        98699.731 um^2
   [INFO GPL-0018] Movable instances area:      11123.717 um^2
   [INFO GPL-0019] Utilization:                    99.966 %
   [INFO GPL-0053] Target density 1.0000 exceeds the maximum allowed 0.9900 in group strip_under_table.
   [INFO GPL-0055] Reverting inflation values and target density from the iteration with minimum observed routing congestion.

The mode then reverts its inflation of the crowded cells (39% of the cell area in R25's first
round). R20 had enlarged the fence over the table's footprint, which let the mode run but
kept a fence that the placer reads at 18%, and its tree missed setup by 0.231 ns. R26 takes the
fence out of the timing-driven global placement instead: the strip's cells are held where the
first placement put them, the strip is blocked for all other cells, and the fence comes back
before legalization (commit ``6b1e29e``, whose flow and RTL are those of ``0ca1ca4``). The
strip stays closed to other cells, as R08 requires. In R26 the mode ran ten rounds::

   place: 424 cells held in strip_under_table during the timing-driven placement
   report: placement at 8.4005 ns: setup WNS 0.263 ns, TNS 0.00 ns, 0 failing endpoints, hold WNS -0.660 ns
   report: placement at 8.138 ns: setup WNS 0.001 ns, TNS 0.00 ns, 0 failing endpoints, hold WNS -0.660 ns
   report: global route before repair: setup WNS -2.082 ns, TNS -102.35 ns, 214 failing endpoints, hold WNS -0.206 ns
   grt: 505 buffers for slew and load after the chain removal
   grt: 87 hold cells
   report: global route at 8.4005 ns: setup WNS 0.202 ns, TNS 0.00 ns, 0 failing endpoints, hold WNS -0.071 ns
   report: utilization 56.83% (cells 1411681 um2, macros 1853909 um2, core 5746299 um2, 70342 cells)

.. list-table:: Placement, tree and global route of R23 to R26
   :header-rows: 1

   * - Figure
     - R23
     - R25
     - R26
   * - Routability rounds of the placer
     - 1 (GPL-0053)
     - 1 (GPL-0053)
     - 10
   * - Wire of the placement's global route
     - 8.44 m
     - 8.82 m
     - 7.24 m
   * - Its extra congestion iterations
     - 8
     - 19
     - 6
   * - Utilization after placement
     - 53.27%
     - 53.44%
     - 52.82%
   * - Setup at 8.138 ns after placement
     - +0.007 ns
     - +0.015 ns
     - +0.001 ns
   * - Class ``top`` -> ``u_chan_est`` at 8.138 ns after placement
     - +0.014 ns
     - +0.052 ns
     - +0.505 ns
   * - Utilization after the tree
     - 56.26%
     - 56.46%
     - 55.94%
   * - Wire of the stage's first global route
     - 9.36 m
     - 11.93 m
     - 8.02 m
   * - Its extra congestion iterations
     - 21
     - 42
     - 10
   * - Setup before repair on the global route
     - -1.939 ns
     - -10.289 ns
     - -2.082 ns
   * - Setup after the global-route stage
     - -0.169 ns (R24: -0.188 ns)
     - stopped (GRT-0232)
     - +0.202 ns
   * - Hold after the global-route stage
     - +0.042 ns (R24: +0.014 ns)
     - 
     - -0.071 ns (fast corner)
   * - Utilization after the global-route stage
     - 57.26% (R24: 57.55%)
     - 
     - 56.83%

R26's global route is the first since the register stages whose setup is met, and its
utilization is back under the floorplan check's 57%. Its hold repair stopped 0.071 ns short at
the fast corner, which the post-route stage repairs on extracted wires.

R26's detailed route, post-route repair and final database
-----------------------------------------------------------

R26's detailed route ended with no router or antenna violation in 38 minutes (R23's took 101
minutes and three antenna rounds). Once extracted it met setup, with 49 slew misses where R23
had 319::

   extracted route at slow: setup WNS 0.047 ns, TNS 0.00 ns, hold WNS -0.257 ns
   extracted route at fast: setup WNS 2.751 ns, TNS 0.00 ns, hold WNS -0.143 ns
   extracted route: electrical misses max_slew 49, max_capacitance 1, max_fanout 7
   pass 1 at slow: setup WNS 0.271 ns, TNS 0.00 ns, hold WNS 0.143 ns
   pass 1 at fast: setup WNS 2.750 ns, TNS 0.00 ns, hold WNS 0.050 ns
   pass 1: 176 added, 0 removed, 31 resized, 19 moved, 207 of 70464 instances touched
   pass 2: electrical misses max_slew 1, max_capacitance 0, max_fanout 0
   stopped after 2 passes, pass 3 changed nothing

The first pass changed 441 nets (R23: 3,295), and its incremental route reached zero
violations from 2,294. The miss that remained is the net of ``_53947_``, an ``a221oi_1`` that
has no larger size and that drives about 170 um of wire to one load at 1.003 ns. The final
database holds 70,628 cells at 56.89% utilization.

The final stage's report at 8.138 ns reads -0.131 ns on 13 endpoints. All of them are
``scan_en`` paths into ``pclk`` registers under the clk-to-pclk maximum delay, which the flow
times with the test controls free and which sign-off's ``func`` mode holds at 0. They appear
only because the report reads the constraints again in a session whose clocks are already
propagated and whose parasitics are loaded, which changes the mean arrival of the port
budgets. A fresh session at 8.138 ns, as the ECO stage opens it, reads +0.008 ns.

The extracted clock tree reaches the ``clk`` registers between 2.633 and 4.371 ns at the slow
corner (1.739 ns of skew against 0.768 ns at the tree stage), and three registers of RE bank
2's wrapper in the strip see 255.8 ps at the typical corner. Their leaf,
``clknet_6_0__leaf_clk_regs``, is a ``buf_16`` at (525.6, 820.3) um above the user table with
six pins from y = 669 to 824 um, so its net enters the strip round the table's ends.

The ECO revision
----------------

The ECO stage first stopped before its first round, because timing was met at 8.138 ns,
and kept the three slew misses. Rounds now also run for electrical misses. Round 1's
electrical repair stopped on a missing global route::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place27175/X' and net 'net27175' at grid (795600, 990000): found route to 6 pins, expected 7
   eco: electrical repair stopped (RSZ-0074), going on with sizing
   incremental: 0 slew drivers sized up

so a second round buffers such a driver's net. ``insert_buffer`` without names crashed in the
database's name uniquifier (signal 11 in ``odb::_dbBlock::makeNewName``), and with names it
works::

   round 1: 0 added, 0 removed, 3 resized, 2 moved, 3 of 2119 instances touched
   eco: 1 slew nets buffered at their drivers: _17997_
   extracted after 2 rounds at slow: setup WNS 0.084 ns, TNS 0.00 ns, hold WNS 0.143 ns
   extracted after 2 rounds at fast: setup WNS 2.619 ns, TNS 0.00 ns, hold WNS 0.050 ns
   eco-touched: touched 4 of 70641 instances, 0.006% (limit 3.0%)
   grid-compare: 0 shapes added, 0 removed

Sign-off of R26
---------------

The whole sign-off of R26's final database (commit ``613622f``, with ``--record``) passed 28
checks and left two open, with DRC and LVS clean::

   OPEN  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 3 pins over; worst _53948_/C 1.003 ns (at most 1), _53947_/Y 1.003 ns (at most 1)
   PASS  slack        39 of 39 items passed
   OPEN  clocks       14 of 16 items passed
         fail slew/func/typ_1p20V_25C: 255.82 ps (at most 150), u_re_ingest.u_bank2.addr_q[6]$_DFFE_PN0P_/CLK; 3 of 11334 pins over
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN gyrfalcon_pucch (not signed off): 28 passed; open: clocks, electrical; not applicable: frozen, rebuilt, levels, record

The third slew pin is the user table's ``A_DIN[19]`` at 0.5955 ns against the macro's own
limit of 0.5952 ns, which the flow's extraction reads as met. ``make slack-agreement``
compares the flow's slack with sign-off's on the 20 worst endpoints of each mode and corner
(runs/r26_slack_agreement.txt): the difference is 0.000 ns at the slow corner in ``func``,
at most 0.014 ns in ``shift`` and 0.072 ns for setup at the fast corner, where the slack is
2.8 ns.

.. list-table:: R19 and R26 at sign-off
   :header-rows: 1

   * - Figure
     - R19
     - R26
   * - Setup WNS at 8.4005 ns
     - -0.248 ns
     - +0.271 ns
   * - Hold WNS
     - +0.031 ns
     - +0.023 ns
   * - Pins over a slew limit
     - 37 (worst 1.628 ns)
     - 3 (worst 1.003 ns)
   * - Clock-pin slew, typical corner
     - 198 ps
     - 255.8 ps
   * - Port registers from the mean arrival
     - 0.504 ns
     - 0.412 ns
   * - Utilization
     - 57.29%
     - 56.89%
   * - Static IR drop, worst rail
     - 0.126%
     - 0.112%
   * - Power in the workload run
     - 43.6 mW
     - 40.4 mW

Sign-off of the ECO revision
----------------------------

The first sign-off run of the ECO database failed electrical on one pin that no pending row
listed, the user table's ``A_DIN[19]`` at 0.5955 ns against the macro's 0.5952 ns, and was
stopped. With that row, the run from commit ``084e421`` (with ``--record``) gave::

   PASS  slack        39 of 39 items passed
   OPEN  electrical   17 of 19 items passed
   OPEN  clocks       14 of 16 items passed
   PASS  frozen
   PASS  goals        5 of 5 items passed
   SIGNOFF OPEN gyrfalcon_pucch_eco (not signed off): 29 passed; open: clocks, electrical; not applicable: rebuilt, levels, record

At 8.138 ns the revision meets setup by 0.084 ns and hold by 0.023 ns, with 0.116% static
drop on ``VSS`` and 41.7 mW in the workload run at 122.88 MHz. Its clock miss is the base's,
since the ECO keeps the tree.

What is left
------------

- The leaf that clocks the three registers of RE bank 2's wrapper in the strip also drives
  registers above the user table. The tree stage should give the strip's registers leaves of
  their own, because the ECO keeps the tree and cannot repair it.
- The base flow leaves an ``a221oi_1`` at 1.003 ns, because its electrical repair stopped on a
  missing global route (RSZ-0074) and sizing has no larger cell. The ECO's round 2 repairs it,
  the post-route stage does not yet.
- The flow's own report at 8.138 ns on the final database re-reads the constraints in a timed
  session and is wrong there (above). The ECO stage's fresh session and sign-off agree.
- Not run in R26: power and IR of the base at 8.138 ns (``make signoff`` runs them), and
  ``make signoff`` from a clean checkout.

R26p: the post-route stage with buffers behind unsized drivers
---------------------------------------------------------------

The post-route stage now calls the same buffering as ECO round 2 after its sizing. R26p ran
that stage on R26's routed database, as a trial with 6 threads (a stage run at 8 threads can
differ in detail), before a fix that collects the nets ahead of any insertion::

   incremental: 2 slew nets buffered at their drivers: _17997_ postroute1_slew_net_034221
   pass 2 at slow: setup WNS 0.278 ns, TNS 0.00 ns, hold WNS 0.143 ns
   pass 2 at fast: setup WNS 2.750 ns, TNS 0.00 ns, hold WNS 0.050 ns
   pass 2: electrical misses max_slew 0, max_capacitance 0, max_fanout 0
   stopped after 2 passes, timing and electrical limits met

The second buffer went on the first one's new net, because the net's load pin was listed too
and had moved to that net; the stage now collects the nets first. R26p has no final database
or sign-off, and whether sign-off's extraction agrees on the user table's ``A_DIN[19]``,
which sat 0.3 ps over its limit in R26, was not measured.
