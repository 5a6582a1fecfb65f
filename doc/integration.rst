Integration notes
=================

gyrfalcon-pucch is delivered as a hard block for the uplink coprocessor. Place it in R0 or MX,
so that its stream edge faces west and its result and APB edge faces east. Inside the block,
signals are routed on Metal2 to Metal5 and the supply grid uses Metal1, Metal5 and TopMetal1.
You must not route on Metal1 to TopMetal1 over the block. TopMetal2 is yours over the whole
block.

The outline was frozen at RTL freeze from the area of run R07. The core is 2,934.72 x
1,958.04 um and the die 2,954.88 x 1,980.72 um (5.853 mm2). The die adds 10.08 um at the
west and east edges and 11.34 um at the north and south edges. The implementation section
derives these sizes. Coordinates on this page are in um from the die's lower-left corner in R0.

Positions, delays and lengths on this page are those of the final database of run R39, as
``make integration-figures`` prints them. The ECO revision keeps the outline, pins, power grid
and clock trees of the base.

Pins and edges
--------------

Each signal pin is a Metal3 rectangle of 0.72 x 0.20 um at the die edge, on the west or east
edge. The flow would put north and south pins on Metal2, but no pin is placed there. The pins
lie within the central band less 40 um at each end, which in R39 is y = 631.26 to 1,349.46 on
both edges. Because the pin placer orders the pins of an edge by their connections, the
interfaces interleave. The table gives the span of each group in R39. Take exact positions
from the LEF view.

.. list-table::
   :header-rows: 1
   :widths: 38 8 8 20 26

   * - Pins
     - Edge
     - Count
     - y in R39 (um)
     - Budget outside the block
   * - ``clk``, ``rst_n``
     - west
     - 2
     - 1,348.62 (``clk``), 1,119.30 (``rst_n``)
     -
   * - ``re_tdata[63:0]``, ``re_tuser[3:0]``, ``re_tvalid``, ``re_tlast``, ``re_tready``
     - west
     - 71
     - 1,049.58 to 1,327.62
     - 40% of the ``clk`` period
   * - ``job_data[63:0]``, ``job_valid``, ``job_ready``
     - west
     - 66
     - 826.98 to 1,047.06
     - 45% of the ``clk`` period
   * - ``scan_mode``, ``scan_en``, ``scan_in[7:0]``
     - west
     - 10
     - 631.26 to 1,349.46
     - 50% of its chain's clock period (``scan_in``)
   * - ``res_tdata[31:0]``, ``res_tvalid``, ``res_tlast``, ``res_tready``
     - east
     - 35
     - 799.26 to 902.58
     - 50% of the ``clk`` period
   * - ``pclk``, ``presetn``
     - east
     - 2
     - 816.06 (``pclk``), 1,111.74 (``presetn``)
     -
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
       ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - east
     - 81
     - 631.26 to 1,349.46
     - 50% of the ``pclk`` period
   * - ``scan_out[7:0]``
     - east
     - 8
     - 987.42 to 993.30
     - 50% of its chain's clock period

The budgets are the block's sign-off limits for the ``func`` mode. Each is the share of the
period that your logic may use outside the block, for inputs and outputs alike, counted from
the mean clock arrival at the block's registers. The shares are the same at all corners. The
block is timed against them at the slow corner for setup and at the slow and fast corners for
hold, and you should check your side with the slow and fast Liberty views. In the ``shift``
mode each data and scan port has 50% of the 40 ns shift period.

The block was timed with an ``sg13g2_buf_2`` driving each input and 15 fF on each output. Each
port has a buffer at the pin, and each output is driven from a flip-flop. On R39 the outputs
meet their budgets at all three corners, with a worst setup slack of 2.28 ns at the slow
corner (``scan_out[1]``) and a worst hold slack of 0.060 ns at the fast corner
(``res_tdata[29]``). These figures come from the flow's extraction, scaled by corner. On R39
the flow's slack agrees with sign-off's to the picosecond in both revisions, on the worst 20
endpoints of each check with port endpoints included (``make slack-agreement`` and
``make eco-slack-agreement``).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Clock
     - Frequency
     - Source
   * - ``clk``
     - 119.04 MHz (8.4005 ns), or 122.88 MHz (8.138 ns) for the ECO revision
     - The coprocessor's fractional divider in the base revision. In the next stepping, derived
       from the 30.72 MHz sample clock.
   * - ``pclk``
     - 50 MHz (20 ns) at most, asynchronous to ``clk``
     - Your APB clock
   * - both, in shift
     - 25 MHz (40 ns)
     - Your test clock

Every ``clk`` cycle must be at least 8.4005 ns long in the base revision and 8.138 ns in the ECO
revision, less whatever part of the 0.252 ns setup uncertainty you assign to jitter. This applies
to each cycle, not to the mean. A fractional divider that reaches 119.04 MHz by counting 8 or 9
cycles of a faster clock gives short cycles, for example 8.138 ns from a 983.04 MHz source, and
the base netlist is not signed off for them. Use a divider whose shortest cycle meets the
limit, or run such a divider only with the ECO revision.

``pclk`` must run at most half the frequency of ``clk``, because the configuration handshake
relies on one ``pclk`` cycle plus one idle cycle lasting longer than three ``clk`` cycles after
``rst_n``, two in which the receiver can still load and one for its synchronizer to resolve. Both
clocks must run whenever either domain is out of reset.

Each clock has its own tree inside the block, driven from its pin. The insertion delay from
the pin to the registers' clock pins on R39's extracted layout is given below, over the
11,201 ``clk`` and 200 ``pclk`` registers. These are late arrivals, with the 5% derate. The
figures change with each run of the base revision.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Corner
     - ``clk`` mean (ns)
     - ``clk`` range (ns)
     - ``pclk`` mean (ns)
     - ``pclk`` range (ns)
   * - slow (1.08 V, 125 C)
     - 3.265
     - 2.672 to 4.082
     - 0.715
     - 0.694 to 0.735
   * - typical (1.20 V, 25 C)
     - 2.081
     - 1.709 to 2.614
     - 0.459
     - 0.444 to 0.472
   * - fast (1.32 V, -40 C)
     - 1.408
     - 1.153 to 1.800
     - 0.309
     - 0.298 to 0.319

The port budgets count from the mean arrival without derate, which on R39 is 3.110 ns for
``clk`` and 0.681 ns for ``pclk`` at the slow corner. They assume that your registers at the
block's ports are clocked at that time. Your tree must therefore reach the block's clock pins
earlier than those registers by about the mean insertion delay. The 196 ``clk`` registers on
port paths lie within 0.43 ns of the mean at the slow corner (the limit is 0.5 ns). The Liberty views
carry the insertion delay in their arcs, and chip timing with them accounts for it.

Resets
------

``rst_n`` and ``presetn`` are active low and may be asserted asynchronously. Each is released
inside the block through a two-flop synchronizer of its own domain, so you need not
synchronize them. Hold ``rst_n`` low for at least 4 ``pclk`` cycles (and so at least 4 ``clk``
cycles) and ``presetn`` for at least 4 ``pclk`` cycles, with both clocks running. A shorter
``rst_n`` can put the status copy out of step until the next ``rst_n`` (see the interface
section). The interface section gives what each reset does on
its own. After ``rst_n`` the block needs its first configuration copy before ``re_tready`` and
``job_ready`` rise, and ``job_ready`` also waits for a 64-cycle table sweep.

In functional use you must tie ``scan_mode`` and ``scan_en`` to 0. With ``scan_mode`` at 1 the
reset synchronizers are bypassed and ``rst_n`` and ``presetn`` drive the flip-flops' clears
directly, so hold both high during a shift.

Supply
------

The block has two supply nets, ``VDD`` (1.2 V nominal, 1.08 V at the slow corner) and ``VSS``.
Their pins are the TopMetal1 straps of the block's grid, 29 for each net, 5.0 um wide and
running over the whole die height. ``VSS`` and ``VDD`` alternate at 50.4 um, and each net has
a strap every 100.8 um. The first ``VSS`` strap is centred 25.2 um from the west edge of the
core (x = 35.28), the first ``VDD`` strap at x = 85.68 and the last at x = 2,908.08. The
macros' array supply (``VDDARRAY!``) is tied to ``VDD`` inside the block.

Feed the block from horizontal TopMetal2 straps of your own grid that cross its TopMetal1
straps, with TopVia2 arrays where straps of the same net cross. Keep the straps of each net at
most 200 um apart over the block. The sign-off IR analysis assumes that pitch. It feeds each
TopMetal1 strap only at y = 100, 300 and so on to 1,900 (290 points for each net). The drop
along TopMetal1 between your crossings is therefore part of the figures below. A wider pitch
is not covered by them.

Your straps and rings over the block must also meet the kit's TM2.bR rule (SG13G2 Open Source
Layout Rules, section 5.25, TopMetal2). It asks for at least 5.00 um between TopMetal2 lines
where at least one of them is wider than 5.0 um and they run side by side for more than
50.0 um, and it is not checked within inductor (IND) regions. The block itself has no
TopMetal2 shape. Note that the kit's KLayout deck checks TM2.bR only when its recommended rules
are enabled.

The specification allows a static drop of 3% per rail, and the drops of the block and of your
grid add. The block's share is held to 2.7% at 119.04 MHz by a goal of the base sign-off
configuration, and the implementation section allows it at most 2.79% at 122.88 MHz, because
the grid is frozen for the ECO. Your drop from the supply to the crossings must fit what your
own limit leaves after that share. The measured drop is far below it.

.. list-table:: Static drop from the TopMetal1 feed points (typical corner, workload activity)
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Database and clock
     - ``VDD``
     - ``VSS``
     - Power
     - Block's share
   * - R39 sign-off, 119.04 MHz
     - 0.085% (1.02 mV)
     - 0.125% (1.50 mV)
     - 39.8 mW
     - 2.7%
   * - ECO revision of R39 sign-off, 122.88 MHz
     - 0.087% (1.05 mV)
     - 0.129% (1.55 mV)
     - 41.1 mW
     - 2.79%

Scan
----

There are eight chains. Chains 0 to 6 hold the ``clk`` flip-flops in seven bands from south to
north, and chain 7 holds the ``pclk`` flip-flops, so no chain crosses clocks. Each chain starts
at ``scan_in[i]`` on the west edge and ends at ``scan_out[i]`` on the east edge. To shift, set
``scan_mode`` and ``scan_en`` to 1 and run both clocks at 25 MHz.

.. list-table:: Chain lengths in R39's final netlist
   :header-rows: 1
   :widths: 20 20 60

   * - Chain
     - Clock
     - Flip-flops
   * - 0
     - ``clk``
     - 1,600
   * - 1
     - ``clk``
     - 1,600
   * - 2
     - ``clk``
     - 1,600
   * - 3
     - ``clk``
     - 1,601
   * - 4
     - ``clk``
     - 1,600
   * - 5
     - ``clk``
     - 1,602
   * - 6
     - ``clk``
     - 1,598
   * - 7
     - ``pclk``
     - 200

All 11,401 flip-flops are on chains. The lengths change with each run, and
``make scan-check`` gives them for the netlist that you receive. It traces each chain of the final
netlist, prints its length and shifts a pattern through it.

The SRAMs' BIST ports are tied off inside the block, and the memories cannot be tested from the
chip through them.

Views
-----

``make views`` writes the views of the base revision into ``build/gyrfalcon_pucch/views/``
from its final database. ``make eco-views`` writes the views of the ECO revision into
``build/gyrfalcon_pucch/views_eco/`` from the ECO database, with the timing views at 8.138 ns.
Both folders hold the same files, listed below. They are built, not kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - View
     - File
     - Contents
   * - GDS
     - ``gyrfalcon_pucch.gds``
     - The full layout, standard cells and macros merged, as the final or ECO stage streamed it
   * - LEF
     - ``gyrfalcon_pucch.lef``
     - The abstract described below
   * - Liberty
     - ``gyrfalcon_pucch_slow.lib``, ``gyrfalcon_pucch_typ.lib``, ``gyrfalcon_pucch_fast.lib``
     - Timing models of the ``func`` mode at the slow, typical and fast corners, from the
       extracted layout, with the clock insertion delay in the arcs and no driving cell
   * - Verilog
     - ``gyrfalcon_pucch.v``
     - The final netlist, with scan and without fill
   * - SPEF
     - ``gyrfalcon_pucch.spef``
     - Parasitics extracted with the kit's nominal rules
   * - SPEF, slow and fast (estimate)
     - ``gyrfalcon_pucch_slow.spef``, ``gyrfalcon_pucch_fast.spef``
     - The nominal extraction with its capacitance unit scaled by 1.12 and 0.88, and its
       resistance unchanged
   * - SDC
     - ``gyrfalcon_pucch_func.sdc``, ``gyrfalcon_pucch_shift.sdc``
     - The block's two timing modes, with propagated clocks and the mean arrival of the port
       budgets resolved on the final layout

Each OpenROAD session that writes a view also leaves its log in the folder (``lef.log``,
``func_sdc.log``, ``shift_sdc.log``, ``slow_lib.log``, ``typ_lib.log`` and ``fast_lib.log``).

The kit gives nominal extraction rules only. The slow and fast SPEF files are therefore not
extracted at their corners but are copies of the nominal extraction with the capacitance
scaled, the spread of the kit's own minimum and maximum rule sets. Treat them, and the slow and
fast Liberty views timed on them, as estimates. Sign-off scales its own extraction in the same
way. Each Liberty view is written in an OpenROAD session of its own, with only its corner's
libraries and parasitics loaded, because with several corners loaded the fast view takes the
slow clock-to-output. In R39's views the clock-to-output of ``res_tvalid`` at the smallest
load of its table is 3.65 ns in the slow view, 2.30 ns in the typical and 1.56 ns in the fast.

The LEF is written by OpenROAD's ``write_abstract_lef -bloat_occupied_layers``. It gives the
die outline, each signal pin as its Metal3 rectangle, and ``VDD`` and ``VSS`` as their
TopMetal1 straps. Each layer that holds a shape of the block gets one obstruction over the
whole die: Metal1 to Metal5, Via1 to Via4, TopVia1 and TopMetal1. TopVia2 and TopMetal2 stay
free. The LEF leaves out the shapes inside the block, which leaves your router no free track
under TopMetal2 over it. Note that the Metal3 obstruction covers the pins too, and each pin
must be reached from outside the die edge.

Every input pin that reaches a cell has a diode (``sg13g2_antennanp``, 2.0154 um2) on its net
inside the block, beside the load nearest the pin, so your wire to an input pin needs no diode
of its own. In the LEF, each signal pin carries ``ANTENNAGATEAREA`` and ``ANTENNADIFFAREA``,
the sums over the cells on its net inside the block (an input's diode included). The LEF has
no ``ANTENNAPARTIALMETALAREA``, so the block's own wire behind a pin is not in your antenna
check. The 18 input pins that reach no cell (``apb_paddr[1:0]`` and ``apb_pwdata[31:16]``)
carry no area and have no diode. Your gates that the output pins drive are protected only by
your own antenna check, with the outputs' diffusion areas from the LEF.

Both revisions are signed off on R39, the base at 119.04 MHz and the ECO revision at
122.88 MHz, and the views built from R39's databases are the hand-off views of release 1.4.
Release 1.3 has R36's views, with the same antenna data and the RTL before the fix of the
design review's entry R-18. Releases 1.1 and 1.2 (R34's views, which R35 rebuilt the same) and 1.0 (R31's) have no
diodes on the input ports and no antenna data in the LEF.

What you must provide
---------------------

- ``clk`` with the shortest cycle given above, ``pclk`` at 50 MHz at most and at most half the
  frequency of ``clk``, and both at 25 MHz for a shift.
- Clock trees that reach the block's ``clk`` and ``pclk`` pins ahead of your port registers by
  the block's mean insertion delay, or chip timing with the Liberty views that shows the port
  budgets met.
- Both resets held for at least 4 ``pclk`` cycles, with both clocks running.
- ``scan_mode`` and ``scan_en`` tied to 0 in functional use, and a tester path to the eight
  chains.
- TopMetal2 straps for ``VDD`` and ``VSS`` crossing the block at most 200 um apart for each
  net, spaced to TM2.bR, and a supply drop to the crossings that fits your budget after the
  block's 2.79%.
- No routing of your own on Metal1 to TopMetal1 over the block.
- An antenna check of your nets that join the block's pins, with the areas in the LEF, and
  diodes at your gates that the block's outputs drive where that check asks for them.
- Metal fill over the block and the density check. The block's GDS has filler cells in its
  rows but no metal fill, and the block's DRC leaves density out.
- The SRAM macros' own layout is the kit's. The block's DRC and LVS treat the three SRAM
  masters as black boxes.
