R35: a clean rebuild of release 1.1, and the status copy after a short rst_n
============================================================================

Clean rebuild
-------------

R34's build took the stages up to the detailed route from R32's, so release 1.1 had not been
built from one checkout. R35 is a fresh clone of commit ``fa3fa3d``, whose flow differs from
release 1.1 only in a comment of ``flow/config.tcl``, built from an empty ``build/`` by
``make signoff THREADS=8 SIGNOFF_JOBS=6``. Every stage ran at 8 threads, as in R32 and R34,
beside other runs.

.. list-table:: Stage outputs of R35 against R34's build
   :header-rows: 1

   * - Output
     - MD5 (first 8 digits)
     - Against R34
   * - ``synth/synth.v``
     - ``31a8d30b``
     - same
   * - ``floorplan/floorplan.odb``, ``pdn/pdn.odb``
     - ``4dc2dcbe``, ``45b9fcb5``
     - same
   * - ``place/place.odb``
     - ``5c28c59e``
     - same
   * - ``cts/cts.odb`` and ``cts/hang.rpt``
     - ``69ff9a9c``
     - same
   * - ``grt/grt.odb``
     - ``c89083c0``
     - bytes differ, DEF written from both is the same
   * - ``route/route.odb``
     - ``fd314052``
     - same
   * - ``postroute/pass1.odb`` to ``pass3.odb``, ``postroute.odb``
     - ``c243e160``, ``00c8461e``, ``738c07fa``
     - same
   * - ``final/final.odb``, ``final/final.v``
     - ``738c07fa``, ``1f199d37``
     - same
   * - ``final/final.gds``
     - ``621e1c3c``
     - bytes differ in the header date, layout the same (KLayout ``LayoutDiff``)
   * - ``eco/eco.odb``, ``eco/eco.v``
     - ``589b6b3b``, ``f896d0af``
     - same
   * - ``eco/eco.gds``
     -
     - header date only, layout the same
   * - Views of both revisions: LEF, netlist, Liberty at slow, typical and fast, SDC of both
       modes
     -
     - same
   * - Views of both revisions: SPEF of each corner, GDS
     -
     - the ``*DATE`` line of the SPEF and the GDS header only

The global-route databases of R31 and R32 also differed in their bytes while every later
database was the same, so the difference lies in how the guides are written, not in the
design. Written as DEF, R35's and R34's ``grt.odb`` are identical (cells, nets and pins). The
stages took 37 s (synthesis), 761 s (placement), 181 s (tree), 1,444 s (global route),
2,470 s (detailed route), 4,129 s (post-route) and 512 s (ECO). The ECO stage started from
the same figures as R34's (-0.150 ns at 8.138 ns) and touched the same 8 instances.

``make signoff`` then ran both sign-off configurations and the project's own checks, and ended
with exit status 0 (``r35_signoff_excerpt.txt``)::

   SIGNOFF PASS gyrfalcon_pucch: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS gyrfalcon_pucch_eco: 32 passed; not applicable: rebuilt, levels
   signoff: project checks passed

These plain runs compare the lock and the record of ``runs/signoff.csv`` (R34's figures) and
plant the faults (3 of 3 and 5 of 5 at ``fa3fa3d``). Of the 96 figures of the base's run and
the 102 of the ECO's, every one equals R34's except the run time of the RTL simulation. The
slack agreement, scan shift, four-state reset, floorplan, clock report, disturbance and grid
checks passed on both final databases, and the base's power and IR at 8.138 ns passed. The two
sign-off runs took 51 minutes side by side with 6 cores each, on an otherwise quiet machine.
R34's sign-off figures therefore stand for a build from one checkout.

The status copy after a short rst_n
-----------------------------------

A zero-delay model of the status handshake, written to check the reset argument of the
``apb_regs`` section, showed the status copy from ``clk`` to ``pclk`` running out of step
after ``rst_n`` at its former minimum of 4 ``clk`` cycles. ``rst_n`` resets the sender
(``request`` and its acknowledge synchronizer) but not the receiver, whose acknowledge of the
cleared request falls up to 3 ``pclk`` cycles later (60 ns at 50 MHz). A sender released after
4 ``clk`` cycles and its reset synchronizer can start a round while that acknowledge is still
high, take it for the answer and drop its request after one cycle.

A check bound into ``status_receiver`` in ``make bench`` (``tb/status_copy_check.sv``) fails
when the receiver loads ``held`` less than one ``clk`` period after it was written, which is
the only bound that the SDC gives these paths, or when ``held`` is written in the receiver's
load cycle. With the testbench as it was, ``reset_core`` failed::

   [   442.457 us] ERROR status copy: held written while the receiver loads (request seen, not acknowledged)
   [   442.464 us] ERROR status copy: load 6.973 ns after held was written at 442457.400 ns (value unchanged), under one clk period of 8.4005 ns

A stress run outside the repository, with 20,000 ``rst_n`` pulses of 4 ``clk`` cycles at random
points of the status loop, put the copy out of step 34 times, each starting with such a load,
and with no further reset it stayed out of step until the end of the run (2 ms). At 8.138 ns,
4,000 pulses gave 45 episodes and 19 loads within one period. The stress run is not part of
the repository.

The RTL is frozen, so the fix is in the specification. ``rst_n`` must now be held for at least
4 ``pclk`` cycles, and so also at least 4 ``clk`` cycles, which lets the acknowledge fall
before the sender leaves reset (entry R-16 of the design review). The testbench releases
``rst_n`` at the new minimum, and ``make xcheck`` holds it for 4 ``pclk`` cycles. With that,
``make bench`` passes all twelve runs with no load inside the window, and the stress run gave
none in 48,000 pulses. ``tests/faults/short_core_reset.patch`` restores the 4-cycle release, and
sign-off's ``faults`` check sees ``make bench-reset_core`` fail on it.

The same work added testbench checks of the interface's figures: the fall of
``STATUS.COPY_BUSY`` after a write (within 8 ``pclk`` plus 8 ``clk`` cycles, and 16 plus 16
behind a copy in flight), reserved register bits, ``apb_prdata`` during a write, the reset
value of ``STATUS`` and every output in reset. Each was seen to fail once on a deliberately
wrong expectation. A check of "a job every 5 cycles", written from the interface's sentence,
failed in ``errors`` and ``descriptors`` on jobs with no open list, which the hop tracker
section and the RTL drop in 2 cycles. The interface sentence was wrong and now gives the
cycles of each descriptor kind (R-17). The testbench has checked those cycles in every run.

Function checks at ``e71926e``
------------------------------

The testbench changes came after R35's clone, so sign-off's function checks ran again on
R34's build (whose databases R35 reproduces) at commit ``e71926e``, with
``--only bench,gatesim,coverage,mutants,faults``::

   base: bench 16 of 16, coverage 3 of 3, gatesim 24 of 24, mutants 2 of 2, faults 4 of 4
   ECO:  bench 16 of 16, coverage 3 of 3, gatesim 24 of 24, mutants 2 of 2, faults 6 of 6

The same four mutants survive as before. The throughput and latency figures are unchanged
(19,143 and 1,369 cycles). The layout checks, timing and the release bars were not run at
``e71926e``. ``make ci`` passed in a clean clone of ``e71926e`` (7 of 7 steps, 795 s at 4
threads).

Release runs
------------

Both configurations then ran ``signoff run --release`` on R35's build at commit ``291dfcd``,
which holds this record's first version and the testbench and fault changes. The base gave
SIGNOFF PASS with 31 checks and the ECO revision with 32, each with the lock, the record (19
and 20 items within 2% of R34's figures in ``runs/signoff.csv``) and the faults (4 of 4 and 6
of 6, the short reset among them) (``r35_release_excerpt.txt``). The commits after
``291dfcd`` change documents and run records only, and make release 1.2.
