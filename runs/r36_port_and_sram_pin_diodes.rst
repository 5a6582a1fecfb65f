R36: diodes on the input ports and in front of SRAM inputs
==========================================================

Cause
-----

The block is hardened and handed to the chip, whose wires join its pins. OpenROAD's
``write_abstract_lef`` gives the pins no antenna data, so the chip's antenna check cannot see
the gates behind an input pin, and the block's own check ends at its pins. On R35's final
database none of the 179 input ports whose nets reach a gate had a diode.

Inside the block, sign-off's antenna check runs the router's checker, which takes each SRAM
pin's gate area from the SRAM's LEF. The LEF gives no area for the macro's own wire behind the
pin. The kit's antenna deck reports nothing on R35's GDS, because it counts a driver that only
a higher metal joins. With a diode counted only where it joins the gate at the layer being
checked (``make antenna-probe``), the same GDS has 48 gate shapes at or over the ratio of 200,
44 of them inside SRAMs::

   probe: ratio   238.7 at (1509.46, 161.21) um, u_chan_est.u_est_bank3.u_macro
   probe: ratio   229.3 at (1509.46, 1816.93) um, u_chan_est.u_est_bank0.u_macro
   probe: ratio   220.0 at (1521.19, 171.63) um, u_chan_est.u_est_bank3.u_macro
   probe: 48 gate shapes at or over 200, 4 over 220

The worst lies behind ``A_ADDR[6]`` of estimate bank 3. The router's check reads that net at
182.9 on Metal4, and the probe adds 55.8 of the macro's own Metal2. Behind the data inputs the
probe reads about 10 more than the router's check (193.8 against 204.0 at ``A_DIN[18]`` of
estimate bank 0).

Fix
---

The global-route stage now puts a ``sg13g2_antennanp`` on every input port net that reaches a
gate, beside the load nearest the pin, before the first route (179 diodes). ``make views``
adds each signal pin's gate and diffusion area, summed over the cells on its net, to the LEF
(179 pins with ``ANTENNAGATEAREA``, 78 with ``ANTENNADIFFAREA`` only). The floorplan check
fails a routed database with an input port without a diode. On R35's final database it fails
with ``FAIL input_diodes: 0 input ports with a diode, 179 without``, and sign-off's faults
plant the same miss in each configuration (``port_diode_removed``).

The post-route stage now reads the router's ratio at every SRAM input before its first
extraction and puts a diode in front of the pin, outside the halo, where the ratio leaves less
room than the macro's wire takes. A trial on R35's final database with one share of 65% for
every input put 135 diodes in, routed them clean, and the probe then read 6 gate shapes at or
over 200 (201.2 at most) and none over 220. The first R36 post-route with that share put 147
diodes in. Its final database came out at 57.00% utilization and its ECO revision at 57.0009%,
over the 57% that the floorplan check allows, so that run was stopped before sign-off. The
share now follows the pin kind, 90% at a data input and 65% at any other, and R36's routed
database gets 46 diodes.

``repair_antennas -ratio_margin`` was tried first and dropped. On R35's routed database in a
session of its own it found no violation at margins of 10, 35, 60 and 90, and in R35's route
stage it found the same 51 nets as the check without a margin, so the margin does not widen
what the repair looks at.

Run
---

R36 took R35's databases up to the clock tree, whose inputs are unchanged, and rebuilt the
stages from the global route with ``make signoff THREADS=8 SIGNOFF_JOBS=6
SIGNOFF_FLAGS=--record``. The global route took 1,145 s, the detailed route 2,339 s, the
post-route stage 2,063 s (two passes) and the final stage 195 s.

.. list-table:: R35 against R36
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - R35
     - R36
   * - Input ports that reach a gate, with a diode
     - 0 of 179
     - 179 of 179
   * - SRAM pin diodes
     - 0
     - 46
   * - Antenna diodes in all
     - 216
     - 434
   * - ``make antenna-probe``: gate shapes at or over 200, over 220, worst
     - 48, 4, 238.7
     - 4, 0, 200.4 (standard cells only)
   * - Sign-off, base: setup WNS, hold WNS (ns)
     - +0.204, +0.040
     - +0.205, +0.037
   * - ``final.rpt`` at 8.138 ns: WNS (ns), TNS (ns), failing endpoints
     - -0.150, -1.83, 16
     - -0.100, -1.27, 15
   * - Sign-off, ECO revision: setup WNS, hold WNS (ns)
     - +0.066, +0.040
     - +0.078, +0.040
   * - ECO: instances touched
     - 8 of 70,650
     - 7 of 71,062
   * - Utilization, base and ECO revision
     - 56.90%, 56.91%
     - 56.99%, 56.99%
   * - Placed standard cells
     - 70,637
     - 71,049
   * - Register clock-pin slew, typical and slow corner (ps)
     - 127.4, 157
     - 132.0, 192
   * - Static IR drop on ``VDD`` and ``VSS``, base
     - 0.083%, 0.111%
     - 0.086%, 0.111%
   * - Power, base (workload, typical corner)
     - 40.4 mW
     - 40.5 mW

R36's base holds 4,897 um2 more standard cells than R35's. The diodes take 1,186 um2 of it
and buffers 3,619 um2. The buffers come from the global-route stage, whose first reroute left
31 slew and load misses (none in R35) and took another repair round. That leaves the ECO
revision 552 um2 under the floorplan check's 57%.

Sign-off
--------

In the ``--record`` run the base passed (``r36_signoff_excerpt.txt``), and the ECO
configuration failed one item of its faults check::

   SIGNOFF PASS gyrfalcon_pucch: 30 passed; not applicable: frozen, rebuilt, levels, record
   error eco_over_budget: the command fails without the fault: make[1]: *** [scripts/eco_checks.mk:16: eco-touched] Error 1
   SIGNOFF FAIL gyrfalcon_pucch_eco (not signed off): 30 passed; failed: faults; not applicable: rebuilt, levels, record

The touched-share goal of the ECO configuration still divided by R34's start of 70,650
instances, and ``make eco-touched`` fails when the goal's count is not the start's (71,062 in
R36), so the fault's clean run failed. The goal now divides by 71,062 (commit ``4afaa76``).
The change reached the working tree before ``make eco-touched`` ran, and every project check
of ``make signoff`` passed: the slack agreement (a difference of 0.000 ns on every list), scan
shift and four-state reset on both netlists, the floorplan check on both databases
(``input_diodes`` 179 of 179), the clock report, 7 of 71,062 instances touched, and the grid
comparison. ``make`` ended with status 2 because of the ECO sign-off run.

With the goal corrected, ``signoff run --release`` passed on both configurations at commit
``4afaa76`` on R36's build (``r36_release_excerpt.txt``)::

   PASS  faults       5 of 5 items passed, 124 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS gyrfalcon_pucch: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  faults       7 of 7 items passed, 126 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS gyrfalcon_pucch_eco: 32 passed; not applicable: rebuilt, levels

The release runs leave out the kit's extra DRC rules for a block of over 10,000 cells, which
the ``--record`` run ran (862 rules, no error in either revision). The new fault
``port_diode_removed`` was caught in both configurations (``FAIL input_diodes``).


Not checked
-----------

The probe is not part of ``make signoff`` and runs outside CI. The LEF has no
``ANTENNAPARTIALMETALAREA``, so the block's wire behind a pin is still outside the chip's
antenna check, and the chip's gates that the outputs drive are the chip's to protect.
