R32: make signoff from a clean checkout of the release
========================================================

What ran
--------

``make signoff THREADS=8``, with no ``SIGNOFF_FLAGS``, in a fresh clone with an empty build.
The clone was made of commit ``cbb2730`` at 02:11 UTC on 2026-12-27, and fast-forwarded at
02:46, while its global-route stage ran, to the release commit ``16a244e`` (tag ``v1.0``).
That commit changes ``README.md``, ``doc/integration.rst`` and files under ``runs/`` only,
none of which a stage, a sign-off configuration or the Makefile reads, so the make built and
judged the release commit's design. The make ended at 07:31 with exit status 0 (5 h 20 min).

Stage times, against R31 (same commands, same thread count; R32 ran beside the release runs
of R31 and a CI run for its first hour):

.. list-table::
   :header-rows: 1

   * - Stage
     - R31 (s)
     - R32 (s)
   * - synth
     - 32
     - 40
   * - place
     - 667
     - 875
   * - cts
     - 136
     - 151
   * - grt
     - 1,351
     - 1,925
   * - route
     - 2,617
     - 2,914
   * - postroute
     - 3,902
     - 4,981
   * - final
     - 195
     - 284
   * - eco
     - 629
     - 783

Databases
---------

MD5 sums of the stages' databases in R32's build and in R31's:

.. list-table::
   :header-rows: 1

   * - Database
     - R31
     - R32
   * - ``place/place.odb``
     - ``5c28c59e``
     - ``5c28c59e``, equal
   * - ``cts/cts.odb``
     - ``69ff9a9c``
     - ``69ff9a9c``, equal
   * - ``grt/grt.odb``
     - ``15358971``
     - ``48fcc0b8``, differs (equals R29's)
   * - ``route/route.odb``
     - ``fd314052``
     - ``fd314052``, equal
   * - ``postroute/postroute.odb``
     - ``1f7102da``
     - ``1f7102da``, equal
   * - ``final/final.odb``
     - ``1f7102da``
     - ``1f7102da``, equal
   * - ``eco/eco.odb``
     - ``18ab9b32``
     - ``18ab9b32``, equal

The global-route database differs in its bytes from R31's, though the stage's log (timing
lines aside) and all seven of its reports are byte for byte the same, and the routed
database built from it is equal. R32's file equals R29's, so the stage writes one of at least
two byte forms for the same result. The difference inside the file was not examined.

Against the README
------------------

Both sign-off runs inside the make gave SIGNOFF PASS, the base with 30 checks (lock, frozen,
rebuilt and levels not applicable) and the ECO revision with 31 (lock, rebuilt and levels not
applicable). Without ``--release`` they still compared their figures with the record and
planted the configured faults. The ``record`` check passed 19 and 20 items, in which the 17
and 18 figures of ``runs/signoff.csv`` are each within 2%, and 3 of 3 faults were caught in
each run. Every figure of their reports equals the one of R31's release runs, except the wall
time of the RTL simulation (``rtl_simulation_s``, 10.4 s against 9.9 s and 11.2 s against
12.6 s). That is 95 of 96 figures of the base and 101 of 102 of the ECO revision, compared key
by key with ``jq`` on the two ``report.json`` files.

.. list-table::
   :header-rows: 1

   * - README item
     - README (R31)
     - R32
     - Matched
   * - Setup, hold at 8.4005 ns
     - +0.205, +0.033 ns
     - +0.205 (0.204893), +0.033 (0.03296) ns
     - yes
   * - Setup, hold at 8.138 ns after the ECO
     - +0.075, +0.033 ns
     - +0.075 (0.075323), +0.033 (0.032972) ns
     - yes
   * - ECO disturbance
     - 5 of 70,628 (1 added, 4 resized, 1 moved), 0.008% by sign-off
     - 1 added, 0 removed, 4 resized, 1 moved; ``eco_touched_pct`` 0.0085
     - yes
   * - Placed cells, utilization
     - 70,615, 56.90%
     - 70,615, 56.90%
     - yes
   * - Subframe throughput, result latency
     - 19,143 and 1,369 cycles
     - 19,143 and 1,369 cycles
     - yes
   * - IR drop, worst net, base at 8.4005 ns and ECO at 8.138 ns
     - 0.111%, 0.115%
     - 0.111% (1.333 mV), 0.115% (1.376 mV)
     - yes
   * - Power, base and ECO
     - 40.4 and 41.7 mW
     - 40.42 and 41.70 mW
     - yes
   * - Clock-pin slew at the typical corner, port registers from the mean
     - 122.3 ps, 0.435 ns
     - 122.264 ps, 0.435 ns
     - yes
   * - DRC, LVS
     - 0 violations, clean
     - 0 violations, clean
     - yes
   * - Slack agreement, base
     - worst difference 0.030 ns
     - worst difference 0.030 ns (func, fast, setup)
     - yes
   * - Verdicts
     - SIGNOFF PASS, both
     - SIGNOFF PASS, both
     - yes


Result
------

The make printed ``signoff: project checks passed`` and exited 0. Besides the two sign-off
runs, everything that it runs passed, as its log shows:

- the slack agreement on the base's final database, with a worst difference of 0.030 ns
  (func, fast corner, setup), equal to R31's,
- power and IR of the base at 8.138 ns (``--only power,ir``, SIGNOFF PARTIAL as a partial run
  is, both checks passing),
- the flow's reader tests (nine cases, bad inputs among them),
- the scan shift simulation on both netlists (8 chains passed on each) and the four-state
  reset check on both (0 samples with an unknown output),
- the floorplan check on both databases (outline, aspect ratio 1.499, utilization 56.90%),
- the clock report on the ECO database (every limit met),
- the ECO's disturbance (5 of 70,628 instances, 0.007%, limit 3%) and grid checks (0 supply
  shapes added or removed on Metal1 to TopMetal1).

R32 does not run ``make eco-slack-agreement``, which ``make signoff`` gained in commit
``debacd9``. It was run separately on R31's identical ECO database
(``r31_eco_slack_agreement.txt``).

The release commit therefore rebuilds to the figures and verdicts that the README gives, with
six of the seven stage databases equal to R31's and ``grt.odb`` differing in its bytes, and its
``make signoff`` passes as one command. The clone was fast-forwarded to the release commit
during the global route. R31's make had reported FAILED because it was given ``--release
--record`` together. The ``make signoff`` of a later commit, which includes
``make eco-slack-agreement``, was not run in R32.

