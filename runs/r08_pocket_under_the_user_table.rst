R08: the pocket under the user table
====================================

Run R08 took the netlist of commit ``2772bd3`` through placement, the clock tree and the
global route with 8 threads, with the outline frozen at 2,934.72 x 1,958.04 um.

Cause
-----

In R07 the placer filled the 140 um strip between the user table and RE bank 2 with job-list
entries. The table covers the strip on Metal1 to Metal4 from above and the bank from below,
so every net in it leaves at one of the strip's two ends, and the global route detoured the
entries' clock nets by up to 4 mm. R08 makes the strip an exclusive region for bank 2's
wrapper (424 cells), gives placement the same layer reserve as the global route (0.4, 0.25,
0.1 and 0 on Metal2 to Metal5), times the scan controls from the mean clock arrival, keeps
the flip-flops of one clock gate together on a scan chain, splits the tree nets of more than
eight loads, and takes the larger outline.

Result
------

::

   placement at 8.4005 ns: setup WNS 0.200 ns, TNS 0.00 ns, hold WNS -0.618 ns (ideal clock)
   clock tree at 8.4005 ns: setup WNS -0.069 ns, TNS -0.14 ns, hold WNS 0.050 ns
   global route before repair: setup WNS -0.786 ns, TNS -41.85 ns, 199 failing endpoints, hold WNS -0.399 ns
   global route at 8.4005 ns: setup WNS -0.490 ns, TNS -3.26 ns, 16 failing endpoints, hold WNS 0.015 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - R07
     - R08
   * - Setup WNS at global route, before repair
     - -6.455 ns
     - -0.786 ns
   * - Hold WNS at global route, before repair
     - -1.864 ns
     - -0.399 ns
   * - Hold cells at the tree stage
     - 769
     - 378
   * - Global-route overflow
     - 0
     - 0
   * - Utilization after the global route
     - 59.64% (smaller core)
     - 55.22%

Setup repair on global-route wires, by resizing only, reached -0.084 ns. Hold repair then
added 312 cells, mostly on SRAM data inputs, and the incremental route after it left setup at
-0.490 ns, so the route stage's gate of -0.1 ns stopped the run.

What still fails
----------------

- RE bank 2's read path, -0.490 ns: ``A_DOUT[40]`` drives 0.205 pF to a buffer and
  0.285 pF on to ``u_re_ingest.bank_rdata[168]``, so the macro's access takes 7.04 ns. The
  read-data registers sit in the strip, but hundreds of um from their pins.
- A job-list entry gate's enable, -0.420 ns: a ``nor4_2`` drives 0.153 pF with a 2.0 ns edge,
  and the gate's clock pin is 1.07 ns earlier than its launching register.
- The clock tree on global-route wires (``make clock-report STAGE=grt``): skew 1.359 ns at the
  slow corner, against 0.596 ns with the placement's estimate. The worst branch is behind
  ``u_soft_combiner.u_soft_bank3.u_rdata_gate``, whose ``slgcp_1`` drives the long wire to
  its tree with a 1.23 ns edge and whose registers arrive at 3.25 to 3.37 ns, against 2.0 to
  2.7 ns elsewhere. Several SRAM clocks lose most of their advance over their read-data
  registers (``u_re_ingest.u_bank3``: -0.142 ns).

The fixes went into R09: every register or tie cell that shares a two-pin net with a macro
pin is moved to that pin after each global placement, every clock gate's output gets a
``sg13g2_buf_8`` beside the gate ahead of the tree, the SRAM clock advance is raised from
0.5 to 0.7 ns (the input hold of R-14), and setup repair on routed wires may buffer again.

R08's global route was also taken on through detailed routing with the route gate lowered,
as a fallback database for the first whole sign-off run.

Detailed route and the first whole sign-off run
-----------------------------------------------

With the route gate lowered (``ROUTE_MIN_SLACK=-1``), R08 routed in 62 minutes on 6 threads
to 0 router violations, with one antenna violation left after three rounds (393 diodes). The
final database and GDS were then judged by ``signoff run signoff/gyrfalcon_pucch.toml -j 4``
with the sign-off configuration of commit ``28d3032``, in the run's own checkout. That checkout
has no specification lock beside it, so ``lock`` was not applicable there.

::

   final at 8.4005 ns: setup WNS -1.812 ns, TNS -79.60 ns, 128 failing endpoints, hold WNS -0.074 ns
   SIGNOFF FAIL gyrfalcon_pucch (not signed off): 24 passed;
     failed: rtl, antenna, slack, clocks, electrical, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design, size, structure, equiv, bench, gatesim, coverage, mutants, crossings
     - pass
   * - placement, grid, routing, parasitics, corners, power, ir, drc, lvs, macros, faults, goals
     - pass (IR drop 0.33% on ``VDD`` fed at the 290 TopMetal2 crossings, 40.2 mW)
   * - constrained, exceptions, sdc
     - pass
   * - slack
     - setup -1.812 ns (job-list read into ``list_job``), hold -0.074 ns at SRAM data inputs
   * - electrical
     - 212 slew and 87 capacitance misses at the slow corner, worst on RE bank 2's outputs
       (292 fF against 64 fF)
   * - clocks
     - 4 register clock pins at 154.8 ps against 150 ps at the typical corner
   * - antenna
     - one net at ratio 239.7 against 200 (``u_re_ingest.u_bank2.u_macro/A_ADDR[8]``)
   * - rtl
     - 27 RTL registers without a partner, which synthesis had merged or dropped
   * - record
     - no ``runs/signoff.csv`` row yet

The setup miss grew from -0.490 ns on global-route wires to -1.812 ns once extracted, on small
gates that drive long list-read wires, because the flow's wire model was the platform's
(nominal capacitance, cut resistance a tenth of the LEF's) while sign-off extracts with 1.12
times the capacitance at the slow corner.
