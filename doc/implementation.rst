Implementation
==============

The block is implemented flat with Yosys and OpenROAD, from the scripts in ``flow/`` and the
settings in ``flow/config.tcl``. A figure with a run name was measured in that run (see the
run table in runs/), and every other figure is an estimate.

RTL freeze
----------

The RTL is frozen from commit ``dd4cbf3`` on, together with the outline below. Any later RTL
change needs a reason from a report, a review entry or a failing test, and is recorded in runs/.
At the freeze the twelve testbench runs pass on the RTL, the sign-off coverage check measures
99.5% of lines and 98.7% of branches (sign-off run of R08), and the sign-off mutant check
passes. ``make ci`` runs both.

Synthesis
~~~~~~~~~

Yosys reads the RTL with ``read_slang``, flattens it, maps adders to Kogge-Stone carry trees and
maps for delay with ABC. Every register is kept through synthesis (the ``keep`` attribute on
each flip-flop cell after ``proc``) to avoid merging equal registers and dropping constant
ones. Sign-off compares the final netlist with the RTL register by register, and with merged
registers 27 of them had no partner (run R08). Keeping them costs 38 flip-flops.

Floorplan
---------

Macros
~~~~~~

The sizes are those of the kit's LEF views in ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef``.
Each macro has its signal pins on Metal2 along its bottom edge, its supply pins (``VDD!``,
``VDDARRAY!`` and ``VSS!``) as vertical Metal4 stripes over its whole height, and obstructions
on Metal1 to Metal4. Only Metal5 can be routed across a macro.

.. list-table::
   :header-rows: 1
   :widths: 36 18 10 18 18

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
     - Use
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - 8
     - 1,200,819
     - RE buffer, estimates
   * - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - 4
     - 602,601
     - Soft bits, decode queue
   * - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48 x 64.36
     - 1
     - 50,489
     - User table
   * - Total
     -
     - 13
     - 1,853,909
     -

Outline
~~~~~~~

The outline is frozen with the RTL. It is a 3:2 rectangle (width to height) at 56%
utilization, counting standard cells and macros over the core, of the area measured after
repair. Run R07, the first to reach a final database, held 1,363,647 um2 of standard cells
(clock tree, hold and antenna cells included) and 1,853,909 um2 of macros.

.. list-table:: Frozen outline
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Core area, (1.364 + 1.854 mm2) / 0.56
     - 5.746 mm2
   * - Core, width x height
     - 2,934.72 x 1,958.04 um (6,114 sites, 518 rows)
   * - Die, width x height
     - 2,954.88 x 1,980.72 um, 5.853 mm2
   * - Central band (height less 1,159.08 um)
     - 798.96 um
   * - Margin beside the macro columns, each side
     - 190.1 um

The die adds a margin of 10.08 um at the west and east edges and 11.34 um (three rows) at the
north and south edges. The floorplan script takes the outline from ``core_outline`` in
``flow/config.tcl``, and stops if it does not lie on whole sites (0.48 um) and rows (3.78 um).
It still prints the core that the synthesized netlist would give (its cell area, the scan
swap and 7% for repair), as a check on later netlists. For the netlist of R08 that estimate
is 51.9% utilization of the frozen core, because the tree and hold cells come later.

The placed database therefore lies below 56%. The CI checks hold it to at most 57%, the
outline to ``core_outline`` and to 3:2 within 1%, and the central band to at least 560 um. They
also check that the halos are free of cells. ``make signoff`` runs the same checks on the final
database.

Macro placement
~~~~~~~~~~~~~~~

The macros stand in four rows and three columns, with the columns in data-flow order from west
to east. Each macro keeps a horizontal orientation, and its pin edge therefore faces logic.
The script finds the banks of each column by instance name and puts bank ``b`` in row ``b``.

.. list-table::
   :header-rows: 1
   :widths: 16 10 16 20 20 18

   * - Row
     - Orient
     - Pins face
     - West column
     - Middle column
     - East column
   * - N1, north edge
     - R0
     - north channel
     - ``u_re_ingest.u_bank0``
     - ``u_chan_est.u_est_bank0``
     - ``u_soft_combiner.u_soft_bank0``
   * - N2
     - R0
     - central band
     - ``u_bank1``
     - ``u_est_bank1``
     - ``u_soft_bank1``
   * - S2
     - MX
     - central band
     - ``u_bank2``
     - ``u_est_bank2``
     - ``u_soft_bank2``
   * - S1, south edge
     - MX
     - south channel
     - ``u_bank3``
     - ``u_est_bank3``
     - ``u_soft_bank3``

The row pitch is the height of the tallest macro (219.77 um). The outer rows sit flush with the
core edges, and the inner rows put their pin edges on the edges of the central band. The
vertical budget is therefore:

- four rows of 219.77 um and two channels of 140 um, 1,159.08 um in all,
- and a central band of the core height less 1,159.08 um, at least 560 um.

The channel is 140 um deep under the soft-bit column and 196.86 um under the other two, because
the 512x64 macros are 28.43 um lower than the row pitch. The columns are 150 um apart and
centred in the core. They take 2 x 784.48 + 685.49 + 2 x 150 = 2,554.45 um, and the rest of the
width is shared equally between the west and east margins.

The user table (``u_hop_tracker.u_user_table``) is placed at the west end of the central band,
above a 140 um strip that holds the wrapper of RE bank 2. It is placed in MX so that its pins
face the band. The table covers the strip on Metal1 to Metal4 from above, and bank 2 covers it
from below. A net in the strip can leave it only at its two ends. An exclusive region over the
strip therefore admits only the cells of the bank 2 wrapper, its read-data registers and the
tie cells on its pins (424 cells). The cells that repair or the tree builder later place in it
join that group before each legalization. In run R07, without the region, the placer filled the
strip with job-list entries, and the global route detoured their clock nets by up to 4 mm. The
group lists its cells by name, because the legalizer places the cells of a fence in the order
of the group, and an order by database handle changes from build to build (run R27).

Each macro has a 20 um halo, in which the rows are cut. Row pieces narrower than 60 um, such
as those beside the outer columns, are removed, because no pair of TopMetal1 straps is sure to
cross them. Beside the inner rows the column gaps carry soft blockages, so that only repair
buffers are placed there and the gaps stay free for the traffic between the channels and the
band.

Channels and gaps
~~~~~~~~~~~~~~~~~

A channel holds the wrappers of its three outer banks and the adder slice of its soft-bit bank.
A 512x64 wrapper has about 140 flip-flops (about 10,000 um2 as scan flops). The cells
therefore fill about an eighth of the channel, and the rest is routing. Each outer 512x64 bank
sends about 140 signals (64 read data, 64 write data, 9 address and the controls) along the
channel to a column gap. With horizontal tracks on Metal3 and Metal5 at 0.42 um, a 140 um
channel has about 660 tracks, and the traffic of two banks uses under half of them. A 150 um
gap has about 620 vertical tracks on Metal2 and Metal4 at 0.48 um, and carries the traffic of
at most two outer banks past the inner row, plus the clock and power trunks. These figures are
estimates. The global route of run R03 used 47% of Metal2 and 43% of Metal3 over the whole
block with no overflow, but did not report the channels separately.

Pins
~~~~

The RE stream, descriptor, ``clk``, ``rst_n`` and scan input pins (149) are on the west edge.
The result stream, APB, ``pclk``, ``presetn`` and scan output pins (126) are on the east edge.
All are on Metal3, within the central band less 40 um at each end. At the minimum band of
560 um that is a pitch of at least 3.2 um on the west edge.

Each input pin whose net reaches a cell has a diode (``sg13g2_antennanp``) beside the load
nearest the pin. The diodes are placed at the start of global routing, from run R36 on. The
block's own antenna check covers the wires inside the block but not the chip's wire to a pin,
and the abstract that OpenROAD writes has no antenna data. ``make views`` therefore adds to
each signal pin of the LEF the gate area and the diffusion area of the cells on its net, from
the cell library's LEF. The floorplan check fails a routed database that has an input pin
without a diode, and a placed one skips the item.

Clock plan
----------

``clk`` enters at the west edge and ``pclk`` at the east edge, both in the central band, and
each port drives its tree through a ``sg13g2_buf_16`` placed at the port. The tree builder
works from the placed sinks with a ``sg13g2_buf_16`` at the root, ``sg13g2_buf_8`` for its tree
and sink buffers and repeaters at most 250 um apart. A tree of ``sg13g2_buf_16`` took 2.7% of
the core and pushed utilization over 56% (run R19). Sinks are clustered by eight, because the
kit's Liberty fanout limit of 8 applies to clock nets too. The builder still leaves up to 32
loads on the roots of small and gated trees. The script therefore splits each tree net of more
than eight loads into groups of eight, in order of x, each behind a ``sg13g2_buf_8`` at its
centre. Clock gates are ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, with ``scan_en``
on their test enable.

The tree stage cuts each leaf whose registers span more than 300 um (half perimeter) into
groups about 150 um long, each behind a ``sg13g2_buf_8`` at its centre. The builder gives the
gated job-list trees no sink clusters, and a wide leaf breaks the 150 ps clock-pin slew once
extracted (173 ps in run R17). The ``-sink_clustering_size`` option of the builder does not
change the split, because the fanout limit of 8 sets its stop.

Before the tree is legalized, the script moves every tree buffer in the strip under the user
table that drives a load outside it to the nearest clear point beside the fence. Nets in the
strip can leave it only at its ends, because the table and RE bank 2 cover it on Metal1 to
Metal4 (run R19).

After the fence moves, the script gives one ``sg13g2_buf_8`` to each group of clock pins of one
net that lie within 200 um of each other and whose path round the macros is more than 100 um
longer than the straight one. The placement estimate runs such wires across the macro, while
the router takes them round its end (run R26). No register or clock gate is then connected to
a clock net whose driver lies across a macro from it.

The registers on port paths must stay within 500 ps of the mean clock arrival, because port
budgets count from that mean. The first flip-flop of each scan chain is such a register of its
``scan_in`` port. A chain whose westernmost flip-flop lies in a channel or in the strip
starts instead at the westernmost flip-flop inside the band on the ungated tree, because the
tree reaches the channels late (run R19). The constraints are read again once the tree is
built, so that repair works against the mean of the built tree. Setup is then repaired with a
margin of 50 ps, and hold with a margin of 50 ps at the slow and fast corners. The stage
reports the number of hold cells that it added (362 in run R39).

SRAM clock advance
~~~~~~~~~~~~~~~~~~

The clock pin of every SRAM is driven from a point of the tree that is earlier than the
registers that launch into the macro. The advance serves two purposes. It moves the capture
edge of the SRAM ahead of the launching registers, which clears the long input hold of the
macro, and it adds the same amount to the read path, which is the tightest path of the block.

The clock tree script takes the SRAM clock pins (``A_CLK``, and ``B_CLK`` of the two-port
macros) off the list of the tree builder and builds the tree. For each pin it then finds the
registers that launch into that port and their mean arrival, lists the ungated tree nets above
them, and builds a separate branch from one of those nets to a ``sg13g2_buf_8`` at the pin, just
outside the halo of the macro, with a repeater every 250 um. No vertical wire can cross an SRAM,
because the macros block Metal1 to Metal4 and Metal5 runs horizontally. A branch whose straight
run would cross a macro row therefore runs along x to the nearest clear column beside the
macros, down or up there, and along x to the pin, with its repeaters on that path. A straight
branch lost most of its advance once the router took it round the macro (run R17).

The net is chosen so that the clock of the pin arrives about 0.7 ns ahead of the registers at
the slow corner (run R09). After each branch is built the advance is measured again, and a
branch that misses is moved a level up or down, in two rounds at most. ``cts/hang.rpt`` lists
the level, the buffers and the advance of each pin. The read-data registers of each wrapper
are clocked through a dedicated clock gate in the wrapper, which can put them well ahead of the
input registers (run R11). The pin is therefore also aimed at least 0.3 ns ahead of the mean
arrival of the read-data registers, which only widens the advance over the input registers.

The amount needed follows from the kit's slow-corner tables at 0.1 ns slews. The address and
data inputs need 0.85 and 0.99 ns of hold. A wrapper flop (``sg13g2_sdfrbp_1``) launches after
0.42 ns, or 0.40 ns with the 5% early derate, and the hold uncertainty is 50 ps. Address inputs
therefore need an advance of 0.50 ns and data inputs 0.65 ns before any delay cell is used. At
the fast corner the need is 0.22 ns, which the same tree levels give because they scale with
the corner. The target of 0.7 ns is meant to clear the data inputs of every macro without
delay cells (entry R-14 of the design review). The larger advance costs nothing, because the
input paths keep more than 5 ns of setup slack with any advance up to 1.5 ns.

At the tree stage of R39 the advances are 0.526 to 1.282 ns. Three pins come out under the
0.65 ns that data inputs need (``u_est_bank1`` 0.526 ns, RE bank 1 0.594 ns and the user table
0.634 ns). The hold repair of the stage puts a delay cell on 97 data inputs. Of these, 86 are at
the first two pins (36 and 50 ``A_DIN`` pins) and 11 at ``u_est_bank2`` and RE bank 2 (3 and 8),
and none is at the user table. These 97 cells stay in the final netlists of both revisions. The
``B_CLK`` pin of soft-bit bank 3 comes out furthest ahead (1.282 ns). On the extracted layout of
R39 every SRAM clock pin is 0.788 to 1.608 ns ahead of its input registers at the slow
corner (R34: 0.89 to 1.71 ns; the SRAM pin diodes of R36 changed the post-route repair).

Power grid
----------

The grid uses Metal1 rails, Metal5 straps and TopMetal1 straps. TopMetal2 is left to the chip.
Each pitch in the table is that of one net, and ``VDD`` and ``VSS`` alternate at half of it.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - Metal1
     - 0.44
     - 7.56
     - Cell rails, one on every row boundary
   * - Metal5
     - 2.2
     - 52.92
     - Horizontal straps over the standard-cell area, midway between rails, tied to
       TopMetal1 only
   * - Metal5
     - 2.2
     - 25.2
     - Horizontal straps over every macro, crossing its Metal4 supply stripes
   * - TopMetal1
     - 5.0
     - 100.8
     - Vertical straps over the whole core, the block's supply pins

The TopMetal1 straps alternate between ``VSS`` and ``VDD`` every 50.4 um, starting with
``VSS`` 25.2 um from the west edge of the core, and are the block's supply pins. Every Metal1
rail is tied to each TopMetal1 strap of its net that it crosses, through a stack of 12 cuts on
each of Via1 to Via4 and 5 cuts on TopVia1. The ``VDD!`` and ``VDDARRAY!`` stripes of each
macro are both tied to ``VDD``, and its ``VSS!`` stripes to ``VSS``, through the Metal5 straps of
the macro grid. Over a macro those straps take about a fifth of the Metal5 tracks, which leaves
the rest for the signals that cross it.

The Metal5 straps over the cell area alternate between the nets every 26.46 um (seven rows)
and lie midway between two rails. Placed over a rail, a strap of the other net would cover the
via stacks of that rail, and pdngen then stops with PDN-0179 (entry R-15 of the design review).
The straps run parallel to the rails and reach only the TopMetal1 straps. They tie those
together but carry no cell current. They take about 8% of the Metal5 tracks over the cell
area.

IR budget
~~~~~~~~~

The specification allows a static drop of 3% per rail. Because the ECO may not touch the grid,
the base revision is held to 2.7% at 119.04 MHz. Because the dynamic share of the drop scales
with the clock, 2.7% becomes at most 2.79% at 122.88 MHz, which leaves 0.21% for the cells that
the ECO adds or enlarges. Sign-off measures the drop at the typical corner (1.2 V), where 2.7%
is 32.4 mV on ``VDD`` and on ``VSS`` each.

The table estimates the drop at 100 mW, about 2.4 times the 41.1 mW that sign-off measures at
122.88 MHz (run R39; R37: 41.7 mW). The current is spread over the area outside the macros and halos of run
R03 (3.34 mm2), with three times the mean density at the worst spot.

.. list-table:: Drop on one rail at 100 mW (estimate)
   :header-rows: 1
   :widths: 46 30 24

   * - Element
     - Basis
     - Drop
   * - Metal1 rail between two ``VDD`` straps
     - 0.307 ohm/um, fed every 100.8 um from both ends
     - 0.11 mV
   * - Via stack from Metal1 to TopMetal1
     - 12 cuts a level on Via1 to Via4 and 5 on TopVia1, 7.5 ohm a stack
     - 0.21 mV
   * - TopMetal1 strap between two chip feed points
     - 0.0042 ohm/um, feeds 200 um apart (see the integration notes)
     - 0.16 mV
   * - Total
     -
     - about 0.5 mV (0.04%)

The grid is therefore far inside the budget. Sign-off measures 0.125% on ``VSS`` at
119.04 MHz and 0.129% at 122.88 MHz (run R39; R37: 0.111% and 0.115%). The sign-off analysis feeds each TopMetal1 strap
only where the TopMetal2 straps of the chip may cross it, every 200 um, starting 100 um from the
south edge of the die (290 points for each net). ``make power-sources`` writes those points
from the power grid into ``signoff/gyrfalcon_pucch.sources.toml``, which the sign-off
configuration includes. The third row of the table is therefore measured and not only
estimated.

Timing plan
-----------

The RTL is written for 8.138 ns and the base revision is implemented at 8.4005 ns. From the
first placement the slack at 8.138 ns is reported beside the base slack, because the ECO may
touch at most 3% of the instances. Both modes are timed at the slow corner (1.08 V, 125 C) for
setup and at the slow and fast corners for hold, with extracted parasitics and derates of 5%
early and late on cells and nets.

.. list-table:: Clocks and uncertainty
   :header-rows: 1
   :widths: 16 16 20 24 24

   * - Mode
     - Clock
     - Period (ns)
     - Setup uncertainty (ns)
     - Hold uncertainty (ns)
   * - ``func``
     - ``clk``
     - 8.4005, 8.138 after ECO
     - 0.252
     - 0.05
   * - ``func``
     - ``pclk``
     - 20.0
     - 0.6
     - 0.05
   * - ``shift``
     - both
     - 40.0
     - 1.2
     - 0.05

The ECO keeps the ``clk`` setup uncertainty at 0.252 ns, 8 ps more than 3% of 8.138 ns, because
it uses the same locked limits.

Wire model
~~~~~~~~~~

Placement, the tree stage and the global route estimate wires from the layer resistance and
capacitance of the platform. Sign-off extracts with the kit's nominal rules and takes 1.12
times their capacitance at the slow corner and 0.88 times at the fast corner, and counts 20 ohm
for each cut of Via1 to Via4, ten times the platform's figure. The flow gives each corner the
same scaling and cut resistances (``corner_wire_models`` in ``flow/common.tcl``). With the
platform's model alone, run R08 met -0.490 ns on global-route wires and missed by 1.812 ns
once extracted.

Clock nets are routed on Metal4 and Metal5 only, and the tree is built with the mean
resistance and capacitance of those layers (0.66 ohm/um and 0.126 fF/um) in place of the
platform clock model of 2.49 ohm/um. With the platform model, the tree of run R11 was balanced
to 0.63 ns of skew and spread to 1.67 ns on its global route, where the clock nets ran partly
on the upper layers. Run R17 built its tree to 0.52 ns and kept 0.84 ns once extracted.

When rebuffering stops with RSZ-0074, which happens where a global route reaches fewer pins
than its net has, repair goes on by resizing alone. The global-route stage runs in two
sessions, because ``remove_buffers`` crashes in the net callback of the router (run R21). The
second session removes every chained ``rebuffer`` cell, routes from scratch and repairs with
slew and load 30% under the limits, because setup repair with buffering leaves long chains of
small ``rebuffer`` cells (run R19). The other stages keep slew and load 20% under the limits and
put a buffer at least every 600 um. Setup on global-route wires is repaired with a margin of
0.2 ns, because extraction reads long nets well above the global-route estimate (run R11).
The incremental route after the repair in the second session can take a changed net the long
way round. The stage therefore times the rerouted design. While a slew or load limit is broken
or setup is missed, it repairs slew and load again with the same margin, sizes for setup,
repairs hold and routes the changed nets again, at most twice.

The placement density is 0.52, because at 0.60 the global route overflowed in the list read
(runs R13 to R16). The placer counts the soft blockages of the column gaps into the fence of
the strip and stops its routability mode after one round (GPL-0053). The timing-driven global
placement therefore runs without the fence. The cells of the strip are held in place, and the
strip is blocked for all other cells. The fence is restored before legalization (run R26).

Every net has a slew limit of 1.0 ns in both modes (``set_max_transition``), which lets repair
see long nets behind small drivers from placement on. Liberty allows up to 2.5 ns, and the
worst setup path of R17 had an ``a221oi_1`` on 0.101 pF with a 2.0 ns edge.

Post-route repair
~~~~~~~~~~~~~~~~~

The repair on global-route wires cannot see what extraction shows, and run R17 lost 0.25 ns of
setup and 0.28 ns of hold between the two. The post-route stage (``flow/postroute.tcl``)
therefore extracts the routed database as the final stage does and repairs slew, load and
fanout, then setup with a margin of 50 ps, then hold with a margin of 50 ps at both corners.
Nets that repair changes are estimated on their new global routes, and the rest keep their
extracted parasitics. New and resized cells are legalized with all other cells and the clock
tree locked. The changed nets are then routed again, globally and in detail, antennas are
repaired, and the layout is extracted again. The pass repeats, at most three times, while it
gains. The constraints are read again after the first extraction to make the port budgets
count from the same reference register as in sign-off (run R34).

Before the first extraction, the stage gives a diode to every SRAM input whose ratio in the
router's antenna check leaves less room than the macro's own wire behind the pin takes, from
run R36 on. The SRAM LEFs leave that wire out (see `Antennas beyond sign-off`_). A data input
gets a diode over 90% of the limit and any other input over 65%, because the macro adds about
5% of the limit behind a data input and 28% behind an address input. The diode is placed in
front of the pin, outside the macro's halo, and the changed nets are routed again.

Where ``repair_design`` stops on a net whose global route misses a pin (RSZ-0074), the pass
goes on. The drivers of each net that is still over a slew limit are then sized up one step,
or two where the slew is more than a third over the limit. A net whose driver has no larger
size, or whose driver is an SRAM output over the macro's load limit, gets a ``sg13g2_buf_4``
beside the driver, or just outside the macro's halo at its pin. These steps aim 2% under each
slew and load limit (``limit_misses``), because the extraction of the flow and that of
sign-off can differ by a fraction of a picosecond. ``make flow-tests`` runs the reader of the
slew and load reports of the timer on written report text that includes an unreadable line.

The extraction runs in a separate session on a copy of the database, because extraction
rewrites the wires that it reads. The incremental global route runs with a smaller reserve
(0.1 on Metal2, 0.05 on Metal3), because the guides of the base route already hold the pin
access of all other nets. Where the incremental route overflows (GRT-0116), the nets without
wires are routed in a plain global route, which writes a congestion report. If that route
overflows too, the stage removes the wires of every signal net whose guides come within 2, then
4, then 8 gcells of an overflowed gcell, and routes them again. Clock nets keep their wires.
Once a route is clean, the stage clears the congestion marks on the other guides, because the
detailed router refuses marked guides (DRT-0352). Where the global routes miss pins
(EST-0026), the changed nets are estimated on their placement, because repair stops on
incomplete routes (RSZ-0074, EST-0104). ``make flow-tests`` runs the congestion report reader
on written reports, which include an entry without its box. The ECO rounds use the same steps.

The clock-net stage (``flow/clock_nets.tcl``, ``make clocknets``) runs between the post-route
and final stages, and the final stage reads its database. It extracts the post-route database,
puts a ``sg13g2_buf_8`` beside the driver of each clock net that is over a slew or load limit,
routes the changed nets and extracts again. The stage is needed because the post-route passes
repair signal nets only, and in run R39 the extraction put 1.49 ns of slew on the input of the
root buffer behind the read-data clock gate of RE bank 3, which lay 238 um away. The stage
repairs no timing, and the final stage and sign-off check the result. When no clock net is over
a limit, it passes the post-route database on unchanged.

SRAM read paths
~~~~~~~~~~~~~~~

The read data of every SRAM is registered in its wrapper, in flip-flops at the pin edge of the
macro, before any multiplexer or arithmetic. After each global placement the placement script
moves every read-data register to its output pin, just outside the halo, because the placer
leaves it partway to its loads (up to 0.5 pF behind a pin whose limit is 64 fF in run R08).
Moving the input registers and tie cells as well (run R10) crowded the channels and nearly
doubled the wire of the global route. The path is therefore the clock-to-output of the macro, a
short wire and the setup of the capture flop. The table uses the kit's slow tables at a clock
slew of 0.1 ns and a 10 fF load.

.. list-table:: Read path at the slow corner, 8.138 ns (estimate)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item (ns)
     - 512x64
     - 2P 512x32
     - 64x64
   * - Period less setup uncertainty
     - 7.886
     - 7.886
     - 7.886
   * - Clock to output, with 5% late derate
     - 6.802
     - 6.948
     - 5.478
   * - Capture flop setup
     - 0.35
     - 0.35
     - 0.35
   * - Left for wire and clock variation
     - 0.73
     - 0.59
     - 2.06
   * - Left with a 0.7 ns clock advance
     - 1.43
     - 1.29
     - 2.76

At 8.4005 ns each margin is 0.26 ns larger. After placement in run R03, with ideal clocks,
the worst two-port read path kept 0.20 ns at 8.138 ns and the worst RE buffer read path
0.24 ns, against the 0.59 and 0.73 ns that the table leaves for wire and clock variation.
Wire, load and setup therefore take about 0.4 to 0.5 ns more than this budget assumes, and the
clock advance is needed to close these paths at the ECO clock. The two-port macro is the
tightest, and its read data feeds the adder slice of the combiner one cycle later, from the
registered read data to the write port. That second path starts late, behind the clock gate of
the wrapper. It keeps several nanoseconds of slack, because it ends on the data input of a
macro whose hold and setup tables allow data up to 0.77 ns after the clock edge.

Other budgets
~~~~~~~~~~~~~

The following rules hold in the RTL from the start:

- SRAM inputs are registered in the wrapper, except the soft-bit write port, which the adder
  slice of the combiner drives directly from its place at the pins of the bank.
- A path between a channel and the central band has a register at each end.
- One multiplier, or one adder of more than 20 bits with its multiplexer, per pipeline stage.
- The decoder's compare tree has a register after every second level.

At 8.138 ns the port budgets leave the block 60% of the period on the RE stream (4.88 ns), 55%
on the descriptors and 50% on the results, counted from the mean clock arrival. Every output is
driven straight from a flip-flop, and every port gets a buffer at its pin.

Timing exceptions
~~~~~~~~~~~~~~~~~

Every exception is in ``constraints/func.sdc`` or ``constraints/shift.sdc`` with its reason.

.. list-table::
   :header-rows: 1
   :widths: 32 30 38

   * - Paths
     - Exception
     - Reason
   * - From ``rst_n`` and ``presetn``
     - Maximum delay of one period of the clock, no hold check
     - Asserted asynchronously, released through a two-flop synchronizer
   * - Between ``clk`` and ``pclk``, both ways
     - Maximum delay of one ``clk`` period of the mode, data path only, no hold check
     - Every crossing is a two-flop synchronizer or data held by a handshake
   * - ``scan_mode``, ``scan_en``
     - Case analysis, 0 in ``func`` and 1 in ``shift``
     - Each mode times only its own paths

The sessions of the flow read ``func.sdc`` and then remove the case analysis of ``scan_mode``
and ``scan_en`` (``read_constraints`` in ``flow/common.tcl``), with an input delay at the mean
``clk`` arrival of the registers. Repair then also sees the scan paths and the enable and reset
bypass trees, which is where shift hold is repaired. Note that the flow also times the
``scan_en`` paths at the core clock, which neither mode does. At 8.138 ns the 13 ``SCE`` pins
of ``u_apb_regs`` that ``scan_en`` reaches read -0.150 ns in the flow, and the ECO round
resizes their drivers although sign-off does not need it.

Scan
----

Every flip-flop is a scan flip-flop (``sg13g2_sdfrbp`` or ``sg13g2_sdfrbpq``). The floorplan
script swaps them in ahead of the power grid, and the placement script stitches the chains
after a first spread of the cells. Each flip-flop is assigned to a chain by the clock port that
its clock pin traces back to. The ``clk`` flip-flops are cut into seven bands of equal count
from south to north (chains 0 to 6), and the ``pclk`` flip-flops form chain 7. As a result, no
chain crosses a clock. Each chain runs from west to east, from ``scan_in`` to a buffer that
drives ``scan_out``. Flip-flops behind one clock gate (nets of at most 200 flip-flops) are
sorted by the centre of their group, so that they follow each other on a chain. Gated branches
of the tree can differ by more than the skew within one branch, and a chain that changes branch
at each flip-flop needs a hold delay at each change (run R05). The second stage of each
synchronizer is stitched right behind its first stage, and a first stage therefore cannot end
a chain. Each chain ends on a flip-flop with a reset, so that ``scan_out`` is known once the
reset has acted. The flip-flop with a reset that is nearest to the end of the chain is moved
there (run R11). In shift mode ``scan_mode`` and ``scan_en`` are 1, the reset synchronizers are
bypassed, and every clock gate is open through its test enable. Each chain then shifts on its
clock at 25 MHz.

The BIST ports of the macros are tied off. The memories have no test access at the block's
boundary.

Timing ECO
----------

The ECO revision runs ``clk`` at 122.88 MHz (8.138 ns). It starts from the final database of
the base revision and its extracted parasitics, and keeps the RTL, the outline, the pins, the
macros, the power grid and the clock tree as the base built them. Each round is a script under
``eco/`` (``eco/round1.tcl`` and so on). ``make eco`` applies the rounds in order to a copy of
the routed database of the base, and ``flow/eco.tcl`` reads the start, applies the rounds and
extracts the result.

A round opens on the extracted wires and makes its repairs. It then legalizes the new and
resized cells with the clock tree locked, routes the changed nets incrementally, repairs
antennas and saves ``roundN.odb``. A round is skipped when timing and the electrical limits are
already met or the budget is spent. Round 1 repairs the slew and load that the extraction
shows, sizes cells up on the failing paths to the 0.05 ns setup margin and repairs hold at both
corners. Round 2 puts a ``sg13g2_buf_4`` beside each driver that still breaks the slew limit,
which covers a driver with no larger size where the electrical repair of round 1 stopped on a
missing global route (RSZ-0074). No round buffers for setup, because buffering lost 0.1 ns of
setup in run R19.

On R39 the ECO stage started at 8.138 ns from a setup WNS of -0.162 ns (TNS -2.80 ns) at the
slow corner and a hold WNS of 0.042 ns at the fast corner. Because the stage counts the port
budgets from the sign-off reference register, the scan-enable ``SCE`` pins of ``u_apb_regs``,
which the flow times at the core clock and sign-off does not, are among the endpoints that it
repairs. Round 1 found 2 slew misses and 1 load miss on the extraction, and its electrical
repair added or resized no cell. It sized up ten drivers on the 20 endpoints inside the setup
margin, of which the worst left after the round is ``RESET_B`` of ``u_apb_regs.status[82]``. It
added no hold cell. In all it resized ten instances, and legalization also moved five of them.
That touched 10 of 71,275 instances (0.014%). Once extracted, setup at 8.138 ns was +0.028 ns in
the flow, on a path from ``u_hop_tracker`` to ``u_descrambler``, and hold was +0.042 ns.
Round 2 found all limits met and did not run. On R34 the same round touched 8 of 70,650
instances (0.011%) and reached +0.066 ns.

An instance is any placed cell of the start database other than fill: standard cells, clock
tree cells, hold cells, antenna diodes and the 13 SRAMs. An instance is touched when it is
added, removed, resized (its master changes) or moved (its origin or orientation changes), and
a cell that is both resized and moved counts once. At most 3% of the instances of the start
database may be touched over all rounds, and no SRAM may change at all.

Checks of the ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO revision has a separate sign-off configuration (``signoff/gyrfalcon_pucch_eco.toml``)
with the limits of the base, a clock of 8.138 ns and a frozen table. Its ``equiv`` check compares
the ECO netlist with the synthesized netlist (``synth.v``) in functional mode (``scan_en`` =
``scan_mode`` = 0). The eight ``scan_out`` ports are therefore not compared. Its ``frozen``
check compares the ECO database with the final database of the base (``final.odb``). No key of
the frozen table covers the grid below TopMetal1 without also freezing the ECO routing there.
``make grid-compare`` therefore checks that every ``VDD`` and ``VSS`` shape from Metal1 to
TopMetal1 is the same in both databases. ``make eco-touched`` counts the touched instances, and
also the sum of the four counts, which is how the sign-off goal counts. It fails when either
exceeds 3% or an SRAM changed.

.. list-table:: Checks of the ECO revision on R39
   :header-rows: 1
   :widths: 22 40 38

   * - Check
     - Compared
     - Result
   * - ``equiv``
     - Ports, the 70 outputs, and the next state, clock and reset of each of the 11,401
       registers and the 3,798 macro inputs
     - 6 of 6 items pass
   * - ``frozen``
     - ``ports``, ``logic``, ``clock_tree``, ``pins``, ``pin_order``, ``outline``, and the
       layers TopVia1, TopMetal1, TopVia2 and TopMetal2
     - 10 of 10 items pass, each with 0 changes
   * - ``make grid-compare``
     - Every ``VDD`` and ``VSS`` shape from Metal1 to TopMetal1
     - 0 supply shapes added or removed
   * - ``make eco-touched``
     - Touched instances of the start database
     - 10 of 71,275 (0.014%), no SRAM changed
   * - ``goals``
     - Touched share by the sum of the four counts
     - 0.021%, limit 3%

The share that sign-off reports is larger, because it counts each of the five moved cells
twice, once as resized and once as moved. R39's sign-off excerpt in runs/ gives the verdict
lines of both sign-off runs, the output of ``make eco-touched`` and ``make grid-compare``, and
the project's checks of R39. The ECO checks excerpt of R34 there lists the items of
``equiv``, ``frozen`` and ``goals`` in full.

What sign-off leaves out
------------------------

Sign-off prints a note wherever a check leaves something out or estimates it. The runs of R39
on both revisions give the notes below. The last column names the
project's check or test on the same point, where there is one.

.. list-table:: Notes of R39's sign-off runs
   :header-rows: 1
   :widths: 16 52 32

   * - Check
     - Note
     - Own check or test
   * - ``equiv``, ``rtl``
     - Compared with ``scan_en`` = ``scan_mode`` = 0 only, and the eight ``scan_out`` ports
       are not compared. In ``rtl``, 18 of 38,006 compare points (``dft_out_value`` bits)
       rest on 20,000 random cycles instead of a proof.
     - ``make scan-check`` shifts every chain on both final netlists
   * - ``crossings``
     - The ``shift`` mode is not searched, and ``rst_n`` is listed with its reason but not
       verified. Gray coding, pulse widths and data stability are left to the testbench.
     - The reset release is exercised by the reset runs of the testbench (``reset_core``,
       ``reset_apb``, ``reset_both``), with no structural check
   * - ``routing``
     - The router's checker skips some LEF58_ENCLOSURE rules of the technology LEF.
     - ``drc`` with the kit's deck, 0 errors
   * - ``drc``, ``lvs``
     - The three SRAM masters are black boxes, and density is not checked.
     - Left to the chip (metal fill and density)
   * - ``power``
     - Because the activity comes from a run without cell delays, glitch power is left out.
     - Not covered
   * - ``ir``
     - Static, with ideal supplies at the 290 feed points of ``power.sources``.
     - The feed points follow the chip's TopMetal2 crossings (``make power-sources``)
   * - ``corners``
     - The kit's extraction rules are nominal only. The slow and fast corners scale the
       capacitance by 1.12 and 0.88.
     - Not covered. The slow and fast views are estimates.
   * - ``coverage``
     - 53 points in constant functions, or in code that constants switch off, are not
       counted.
     - Not covered
   * - ``mutants``
     - Four mutants survive every run.
     - ``make mutant-proofs`` proves each equal in functional mode
   * - ``faults``
     - The project is over 3 GB, so the copies in which the bad inputs are built lack 57
       built files of over 1 MB (56 for the ECO revision).
     - Not covered. Every bad input failed its check (5 of 5 base, 7 of 7 ECO).

Antennas beyond sign-off
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's antenna check runs the router's checker on the database, which takes each SRAM
pin's gate area from the SRAM's LEF. The LEF gives no area for the macro's own wire behind a
pin. ``make antenna-probe`` runs the kit's antenna deck on the GDS with a diode counted only
where it joins the gate at the layer being checked, because the kit's deck counts a driver
that only a higher metal joins. The probe lists every gate shape at or over the ratio of 200
and fails where one is over 220. It is not part of ``make signoff``.

On R35's GDS the kit's own deck reports nothing, and the probe finds 48 gate shapes (24
gates) at or over 200. Four of them are in standard cells, at 201.1 at most. The other 44 lie
inside SRAMs, behind input pins of RE banks 0 and 3, estimate banks 0 and 3 and soft-bit bank
0, and the macro's own wire makes the difference from the router's check.

.. list-table:: Probe on R35's GDS, gates inside SRAMs
   :header-rows: 1

   * - Pins
     - Probe (worst)
     - Router's check on the same net
   * - Data inputs (``A_DIN``)
     - 204.0
     - 193.8, so the macro adds about 10
   * - Address inputs (``A_ADDR``, ``B_ADDR``)
     - 238.7 at ``A_ADDR[6]`` of estimate bank 3, 229.3 at the same pin of estimate bank 0
     - 182.9 at estimate bank 3, so the macro adds about 55
   * - Clock inputs of estimate banks 0 and 3 (``A_CLK``)
     - 220.0
     - 23.0 on Metal2, so the macro adds about 196
   * - Tied BIST address inputs (``A_BIST_ADDR[5]``)
     - 213.2
     - 22.0 on Metal2, and counted as protected by the tie cell's output diffusion

On R36's GDS, with the post-route stage's SRAM pin diodes, the probe finds four gate shapes
(two gates) at or over 200, both in standard cells (200.4 at most), and none inside the SRAMs.
On R39's GDS it finds two gate shapes at or over 200, both in standard cells at 200.2, near
(492, 1358) um, and none inside the SRAMs.
