R27 and R28: clock sinks behind macros, load repair at SRAM outputs, and a deterministic fence
==============================================================================================

R26 signed off OPEN on two classes. Its clock-pin slew reached 255.8 ps at the typical corner
against 150 ps, and three pins broke a slew limit by less than 1%: two on the net of an
``a221oi_1`` at 1.003 ns and the user table's ``A_DIN[19]`` at 0.5955 ns against 0.5952 ns.

Clock sinks behind a macro (R27)
--------------------------------

The extraction of R26's final database at the typical corner listed, worst first::

   slew 0.256 u_re_ingest.u_bank2.addr_q[6]        net clknet_6_0__leaf_clk_regs  at 588.0,699.3
   slew 0.173 u_soft_combiner.u_slice3.wr_req      net clknet_6_32__leaf_clk_regs at 2378.9,272.2
   slew 0.168 u_soft_combiner.u_soft_bank2.rd_addr_q[4] net clknet_6_32__leaf_clk_regs at 2330.9,340.2
   slew 0.141 u_soft_combiner.bank_wr_addr[15]     net clknet_3_0_0_u_soft_combiner.u_slice2.slice_clk
   ...

Each of these registers hangs on a net whose driver lies across a macro from it: the driver
of ``clknet_6_0__leaf_clk_regs`` (a ``buf_16`` of the builder's upper tree) sits at
(525.6, 820.3), above the user table (y 730.9 to 795.2), and ``addr_q[6]`` below it in the
strip; the driver of ``clknet_6_32__leaf_clk_regs`` sits at (2436.0, 612.4), above soft bank 2
(y 371.1 to 590.9), and its two registers below that bank. The SRAMs block Metal1 to Metal4,
so the router takes these wires round the macros' ends, where the placement estimate that the
tree stage repairs against runs them straight across. The builder hangs some registers
straight on its upper nets, so a leaf split does not reach them.

The tree stage now takes, after the fence moves, every register or clock-gate clock pin whose
path round the macros (``branch_path``, as for the SRAM clock branches) is more than 100 um
longer than the straight path, and gives the pins of one net that lie within 200 um of each
other a ``sg13g2_buf_8`` at their centre (commit ``5a3a243``). On R26's placement::

   cts: u_re_ingest.u_bank2.addr_q\[6\]$_DFFE_PN0P_/CLK behind a macro from clkbuf_6_0__f_clk_regs, on clock_detour_2
   cts: u_soft_combiner.u_soft_bank2.rd_addr_q\[4\]$_DFFE_PN0P_/CLK behind a macro from clkbuf_6_32__f_clk_regs, on clock_detour_3
   ...
   cts: 14 buffers for the sinks of 13 clock nets behind a macro

Their sinks include all 22 registers that R26's extraction showed over 120 ps. The first
attempt called ``find_macros`` for every clock pin, which walks all 70,000 instances, and
was stopped after four minutes in that loop; the macro list is now read once.

The same commit makes the post-route stage's fallback repair (the sizing and the buffer beside
a driver, for when ``repair_design`` stops on RSZ-0074) aim 2% under each slew limit, and reads
the timer's worst 1,000 pins with four digits for it (``slew_misses``). ``make flow-tests``
tests that reader on written report text; with the margin set to 0 it fails two of its cases,
as it must, and a report line with an extra field stops the reader.

R27 took R26's placement (the flow before the tree stage was unchanged) and ran the later
stages at 8 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - R26
     - R27
   * - Tree stage
     - +0.050 / +0.050 ns, 55.94%, 67,961 cells
     - +0.050 / +0.050 ns, 55.94%, 67,972 cells
   * - Global route
     - +0.202 / -0.071 ns, 56.83%
     - +0.203 / -0.052 ns, 56.84%
   * - Detailed route
     - 0 violations
     - 0 violations, 150 diodes
   * - Extracted route, slow corner
     - +0.047 / -0.257 ns, 49 slew misses
     - +0.060 / -0.372 ns, 48 slew, 3 load and 2 fanout misses
   * - Worst register clock-pin slew, typical, extracted
     - 0.256 ns
     - 0.129 ns (post-route pass 1, a strip leaf of RE bank 2's wrapper)

In its first post-route pass the new reader took three user-table pins within 2% or over
(``A_DIN[25]`` 0.6345 ns, ``A_DIN[24]`` 0.6125 ns, ``A_DIN[14]`` 0.5907 ns against 0.5952 ns)
and sized their drivers up. The pass ended at +0.060 ns setup and +0.038 ns hold (fast), with
no slew miss but one load miss: RE bank 2's ``A_DOUT[27]`` at 65 fF against the macro's
64 fF. In the second pass ``repair_design`` stopped on a missing global route::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_chan_est.rx_bank\[0\]$_DFF_PN0_/Q'
   and net 'u_chan_est.rx_bank\[0\]' at grid (1789200, 1141200): found route to 1 pins, expected 2
   postroute: repair_design stopped: RSZ-0074

and the fallback read only slew, so the load miss would have stayed. The fallback now reads
the load report too, and buffers a net whose driver is an SRAM output just outside the macro's
halo at its pin (commit ``e49641b``). On R27's first-pass database it put one ``buf_4`` at
(514.81, 612.88) on ``u_re_ingest.u_bank2.dout[27]``. R27's post-route stage was stopped at
its second pass for that change.

A clean rebuild diverges: the fence's order
-------------------------------------------

A clean clone of ``5a3a243`` was built with ``make signoff`` at 8 threads beside R27. Its
tree-stage reports equal R27's line for line, but its global route ended at -1.057 ns with
a 3.25 ns edge on RE bank 2's address path, and the route stage stopped on its guard::

   route: global route setup WNS -1.057 ns, hold WNS 0.036 ns
   Error: route.tcl, 32 route: slack under -0.7 ns at global route, fix timing before the detailed route

The two placements differ in 45 cells, all in the strip, from the detailed placement on::

   place.log, R26/R27:  total displacement 199257.2 u, legalized HPWL 4763144.5 u
   place.log, rebuild:  total displacement 199257.9 u, legalized HPWL 4763139.6 u

The input to the legalizer was the same (original HPWL 4630401.2 u in both), but the strip's
group listed its 424 cells in another order. The floorplan script sorted the wrapper's cells
with ``lsort -unique`` on their database handles, which are memory addresses and differ from
run to run, and the legalizer places a fence's cells in the group's order. The group is now
sorted by name (commit ``91de2e1``). R27 therefore cannot be rebuilt from committed files,
and it is not a sign-off candidate.

In the rebuild, the failing path ran from ``est_re_rd_en`` through an ``a221oi_1`` (``_70362_``)
that drove 0.167 pF with a 3.25 ns edge into a chain of 14 long-wire buffers to
``u_re_ingest.u_bank2.addr_q[6]``. After the chain removal's full route the stage had read
-0.131 ns; after the repair of slew, load, setup and hold and the incremental route of its
changes it read -1.057 ns, and nothing timed or repaired the design after that route. Which
step made the slow net was not traced. The global-route stage now times the rerouted design, and
while a slew or load limit is broken or setup is missed, at most twice, repairs slew and load
with the stage's 30% margin, sizes for setup, repairs hold and routes the changes again
(commit ``91de2e1``).

R28
---

R28 is commit ``91de2e1`` built from synthesis at 8 threads. A second build of the same commit
(R28b) ran through the global route beside it, to see whether the two agree. They do: the two
placements list every instance at the same place and orientation, and the global-route
reports are equal line for line::

   report: utilization 56.91% (cells 1416420 um2, macros 1853909 um2, core 5746299 um2, 70601 cells)
   (R28 and R28b alike)

The global route's new round found what R27 had carried into its extraction::

   grt: after the reroute, 44 slew and load violations, setup WNS 0.204 ns
   grt: round 1 after the reroute added 254 cells
   grt: after the reroute, 0 slew and load violations, setup WNS 0.204 ns
   report: global route at 8.4005 ns: setup WNS 0.204 ns, TNS 0.00 ns, 0 failing endpoints, hold WNS 0.026 ns

The extraction of the detailed route (0 router violations, 231 diodes) then read 6 slew and
8 fanout misses and no load miss (R27: 48, 2 and 3). The first post-route pass met every
electrical limit but ended at -0.056 ns on a clock-gating check::

   Startpoint: u_subframe_ctrl.state[3]$_DFF_PN0_
   Endpoint: u_subframe_ctrl.u_job_gate.u_cell (rising clock gating-check end-point clocked by clk)
      ... _68218_/Y (sg13g2_nand2_1) 0.652 ns, place21913/X (sg13g2_buf_1) 0.488 ns ...
      9.849 data arrival, 9.794 data required, -0.056 slack (VIOLATED)

``repair_timing`` had sized a read-data register's path instead (``u_chan_est.bank_rdata[238]``,
+0.239 ns on the same extraction), since it leaves clock-gating checks out. The post-route
stage and ECO round 1 now size the three slowest combinational stages of each path into a
clock-gate enable within the setup margin (``size_gating_paths``, commit ``46c7159``). With
the first pass's parasitics it took that path from -0.056 ns to above +0.239 ns with three
cells. The post-route stage was run again from R28's routed database with it; in that run the
step found no such path within its margin in either pass (the repair session times changed
nets on their global routes), and the second pass's extraction ended at +0.239 ns::

   pass 1 at slow: setup WNS -0.056 ns, TNS -0.06 ns, hold WNS 0.127 ns
   pass 2 at slow: setup WNS 0.239 ns, TNS 0.00 ns, hold WNS 0.127 ns
   pass 2 at fast: setup WNS 2.775 ns, TNS 0.00 ns, hold WNS 0.045 ns
   pass 2: electrical misses max_slew 0, max_capacitance 0, max_fanout 0

So R28's final database is what ``make final`` gives at ``46c7159``; which change of the second
pass lifted the gating path was not traced.

.. list-table::
   :header-rows: 1

   * - Stage
     - R26
     - R28
   * - Placement
     - +0.263 ns, 52.82%
     - +0.263 ns, 52.82%, 61,581 cells
   * - Tree stage
     - +0.050 / +0.050 ns, 55.94%
     - +0.050 / +0.050 ns, 55.94%, 67,972 cells
   * - Global route
     - +0.202 / -0.071 ns, 56.83%
     - +0.204 / +0.026 ns, 56.91%, 70,601 cells
   * - Final (flow's extraction)
     - +0.271 / +0.050 ns, 56.89%, 70,628 cells
     - +0.239 / +0.045 ns, 56.95%, 70,798 cells
   * - ECO at 8.138 ns (flow's extraction)
     - start +0.008, end +0.084 ns, 4 instances touched
     - start -0.023, end +0.045 ns, 5 instances resized (one also moved), one round
   * - Worst register clock-pin slew, typical (sign-off)
     - 255.8 ps (3 pins over 150 ps)
     - 245.5 ps (1 pin over 150 ps)

The one clock pin over the limit is ``u_hop_tracker.entries[4255]``. Its leaf
``clock_wide_140`` holds two list-entry registers at (612.0, 884.5) and (1181.8, 729.5), 724 um
apart by half perimeter, behind a ``buf_8`` at (826.6, 816.5); its wire was extracted at
0.254 pF (0.150 pF on R26, where the same leaf gave 108 ps). The tree stage's leaf split forms
groups by count along a leaf's longer side, so uneven registers leave wide groups: R28's tree
has 68 groups over 300 um. Commit ``b4204e1`` cuts such a group again wherever the next
register would take it over 300 um; its run, R29, starts from R28's placement.

Sign-off of R28 and its ECO revision
------------------------------------

The ECO stage opened R28's final database at 8.138 ns at -0.023 ns, and its first round
(sizing, the clock-gate enable paths, hold) took it to +0.045 ns with 5 cells resized, one of
them also moved; round 2 had nothing left to do. Both revisions were signed off with
``--record`` from commit ``f23d845`` (``46c7159`` with the pending list), side by side at
``-j 4`` each::

   SIGNOFF OPEN gyrfalcon_pucch (not signed off): 28 passed; open: clocks; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF OPEN gyrfalcon_pucch_eco (not signed off): 29 passed; open: clocks; not applicable: lock, rebuilt, levels, record

   fail slew/func/typ_1p20V_25C: 245.5 ps (at most 150), u_hop_tracker.entries[4255]$_DFF_PN0_/CLK; 1 of 11334 pins over

.. list-table::
   :header-rows: 1

   * - Figure
     - R26
     - R28
     - R28 ECO (8.138 ns)
   * - Setup WNS (ns)
     - +0.271
     - +0.239
     - +0.045
   * - Hold WNS (ns)
     - +0.023
     - +0.025
     - +0.025
   * - Clock-pin slew, typical (ps)
     - 255.8
     - 245.5
     - 245.5
   * - Port registers from the mean (ns)
     - 0.412
     - 0.395
     - 0.395
   * - Electrical
     - 3 slew misses
     - met
     - met
   * - DRC, LVS
     - clean
     - clean
     - clean
   * - IR drop, worst net
     - 0.112%
     - 0.110%
     - 0.114%
   * - Power (mW)
     - 40.4
     - 40.6
     - 41.9

The lock check does not apply in a clone without the locked limits. CI and runs in the
checkout make it.
The ECO goal on the touched share divided by R26's instance count (70,641) in this run; the
configuration now divides by R28's (70,811), as ``make eco-touched`` counts it: 5 of 70,811
instances touched, 0.007%, and 6 by sign-off's sum of the four counts.

The project's own checks pass on R28's build at commit ``46c7159``: the flow's reader tests,
the scan shift simulation and the four-state reset check on both netlists, the floorplan check
on both databases (56.95%), the clock report on the ECO database, and the ECO's disturbance
(5 of 70,811) and grid checks (0 shapes added or removed). The base's power and IR at 8.138 ns
read 41.9 mW and 0.114%. No ``make signoff`` ran from a clean checkout of ``46c7159``.

R29: the leaf split by span
---------------------------

R29 is commit ``b4204e1`` at 8 threads from R28's placement (the flow before the tree stage is
the same, and R28 and R28b showed the placement to repeat). The split made 958 buffers on the
369 wide leaves (R28: 888), and the tree stage's utilization rose from 55.94% to 55.97%::

   report: clock tree at 8.4005 ns: setup WNS 0.054 ns, TNS 0.00 ns, 0 failing endpoints, hold WNS 0.050 ns
   grt: after the reroute, 0 slew and load violations, setup WNS 0.180 ns
   report: global route at 8.4005 ns: setup WNS 0.185 ns, TNS 0.00 ns, 0 failing endpoints, hold WNS 0.045 ns
   route: 0 router violations, 202 diodes

On the flow's extraction of the routed database the worst register clock pin at the typical
corner reads 98 ps (R28: 245.5 ps by sign-off), and 130 ps at the slow corner. The post-route
stage's first pass then failed in its incremental global route, and the stage kept the
routed database unrepaired::

   postroute: extracted route: electrical misses max_slew 20, max_capacitance 0, max_fanout 4
   postroute: 522 changed nets, 0 of them still had wires
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   postroute: pass 1 dropped: incremental global route failed: GRT-0116; the stage keeps route.odb

R29's final database therefore stands at -0.053 ns setup and -0.147 ns hold at the slow corner
with 20 slew misses, and it was not signed off. The incremental route wrote no congestion
report. A global route of the failed pass's database (``pass1_failed.odb``, the same layer
reserves, only the nets without wires to route) overflowed too, by 22 (4 horizontal and 2
vertical at most in one cell), and its report puts all 28 entries in the list-read region
just above the user table, x 828 to 893 um, y 849 to 929 um, where the detailed route leaves
several cells no free track at all (``capacity:0 usage:1``), on nets such as
``u_hop_tracker.read_select[38]`` and the repair's new nets ``net31149`` and ``net27508``.
The repair's buffers and sizes there need room that the detailed route has already taken.
