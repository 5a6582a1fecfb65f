R09 and R10: two trials stopped early
=====================================

Both runs started from R08's flow with the fixes that its global route called for. Neither
reached a detailed route.

R09 (commit ``44940af``)
------------------------

R09 put a ``sg13g2_buf_8`` on every clock gate's output ahead of the tree builder. The builder
then built no tree below those buffers, and the script's split of nets with more than eight
loads became the gated trees:

::

   clock tree before repair: setup WNS -0.890 ns, hold WNS -0.792 ns
   cts: 1169 hold cells
   clock func/slow: clk 10846 registers, insertion 2.183 to 3.920 ns, skew 1.737 ns

R08 had 378 hold cells and 0.596 ns of skew at the same stage. The run was stopped at the
global route, and the gate buffers now go in after the tree, only where a gate's tree starts
more than 100 um away.

R10 (commit ``212cce8`` to ``85dc198``)
---------------------------------------

R10 moved every register and tie cell that shares a two-pin net with a macro pin to that pin
(3,588 cells). The tree stage was clean (setup +0.013 ns, 193 hold cells, skew 0.637 ns), but
the global route needed 34 extra iterations against R08's 14, and its wire grew from 7.4 m to
12.6 m:

::

   global route before repair: setup WNS -16.717 ns, TNS -8427.18 ns, hold WNS -9.652 ns

A probe of the same tree database with the platform's wire model still needed more than 19
extra iterations, so the wire model was not the cause. The first attempt at this stage had
also stopped on ``insert_buffer`` (SIGFPE in ``Opendp::pointOffMacro``) during the
incremental global route. From R11 only the SRAM read-data registers move to their pins, and
the split of slow clock leaves builds its buffers by database edits.
