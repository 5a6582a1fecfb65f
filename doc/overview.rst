Overview
========

gyrfalcon-pucch is the PUCCH format 3 receiver of an LTE-M small-cell uplink coprocessor. It
serves one cell. Every subframe it takes the six PUCCH PRBs from the FFT, estimates each
scheduled user's channel, equalizes and despreads the user's data, and adds the soft bits to
that user's running sum. When the last of a transmission's 1 to 32 repetitions is in, the sums
are decoded as a dual Reed-Muller code of up to 22 bits, and the result leaves on an
AXI4-Stream. Software schedules the work with one descriptor for each subframe and each user,
and sets the cell over APB.

The block is one flat hierarchy in IHP SG13G2 with 13 SRAM macros. Its planned size is about
50,000 synthesized cells with three decoder mask engines (``MASK_ENGINES`` = 3), well above the
requirements' estimate of about 31,000 cells. Sign-off counts 50,077 synthesized cells in run
R34, or 46,993 with buffers and tie cells aside, and run R04 had 46,237 on the latter count.
The ``cells`` limit of 62,000 in the locked limits is twice that estimate. Sign-off's size
check reads it as a planned count and allows 1.5 times it (93,000), so it bounds the block
from above and is not the specification's planned size.
The design, its flow level and its sign-off configuration are all named ``gyrfalcon_pucch``.
The base revision is closed at 119.04 MHz. The next stepping runs the same netlist at 122.88
MHz, reached by timing ECO rounds on the routed base database.

Data flow
---------

A subframe passes through the block in the following order:

#. ``re_ingest`` writes the 1,008 resource elements of the subframe into the free half of a
   two-half RE buffer. Each half holds slot 0 and slot 1 in separate banks, so the pass engines
   read two REs a cycle.
#. ``hop_tracker`` checks the subframe's job descriptors against its user table and builds the
   subframe's job list, with each user's setup copied into the list entry.
#. ``subframe_ctrl`` pairs the oldest full half with the oldest complete job list of the same
   subframe number and runs two passes over the list.
#. Pass 1 (``chan_est``) estimates the channel of every job from its four DMRS symbols. Users
   that share a PRB are separated by their cyclic shifts, and the estimate is folded into a
   running average for the user's hop position.
#. Pass 2 (``equalizer``) combines the two antennas by maximum ratio, removes the
   cell-specific shift and rotation of each data symbol, despreads with the orthogonal cover
   and runs the 12-point IDFT, giving 48 soft bits a job. ``descrambler`` removes the
   scrambling sequence and ``soft_combiner`` adds the soft bits to the user's accumulator.
#. A user's final repetition is written into a slot of the decode queue instead. ``rm_decoder``
   takes slots in order, in the background, while later subframes go on.
#. ``result_out`` sends each result as a header beat and a payload beat.

Pass 1 finishes before pass 2 starts, so pass 2 always uses the estimate that includes the
current subframe. The two passes share the RE read port and the 12-point transform
(``dft12``) because they never run at once.

.. list-table:: Units and memories
   :header-rows: 1
   :widths: 18 30 52

   * - Unit
     - Memory
     - Contents
   * - ``re_ingest``
     - 4 x RM_IHPSG13_1P_512x64
     - Two subframe halves, one bank a slot, 504 words a bank
   * - ``hop_tracker``
     - 1 x RM_IHPSG13_1P_64x64
     - One word a user: setup, expected repetition, hop window count
   * - ``chan_est``
     - 4 x RM_IHPSG13_1P_512x64
     - Estimates for 64 users, 2 hop positions, 12 subcarriers and 2 antennas
   * - ``soft_combiner``
     - 4 x RM_IHPSG13_2P_512x32
     - Accumulators, 64 users x 24 words, and the 16-slot decode queue
   * - ``equalizer``, ``dft12``, ``descrambler``, ``rm_decoder``, ``result_out``,
       ``subframe_ctrl``, ``apb_regs``
     -
     - Logic only

The macros are the kit's ``_c2_bm_bist`` variants with their BIST ports tied off. Every macro
sits behind a wrapper that registers its read data at the macro's pins, and its inputs too,
except the soft-bit write port, which the combiner's adder slice drives from beside the bank.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Clock
     - Frequency
     - Domain
   * - ``clk``
     - 119.04 MHz (8.4005 ns) in the base revision, 122.88 MHz (8.138 ns) after the ECO
     - Everything except the APB slave and its registers
   * - ``pclk``
     - 50 MHz, asynchronous to ``clk``
     - APB slave and configuration registers

Each domain has its own active-low reset, ``rst_n`` and ``presetn``, asserted asynchronously
and released through a two-flop synchronizer in the domain. The APB registers are the only
master copy of the configuration. The ``clk`` domain works from a shadow that is loaded as a
whole over a request and acknowledge handshake, and the status counters cross back the same way.
The interface section specifies these crossings and what each reset does on its own.

The block has two timing modes, ``func`` and ``shift``. In ``func`` you hold ``scan_mode`` and
``scan_en`` at 0. In ``shift`` both are 1, ``clk`` and ``pclk`` each run at 25 MHz, the reset
synchronizers are bypassed and every clock gate is open. No other test mode is timed.

Throughput and latency
----------------------

The two passes run one job at a time, and the decoder works through the decode queue in the
background. The following budget for a subframe of 30 jobs is an estimate summed from the unit
sections.

.. list-table:: Cycles a subframe with 30 jobs
   :header-rows: 1
   :widths: 30 24 46

   * - Stage
     - Cycles
     - Basis
   * - RE ingest
     - 1,008
     - One beat a cycle, overlapped with the passes of the previous subframe
   * - Pass 1
     - about 6,400
     - 211 cycles a job: 96 reads, eight inverse and two forward transforms, and the
       estimate update
   * - Pass 2
     - about 12,600
     - 421 cycles a job: 120 REs at three cycles each, the transform of each slot, and the
       descrambler and combiner
   * - Decoding
     - about 1,700 to 21,900
     - About 56 cycles a decode for payloads up to 7 bits and 729 for 22 bits, with the
       three mask engines of the design (``MASK_ENGINES``)

The passes of one subframe take about 19,000 cycles in series. Decoding overlaps them, and
with long payloads it can limit the rate, because pass 2 waits while the 16-slot decode queue
is full. The limit is 119,040 cycles a subframe, one subframe of real time at the base clock, and
it is kept unchanged at 122.88 MHz.

The ``workload`` run of the testbench prints ``FIGURE subframe_cycles N``, the mean time
between the ends of eight loaded subframes of 30 final repetitions each, with payload sizes
drawn from 1 to 22 and ``res_tready`` held high. The loaded subframes come in two groups of
four with an empty subframe between them, and the gap across the empty one is counted too,
which can only raise the figure. On the RTL it gives 19,143 cycles, 16% of the limit.

Latency is counted from the accepted ``re_tlast`` of a user's final repetition to the accepted
``res_tlast`` of its result. With one job a subframe and no back-pressure, the unit sections add
up to about 700 cycles for payloads up to 7 bits and about 1,400 cycles for 22 bits, against a
limit of 4,500. The passes take about 630 cycles of it and the decode most of the rest. The
``latency`` run prints ``FIGURE result_latency_cycles N``, the worst case that it saw over seven
payload sizes from 1 to 22 bits, and no other run prints that figure. On the RTL it gives
1,369 cycles, 30% of the limit.
