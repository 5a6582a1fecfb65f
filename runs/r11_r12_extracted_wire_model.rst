R11 and R12: the sign-off wire model in the flow
================================================

R11 took the flow of commit ``bf6d99a`` with the corner wire models of ``85dc198`` (capacitance
times 1.12 at the slow corner, the LEF's cut resistances) through placement and the tree. Its
global route ran with the stage script of commit ``b581134`` (no clock leaf split on routed
wires, buffering allowed in setup repair, resizing when rebuffering stops), its detailed route
and final stage with 12 threads and the route gate lowered. Only the SRAM read-data registers
were moved to their pins (681 registers).

::

   placement at 8.4005 ns: setup WNS 0.189 ns (ideal clock)
   clock tree at 8.4005 ns: setup WNS 0.028 ns, TNS 0.00 ns, hold WNS 0.050 ns, 338 hold cells
   global route: 16 extra iterations, 8.02 m of wire, overflow 0
   global route before repair: setup WNS -2.887 ns, TNS -261.24 ns, hold WNS -0.623 ns
   global route at 8.4005 ns: setup WNS -0.807 ns, TNS -5.13 ns, 20 failing endpoints, hold WNS -0.118 ns

Setup repair with buffering reached +0.044 ns on global-route wires; hold repair then added
454 cells, and the incremental route after it left -0.807 ns. The worst path is again RE bank
2's read: the read-data register for ``A_DOUT[34]`` was moved to the pin, but the legalizer
put it 270 um east and 54 um north, inside the strip's region, and repair on routed wires
added a buffer at the far side of the user table. The list read of ``hop_tracker`` follows
at -0.539 ns.

R12 (commit ``dd4cbf3``, synthesis with every register kept) placed and built its tree like
R11 (tree stage setup -0.267 ns, skew 0.602 ns), but its global route was still in its
congestion iterations after 25 minutes and was stopped, so that R11 could use the machine.
The synthesis change itself was checked on its own: sign-off's ``rtl`` check passes on the
synthesized netlist with every register kept, and fails on R11's netlist as it did on R08's.

Detailed route, final database and sign-off (R11)
-------------------------------------------------

The detailed route on 12 threads reached 0 router violations, and two antenna rounds left
none (864 diodes), in about 80 minutes. The route script then stopped at its layout picture,
because the hand-run stage lacked the offscreen display setting that ``make`` exports; its
database had been written, and the final stage and GDS were run from it.

::

   final at 8.4005 ns: setup WNS -2.175 ns, TNS -48.56 ns, 146 failing endpoints, hold WNS -0.096 ns
   utilization 55.52% (cells 1336322 um2, macros 1853909 um2, core 5746299 um2, 66858 cells)
   clock func/slow: clk 10846 registers, insertion 2.420 to 3.873 ns, skew 1.453 ns
   FAIL func/slow: 16 clk port registers lie over 0.500 ns from the mean arrival

The whole ``signoff run signoff/gyrfalcon_pucch.toml --record`` was made on this database from
the project's root, so the specification lock was compared. Its results are in
``runs/signoff.csv`` and in the README.

The worst setup path is a job-list entry gate's enable: a ``nor2_1`` drives 0.415 pF with a
5.3 ns edge to ``u_hop_tracker.g_list[0].g_entry[8].u_entry_gate``, whose clock pin is 1.5 ns
earlier than the launching register. The entry gates sit with their entries, far from the
decode of ``list_filled``, and the repair on global-route wires did not buffer that net. The
RE read-data registers of bank 2 drive up to 597 fF against 300 fF, and bank 2's address and
data inputs see 1.3 ns edges against 0.476 ns at the typical corner.

Next: register each entry gate's enable beside its gate (or place the gates with the decode),
fence bank 2's read-data and input registers into the strip's first rows with room to spare,
and route the clock leaves of the channel wrappers with the port-register window in view.
