R38: the ECO report's touched count and the tree's clock report target
=====================================================================

Two changes after release 1.3, each tried on a copy of R37's build (a fresh clone with R37's
databases up to the final stage, flow at 8 threads).

ECO report
----------

The ECO stage printed each round's touched count against the budget of 3% instead of the
start's instance count, so that R37's ``eco/eco.rpt`` read::

   round 1: 1 added, 0 removed, 6 resized, 3 moved, 7 of 2131 instances touched

``flow/eco.tcl`` now passes the start's count (commit ``e2c2af8``). ``make eco`` on R37's
final database then wrote::

   round 1: 1 added, 0 removed, 6 resized, 3 moved, 7 of 71062 instances touched

The header line, which gives the budget ("budget 2131 of 71062 instances"), is unchanged.
``eco.odb``, ``round1.odb`` (MD5 ``c743b3db``) and ``eco.v`` (``3f1d4f2c``) are the same as
R37's, and so are the stage's timing, path, utilization, antenna and router reports. Only the
three count lines of ``eco.rpt`` and the log differ.

The tree's clock report
-----------------------

The tree's database depended on the date of ``scripts/clock_report.tcl``, because the stage
ran the clock report in its own recipe. A checkout laid anew over a kept ``build/`` gives every
file a new date. The first try of the ECO change above therefore started the tree stage again,
and with it every later stage, although no input of theirs had changed. It was stopped after a
minute.

The report is now a target of its own, ``cts/clock.ok``, which depends on the tree's database
and on the script, and which the global-route stage waits for without depending on its date
(commit ``7a00afa``). The tree stage's digest is unchanged, so no build reruns the tree for
this change. On the copy of R37's build, with the report script given a new date:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make grt`` with no ``cts/clock.ok`` and a newer ``scripts/clock_report.tcl``
     - the clock report alone ran (3 minutes, every limit met), ``cts.odb`` (``69ff9a9c``) and
       ``grt.odb`` (``613a3436``) unchanged
   * - ``make grt`` again
     - nothing ran
   * - A report script that stops with an error, and the global-route digest removed
     - ``make grt`` failed at ``cts/clock.ok`` (status 2) and did not write the global-route
       digest or start the stage

make signoff at these commits
-----------------------------

``make signoff THREADS=8 SIGNOFF_JOBS=6`` then ran in the same clone at commit ``9fa71e5``,
on the kept build (R37's databases, the new ECO stage's outputs). It reran only the two clock
reports and the views of the ECO revision, then both sign-off runs and the project's checks,
and ended with no error::

   SIGNOFF PASS gyrfalcon_pucch: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS gyrfalcon_pucch_eco: 32 passed; not applicable: rebuilt, levels
   eco-touched: touched 7 of 71062 instances, 0.010% (limit 3.0%)
   signoff: project checks passed

The lock (2 of 2, 1 of 1), faults (5 of 5, 7 of 7) and record (19 of 19, 20 of 20) items passed.
Of the 96 and 102 figures, every one equals R37's except the RTL simulation's run time. This
run did not start from an empty build. Release 1.3 (``v1.3``) keeps the former report wording
and rule.
