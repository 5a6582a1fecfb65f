R27 and R28: clock sinks behind macros, load repair at SRAM outputs, and a deterministic fence
=============================================================================================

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
(R28b) ran through the global route beside it, to see whether the two agree.
