R37: make signoff from a clean checkout of release 1.3
======================================================

Purpose
-------

Release 1.3 was R36's build, and R36 had taken R35's databases up to the clock tree. No
``make signoff`` had run from one checkout of the release commit, and R36's own ``make signoff``
ended with status 2 on the ECO configuration's instance count, corrected afterwards in
``4afaa76``. R37 is a fresh clone of tag ``v1.3`` (commit ``e364922``), built from an empty
``build/`` by ``make signoff THREADS=8 SIGNOFF_JOBS=6``, with nothing else running for most of
the run. Between ``4afaa76``, at which release 1.3 passed ``signoff run --release``, and
``e364922`` only the README, doc/ and runs/ changed.

Result
------

``make signoff`` ran every stage, both sign-off configurations and the project's own checks,
and ended with no error (``r37_signoff_excerpt.txt``)::

   SIGNOFF PASS gyrfalcon_pucch: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS gyrfalcon_pucch_eco: 32 passed; not applicable: rebuilt, levels
   signoff: project checks passed

These plain runs compare the lock (``lock`` 2 of 2 and 1 of 1 items), compare the figures with
``runs/signoff.csv`` (``record``, 19 of 19 and 20 of 20 items) and plant the faults (5 of 5
and 7 of 7). DRC took 46 minutes in each configuration and ran clean. The project's checks
passed on both final databases: the slack agreement (0.000 ns difference on every listed
endpoint), the flow's reader tests, the scan shift simulation (11,334 flops on 8 chains), the
four-state reset check, the floorplan check (utilization 56.99%, 179 of 179 input ports with
a diode), the clock report, the ECO's disturbance check (7 of 71,062 instances, 0.010%) and
the grid comparison (0 shapes added or removed), and the base's power and IR at 8.138 ns.

Every database the same as R36's
--------------------------------

.. list-table:: Stage outputs of R37 against R36's build
   :header-rows: 1

   * - Output
     - MD5 (first 8 digits)
     - Against R36
   * - ``synth/synth.v``
     - ``31a8d30b``
     - same
   * - ``floorplan/floorplan.odb``, ``pdn/pdn.odb``
     - ``4dc2dcbe``, ``45b9fcb5``
     - same
   * - ``place/place.odb``
     - ``5c28c59e``
     - same
   * - ``cts/cts.odb`` and every tree report
     - ``69ff9a9c``
     - same
   * - ``grt/grt.odb``
     - ``613a3436``
     - same
   * - ``grt/grt_buffered.odb`` (the stage's database before its repair)
     -
     - bytes differ, DEF written from both is the same
   * - ``route/route.odb``
     - ``03d500f9``
     - same
   * - ``postroute/pass1.odb``, ``pass2.odb``, ``postroute.odb``
     - ``2a26c96d``, ``66a30d9d``, ``66a30d9d``
     - same
   * - ``final/final.odb``, ``final/final.v``
     - ``66a30d9d``, ``ec936b31``
     - same
   * - ``final/final.gds``
     - ``378ad599``
     - bytes differ in the header date, layout the same (``strmcmp`` exit 0)
   * - ``eco/round1.odb``, ``eco/eco.odb``, ``eco/eco.v``
     - ``c743b3db``, ``c743b3db``, ``3f1d4f2c``
     - same
   * - ``eco/eco.gds``
     - ``73827727``
     - header date only, layout the same (``strmcmp`` exit 0)
   * - Every report of every stage (paths, timing, utilization, antennas, router DRC)
     -
     - same
   * - Views of both revisions: LEF, netlist, Liberty at slow, typical and fast, SDC of both
       modes
     -
     - same
   * - SPEF of every stage and view, both corners; GDS views of both revisions
     -
     - the ``*DATE`` line of the SPEF and the GDS header only (``strmcmp`` exit 0)

``strmcmp`` was seen to fail on a different input: R36's base GDS against its ECO GDS gives
exit 1, "Layouts differ". The stage logs differ only in run times and memory figures.

Of the 96 figures of the base's sign-off report and the 102 of the ECO's, every one equals the
figure of R36's ``signoff run --release`` except the run time of the RTL simulation
(7.37 s against 7.23 s, and 7.90 s against 7.04 s). Both reports list the same inputs except
the two GDS files, whose headers carry the date. R36's figures in the README and the documents
therefore stand for a build from one checkout of release 1.3.

Stage times
-----------

Synthesis 26 s, placement 608 s, tree 125 s, global route 1,323 s, detailed route 2,386 s,
post-route 2,184 s (two passes, 14 and 7 minutes), final 214 s, ECO 536 s. The flow, with the
views of both revisions, ended 2 hours 15 minutes after the start, the two sign-off runs side
by side 48 minutes later, and the project's checks about 20 minutes after that: about 3 hours
23 minutes in all, with every stage at 8 threads as in R34 to R36.
