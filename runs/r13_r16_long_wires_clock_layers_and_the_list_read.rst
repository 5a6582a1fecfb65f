R13 to R16: long-wire repair, clock layers and the list read
=============================================================

R11 missed setup by 2.175 ns once extracted, although its global route had ended at -0.807 ns.
The extracted layout put a job-list entry gate's enable, a 760 um net behind a ``nor2_1``, at
0.415 pF (5.3 ns edge) where the global route had estimated 0.253 pF, and RE bank 2's
``A_DOUT[34]`` at 196 fF against the macro's 64 fF limit. Its clock tree, balanced to 0.63 ns
of skew on the placement estimate, spread to 1.67 ns on the global route (read back from R11's
``grt.odb`` with ``make clock-report STAGE=grt``) and 1.45 ns once extracted.

Changes tried together in R13 (commit ``27d163a`` and the flow files of the next commit):

- Electrical repair with a 20% slew and capacitance margin and a buffer every 300 um of wire,
  at placement, after the tree and on the global route.
- A setup margin of 0.2 ns for the repair on global-route wires.
- SRAM clock pins aimed at least 0.3 ns ahead of their read-data registers' mean arrival as
  well as 0.7 ns ahead of their input registers (RE bank 2's pin was 0.33 ns late on R11).
- Each scan chain ends on a register with a reset, so that ``scan_out`` is known after reset.

::

   R13 place:  Inserted 6974 buffers in 4297 nets.   utilization 54.04%
   R13 cts:    setup WNS -0.285 ns, hold WNS 0.051 ns, utilization 57.39%
   R13 cts:    clk 10879 registers, insertion 2.836 to 3.358 ns, skew 0.521 ns

R13's global route was still iterating after 52 minutes and was stopped. A probe on its tree
database with 20 congestion iterations ended with 73,094 overflow and 14.2 m of wire (R11:
8.0 m, no overflow), nearly all of it between x = 1,000 and 1,750 um in the band, where the
overflowing cells list ``u_hop_tracker.entries`` bits, list-read nets and the entries' gated
clock nets. RSZ-0065 had warned that a maximum wire length under 1,388 um adds delay, so R15
repairs at 600 um.

R14 took R13's placement and routed the clock nets on Metal4 and Metal5 only, with a clock wire
model of those layers (0.66 ohm/um and 0.126 fF/um, against the platform's 2.49 ohm/um). The
tree came out at 2.015 to 2.517 ns (skew 0.502 ns, mean 2.32 ns against 3.11 ns) and setup at
-0.148 ns after it. Its global route did not end either and was stopped after an hour.

R15 placed again with the 600 um repair (1,169 buffers, utilization 52.72%, setup +0.220 ns
at placement and +0.051 ns after the tree) and global-routed with the stock reserve; R16 took
R15's tree and routed with a smaller reserve (0.3, 0.15, 0.05 and 0 on Metal2 to Metal5).

::

   R16 global route: 3 minutes, 8.79 m of wire, overflow 0
   R16 before repair: setup WNS -4.496 ns (scan_en tree), hold WNS -0.059 ns
   R16 after repair:  setup WNS -5.886 ns, TNS -23.62 ns, 54 failing endpoints, hold WNS -0.723 ns

R16's worst path is the list read again: an ``a221oi_1`` 320 um from its load at placement
drives 0.496 pF with a 9.7 ns edge after the incremental route, which detoured the net through
the crowded list-read region.

R15's own global route needed 27 congestion iterations and read -14.069 ns before repair, with
hold at -2.646 ns, and was stopped.

R17 and R18: placement density 0.52
-----------------------------------

The placer's routability mode stops after its first round in every run, because the strip's
fence is full by the placer's own count (``GPL-0053 Target density 1.0000 exceeds the maximum
allowed 0.9900 in group strip_under_table``). The uniform density of 0.60 therefore decides
alone how densely the list read is packed. R17 placed at 0.52 (commit ``010c395``). A first
attempt that also kept a site of padding beside every cell crashed the detailed placer inside
the fence (``dpl::PlacementDRC::checkPadding``, signal 11), so the padding was dropped.

::

   R17 place:  routability probe 7.60 m of wire, 5 extra iterations (R15: 7.97 m, 13)
   R17 place:  setup WNS 0.106 ns, utilization 52.81%
   R17 cts:    setup WNS -0.264 ns, hold WNS 0.050 ns, utilization 55.88%
   R17 cts:    clk 10879 registers, insertion 2.136 to 2.656 ns, skew 0.520 ns

R17 global-routed with the stock reserve and R18 took R17's tree with R16's smaller reserve.

.. list-table::
   :header-rows: 1

   * - Global route
     - R17 (0.4, 0.25, 0.1, 0)
     - R18 (0.3, 0.15, 0.05, 0)
   * - Runtime, wire
     - 1 min 20 s, 8.21 m
     - 51 s, 8.17 m
   * - Setup WNS before repair
     - -3.127 ns
     - -2.638 ns
   * - Setup WNS, TNS after repair
     - -0.489 ns, -8.29 ns
     - -0.416 ns, -8.13 ns
   * - Hold WNS after repair
     - -0.083 ns
     - +0.045 ns
   * - Utilization
     - 56.74%
     - 56.72%

The worst paths on global-route wires are now logic paths: the decoder's candidate compare
(-0.489 ns), the estimator into the transform and the equalizer. The list read and the SRAM
read paths are no longer among the 200 worst endpoints. Both runs went on to detailed routing.

Detailed route and final database (R17)
---------------------------------------

R17's first detailed route stopped at the route stage's own gate (``route: slack under -0.1 ns
at global route``) and was run again with ``ROUTE_MIN_SLACK=-0.6``. On 8 threads it reached
0 router violations in 46 minutes, and two antenna rounds left none (288 diodes). R18's
route, with the smaller reserve, still had 1,846 violations after its third pass when R17 had
finished, and was stopped.

::

   final at 8.4005 ns: setup WNS -0.740 ns, TNS -18.11 ns, 56 failing endpoints, hold WNS -0.365 ns
   utilization 56.75% (cells 1407094 um2, macros 1853909 um2, core 5746299 um2, 70259 cells)
   clock func/slow: clk 10879 registers, insertion 2.377 to 3.220 ns, mean 2.819 ns, skew 0.843 ns
   clock func/slow: clk 156 port registers, worst +0.347 ns from the mean
   clock func/typ: clk register clock pins, worst slew 0.173 ns

Against R11 the worst setup slack went from -2.175 ns to -0.740 ns, the clock skew from 1.453
ns to 0.843 ns, and the worst port register from 0.701 ns to 0.347 ns off the mean. The worst
setup path now runs from ``u_chan_est.feed_step`` into ``u_dft12.front_re``, where an
``a221oi_1`` drives 0.101 pF with a 2.0 ns edge (1.38 ns of the path). The worst hold path is
RE bank 3's ``A_DIN[35]``: the SRAM clock, aimed 0.7 ns ahead of its input registers at the
tree stage, arrives only 0.05 ns ahead of them once extracted, against the macro's hold time
of 0.94 ns. The clock pins of the registers see up to 0.173 ns at the typical corner, where
sign-off allows 0.150 ns.

Trial ECO round on R17
----------------------

``flow/eco.tcl`` was run on R17's final database at 8.138 ns (4 threads, at most two rounds),
as a trial of the stage and not as a revision. It started from setup -1.002 ns (TNS -37.64 ns)
and hold -0.365 ns at the slow corner, repaired setup by resizing after rebuffering stopped
(RSZ-0074), legalized 157 cells with at most 10 um of displacement, and then stopped in the
incremental global route:

::

   eco: 717 changed nets, 0 of them still had wires
   [ERROR GRT-0116] Global routing finished with congestion.
   Error: eco.tcl, 409 eco: incremental global route failed: GRT-0116

The stage wrote ``eco_failed.odb``, and no ECO round was routed or signed off. The place of
this overflow was not read. The only post-route overflow whose place was read is that of R29's
post-route pass, in the list-read region above the user table (record of R27 to R29). The
rip-up of commit ``a4f4d12`` that followed it is shared by the ECO reroute. A trial on R11's database in the same session routed its round with no
router violations and stopped on one antenna violation, which the stage's antenna repair now
handles as the route stage does.
