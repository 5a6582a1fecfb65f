R33 and R34: port budgets counted from sign-off's reference register
=====================================================================

Cause
-----

The constraints count every ``clk`` port budget from the register that lies nearest the
registers' mean clock arrival (``at_mean_arrival`` in the SDC). The choice is made when the
SDC is read, on whatever parasitics are loaded at that moment. Sign-off reads one corner at a
time on its extraction, and on R31's final database it takes
``u_soft_combiner.read_addr[7]`` at the slow corner (3.112 ns) and
``u_hop_tracker.entries[1559]`` at the fast corner (1.357 ns). The post-route and ECO stages
read the constraints before the SPEF and took ``u_rm_decoder.engine_magnitude[43]``, which
the extraction clocks at 2.948 ns (slow) and 1.298 ns (fast). Read on R32's final database
by a probe session with the SPEF loaded first, the same constraints take
``u_hop_tracker.entries[1656]`` at 3.112 and 1.359 ns, within 2 ps of sign-off's reference
at both corners.

With the reference 0.165 ns early at the slow corner, these stages saw every input path
0.165 ns better for setup and worse for hold than sign-off, and every output path the other
way round. The slack agreement had the same fault, so its worst difference on R31 was
0.030 ns (func, fast corner, setup) although the databases agree to the picosecond. The
``scan_en`` paths to the ``SCE`` pins of ``u_apb_regs``, which the flow times at the core
clock and sign-off does not, met 8.138 ns in the ECO stage only because of the early
reference. ``final.rpt``, which reads the constraints again after the SPEF, showed them at
-0.152 ns.

Fix
---

- The ECO stage (commit ``47902ac``) and the final stage's reports read the constraints again
  after the SPEF. The final database is unchanged (``1f7102da``, as R31).
- The slack agreement (commit ``675ae84``) reads the SPEF before the constraints, compares
  the worst 20 port endpoints of each check as well, and fails where a difference is over
  0.05 ns. It failed on sign-off tables whose worst func setup slack was raised by 0.1 ns
  (``tests/faults/shift_signoff_slack.sh``)::

     agree func/slow setup u_chan_est.bank_rdata[231]$_DFF_PN0_/D   sign-off    0.305 flow    0.205 difference -0.100
     FAIL func/slow setup: worst difference 0.100 ns is over 0.050 ns
     agree: FAIL within 0.050 ns on the worst 20 endpoints of each mode, corner and check

- The post-route stage reads the constraints again after its first extraction (R34).

R33: the ECO on R32's base
--------------------------

R33 is a clone of commit ``065a241`` whose build was copied from R32. The stages up to the
post-route repair kept their input digests and did not run again. The final stage ran again
and wrote the same database. The ECO stage then started from these figures::

   start at slow: setup WNS -0.152 ns, TNS -1.85 ns, hold WNS 0.096 ns
   start at fast: setup WNS 2.600 ns, TNS 0.00 ns, hold WNS 0.031 ns
   round 1 at slow: setup WNS 0.075 ns, TNS 0.00 ns, hold WNS 0.141 ns
   round 1 at fast: setup WNS 2.600 ns, TNS 0.00 ns, hold WNS 0.050 ns
   extracted after 1 rounds: 26 added, 0 removed, 7 resized, 3 moved, 33 of 2118 instances touched

Round 1 sized up nine drivers on the 35 endpoints inside the setup margin, from the
``SCE`` pins of ``u_apb_regs`` (-0.152 ns) to the estimator's ``bank_rdata`` registers
(-0.058 ns). It added a fanout buffer, an antenna diode and 24 hold cells
(``sg13g2_dlygate4sd3_1``) on the paths inside the stage's hold margin of 0.05 ns at the fast
corner, worst among them the ``res_tdata`` outputs at 0.031 ns. Round 2 found
every limit met and did not run. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` then gave
SIGNOFF PASS for both configurations, with the lock compared inside the verdict, and the
make's own checks passed (exit 0).

.. list-table::
   :header-rows: 1

   * - Figure
     - R31 (release 1.0)
     - R33
   * - ECO stage's start at 8.138 ns, slow corner
     - -0.058 ns, 3 endpoints
     - -0.152 ns, TNS -1.85 ns
   * - Instances touched (``make eco-touched``)
     - 5 of 70,628 (0.007%)
     - 33 of 70,628 (0.047%), 26 added, 7 resized, 3 moved
   * - ``eco_touched_pct`` (sign-off, which leaves the diode out)
     - 0.0085
     - 0.0496 (25 added, 7 resized, 3 moved)
   * - ECO setup, hold (sign-off)
     - +0.075, +0.033 ns
     - +0.075, +0.040 ns
   * - ECO power, IR drop
     - 41.70 mW, 0.115%
     - 41.70 mW, 0.115%
   * - Base setup, hold (sign-off)
     - +0.205, +0.033 ns
     - +0.205, +0.033 ns (same database)
   * - Slack agreement, base and ECO, worst difference
     - 0.030 ns
     - 0.000 ns, port endpoints included
   * - Sign-off verdicts
     - SIGNOFF PASS, 29 and 30 checks, lock not applicable
     - SIGNOFF PASS, 30 and 31 checks, lock passed
   * - ECO faults caught
     - 3 of 3
     - 5 of 5 (disturbance and grid faults added)

R34: the post-route stage on sign-off's reference
-------------------------------------------------

R34 is a clone of commit ``47902ac`` with the post-route change (commit ``b376ff2``), whose
build took R32's databases up to the detailed route (``route.odb`` ``fd314052``, as R31). The
post-route stage ran again at 8 threads, as in R31, and the clone was then brought to commit
``85a2f13`` for the final stage, the ECO and ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``.
On the extracted route the stage now reads hold much as sign-off does::

   R31  extracted route at slow: setup WNS -0.053 ns, TNS -0.05 ns, hold WNS -0.147 ns
   R31  extracted route at fast: setup WNS 2.795 ns, TNS 0.00 ns, hold WNS -0.069 ns
   R34  extracted route at slow: setup WNS -0.053 ns, TNS -0.05 ns, hold WNS -0.041 ns
   R34  extracted route at fast: setup WNS 2.731 ns, TNS 0.00 ns, hold WNS -0.056 ns
   R34  pass 3 at slow: setup WNS 0.114 ns, TNS 0.00 ns, hold WNS 0.140 ns
   R34  pass 3 at fast: setup WNS 2.736 ns, TNS 0.00 ns, hold WNS 0.040 ns

The stage's worst setup path at 8.4005 ns is now a ``scan_en`` path (+0.114 ns), which
sign-off does not time at the core clock. Its three passes touched 293 instances (R31: 291)
and it ran for 6,258 s beside other runs (R31: 3,902 s, R32: 4,981 s). The final netlist has
435 hold cells (``sg13g2_dlygate4sd3_1``) where R31's has 410. Where the 25 more went was not
examined.

The ECO stage started at -0.150 ns (TNS -1.83 ns) on the same 16 endpoints as R33. Round 1
added one fanout buffer, sized up nine drivers, and found one endpoint inside the hold margin,
which took no cell. Legalization moved three cells. The stage counts 8 of 70,650 instances
touched (1 added, 7 resized, and 3 of the resized also moved), and sign-off, which counts a
cell both resized and moved twice, 11 (0.016%).
The ECO configuration's goal divides by 70,650 since commit ``85a2f13``. ``make eco-touched``
would otherwise have failed on the old count of 70,628.

.. list-table::
   :header-rows: 1

   * - Figure
     - R31 (release 1.0)
     - R34
   * - Base setup, hold (sign-off)
     - +0.205, +0.033 ns
     - +0.204, +0.040 ns
   * - Base hold at the slow corner (sign-off)
     - +0.096 ns
     - +0.140 ns
   * - Placed cells, utilization
     - 70,615, 56.90%
     - 70,637, 56.90%
   * - Clock-pin slew at the typical corner
     - 122.3 ps
     - 127.4 ps
   * - Port registers from the mean arrival (``clk``, slow)
     - 0.435 ns
     - 0.435 ns
   * - Base power, IR drop
     - 40.42 mW, 0.111% (1.333 mV)
     - 40.42 mW, 0.111% (1.333 mV)
   * - ECO start at 8.138 ns, slow corner
     - -0.058 ns (early reference)
     - -0.150 ns, TNS -1.83 ns
   * - ECO touched (``make eco-touched``, sign-off)
     - 5 of 70,628, 0.0085%
     - 8 of 70,650, 0.016%
   * - ECO setup, hold (sign-off)
     - +0.075, +0.033 ns
     - +0.066, +0.040 ns
   * - ECO power, IR drop
     - 41.70 mW, 0.115%
     - 41.69 mW, 0.115% (1.376 mV)
   * - Sign-off verdicts
     - SIGNOFF PASS, 29 and 30 checks, lock not applicable
     - SIGNOFF PASS, 30 and 31 checks, lock passed

R34 gives hold 7 ps more margin at the fast corner and 44 ps more at the slow corner than R31,
and its ECO touches 8 instances where R33's touched 33 on R31's base, because R34's base
already meets the output hold that R33's ECO had to repair. The ECO's setup slack is 9 ps
lower than R31's. The ``scan_en`` paths to the ``SCE`` pins are now among the ECO's targets,
since the flow times them at the core clock. R34's databases became the hand-off databases.

Release runs
------------

After the make, both configurations ran ``signoff run --release`` on R34's build in the same
clone, at commit ``67a0e2b``, which holds the record that the make wrote. The base gave
SIGNOFF PASS with 31 checks and the ECO revision with 32, each with the lock, the record (19
and 20 items within 2%) and the faults (3 of 3 and 5 of 5) among them
(``r34_release_excerpt.txt``). The commits after ``67a0e2b`` change documents and run records
only, so they are release 1.1.
