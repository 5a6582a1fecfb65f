Interface
=========

gyrfalcon-pucch has two clock domains. Everything but the APB registers runs on ``clk``
(119.04 MHz in the base revision, 122.88 MHz after the timing ECO). The APB slave runs on
``pclk`` (50 MHz), which is asynchronous to ``clk``.

Ports
-----

Every output is driven straight from a flip-flop and, except ``scan_out``, is 0 while its
domain is in reset. The scan ports are tied off in the RTL and rewired by scan insertion.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Edge
     - Description
   * - ``clk``
     - in
     - west
     - Core clock.
   * - ``rst_n``
     - in
     - west
     - Core reset, active low. Asserted asynchronously, released through a two-flop
       synchronizer.
   * - ``re_tdata[63:0]``
     - in
     - west
     - One resource element for both antennas (see `RE stream`_).
   * - ``re_tuser[3:0]``
     - in
     - west
     - Subframe number, 0 to 9, on every beat.
   * - ``re_tvalid``, ``re_tlast``
     - in
     - west
     - AXI4-Stream valid, and last beat of a subframe (beat 1,007).
   * - ``re_tready``
     - out
     - west
     - AXI4-Stream ready.
   * - ``job_data[63:0]``
     - in
     - west
     - Descriptor (see `Descriptors`_).
   * - ``job_valid``
     - in
     - west
     - Descriptor valid.
   * - ``job_ready``
     - out
     - west
     - Descriptor ready.
   * - ``res_tdata[31:0]``
     - out
     - east
     - Result beat (see `Results`_).
   * - ``res_tvalid``, ``res_tlast``
     - out
     - east
     - AXI4-Stream valid, and last beat of a result (the payload beat).
   * - ``res_tready``
     - in
     - east
     - AXI4-Stream ready.
   * - ``pclk``
     - in
     - east
     - APB clock.
   * - ``presetn``
     - in
     - east
     - APB reset, active low. Asserted asynchronously, released through a two-flop
       synchronizer.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - east
     - APB control.
   * - ``apb_paddr[11:0]``
     - in
     - east
     - Byte address. Bits 1:0 are ignored.
   * - ``apb_pwdata[31:0]``
     - in
     - east
     - Write data.
   * - ``apb_prdata[31:0]``
     - out
     - east
     - Read data.
   * - ``apb_pready``
     - out
     - east
     - Low while the ``pclk`` domain is in reset and in the first cycle after it. A transfer
       offered then waits and completes with correct data. Every other transfer has zero wait
       states.
   * - ``apb_pslverr``
     - out
     - east
     - Error response (see `Registers`_).
   * - ``scan_mode``
     - in
     - west
     - 1 in every test mode. Bypasses the reset synchronizers.
   * - ``scan_en``
     - in
     - west
     - Shift enable, and test enable of every clock gate.
   * - ``scan_in[7:0]``
     - in
     - west
     - Scan chain inputs. Chains 0 to 6 are on ``clk``, chain 7 on ``pclk``.
   * - ``scan_out[7:0]``
     - out
     - east
     - Scan chain outputs.

Clocks and resets
-----------------

Each reset is asserted asynchronously and released through a two-flop synchronizer of its
own domain. Hold ``rst_n`` low for at least 4 cycles of each clock, which is 4 ``pclk`` cycles
because ``pclk`` is slower than ``clk``, and ``presetn`` low for at least 4 ``pclk``
cycles, with the clocks running. ``rst_n`` must cover 4 ``pclk`` cycles because the status
receiver in the ``pclk`` domain keeps its acknowledge of the request that ``rst_n`` cleared for
up to 3 ``pclk`` cycles. A status sender released earlier can take that acknowledge for the
answer to its new request, and the two sides of the status copy then run out of step until
the next ``rst_n``. Both clocks must run whenever either domain is out
of reset, because the configuration copy needs both. ``pclk`` must run at most half the
frequency of ``clk``, because after ``rst_n`` the configuration handshake relies on one ``pclk``
cycle plus one idle cycle lasting longer than three ``clk`` cycles, two in which the receiver
can still load and one for its synchronizer to resolve.

A reset of ``clk`` alone (``rst_n``) does the following:

- Every ``clk`` register returns to its reset value. SRAM contents are kept but are no longer
  referenced: both RE buffer halves are free, both job lists are empty, the decode queue and the
  result FIFO are empty.
- ``re_tready`` and ``job_ready`` stay low until the first configuration copy after the
  release has arrived. ``job_ready`` also stays low during the 64-cycle sweep that marks every
  user idle. ``re_tready`` rises at most 5 ``pclk`` plus 8 ``clk`` cycles after the release, or
  after the release of ``presetn`` if that comes later. ``job_ready`` rises in the same cycle,
  unless the sweep is still running, which ends at most 67 ``clk`` cycles after the release.
- Ingest drops RE beats up to and including the next ``re_tlast``, because it cannot know where
  it is in a subframe. These beats count nothing in ``ERR_INGEST``. Until the first valid
  subframe descriptor, the tracker drops user setups and jobs, and each counts one in
  ``ERR_DESC``. Rotation descriptors are kept.
- A result whose header has left but whose payload has not is lost. The next header again has
  bit 31 set, so a consumer can find it.
- The ``clk`` counters restart from 0.

A reset of ``pclk`` alone (``presetn``) returns every APB register to its reset value. When
``presetn`` is released the registers are copied to the core, which from then on runs on the
reset values. A copy that was in flight when ``presetn`` was asserted may or may not complete.
The core then holds either the old or the new set and never a mix, because ``presetn`` does not
reset the held copy that crosses.

Configuration copy
~~~~~~~~~~~~~~~~~~

The APB registers are the only master copy of the configuration. The ``clk`` domain uses a
shadow of them, which it loads as a whole by a request and acknowledge handshake (four phases,
each signal through a two-flop synchronizer). A copy is requested:

- after every APB write to a configuration register, whether or not the value changed,
- when ``presetn`` is released,
- when the ``clk`` domain reports that its shadow is not loaded, that is after every ``rst_n``.

A write during a copy in flight completes at once on the APB side and marks another copy as
due, which starts as soon as the handshake is idle. The last value written therefore always
reaches the core. With no copy in flight, the core holds a written value at most 1 ``pclk``
plus 4 ``clk`` cycles after the write, and otherwise at most 9 ``pclk`` plus 12 ``clk`` cycles
after it. ``STATUS.COPY_BUSY`` is 1 while a copy is due or in flight. Once it reads 0, the core
holds the last value written.

The core takes ``CELL_ID`` at the start of each pass-2 job, and ``CTRL`` and
``DTX_THRESHOLD`` in the last cycle of each decode, when the DTX decision is made. A decode
that is already running therefore uses a value that arrives before it ends. Which job or
decode is the first to use a new value is not defined, so change the configuration only while
no subframe is being processed and no result is pending, or accept that one subframe may use
both values.

Status counters cross back the same way, in a loop that runs while the ``clk`` domain is out
of reset. During ``rst_n`` the counter registers keep the last set that arrived, and the first
set after the release arrives at most 4 ``pclk`` plus 5 ``clk`` cycles after it. A read can be
up to 12 ``pclk`` plus 9 ``clk`` cycles old, counted to the end of the read's setup phase, where
``apb_prdata`` is registered. The seven counters cross together in one copy, taken in a
single ``clk`` cycle, so every counter read between two status copies comes from the same set
and a later read never shows an older set than an earlier one. After ``presetn`` the counter
registers read 0 until the first status copy arrives, at most 11 ``pclk`` plus 9 ``clk`` cycles
after ``presetn`` is released at the port. That copy can carry the counts from when ``presetn``
was asserted. From the second copy on, at most 19 ``pclk`` plus 18 ``clk`` cycles after the
release, every read meets the age bound. After ``presetn`` alone, ``CORE_LOADED`` reads 0 up to the second ``pclk`` cycle after
the domain leaves reset, and the counters read 0 up to the third. After ``rst_n``, the first
status copy is requested at the end of the core's second cycle. The testbench checks these
cycles.

RE stream
---------

A beat carries one resource element for both antennas. Every value is signed 16-bit two's
complement.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - Antenna 0, I
   * - 31:16
     - Antenna 0, Q
   * - 47:32
     - Antenna 1, I
   * - 63:48
     - Antenna 1, Q

A subframe is 1,008 beats, symbol by symbol. Beat ``n = 72*l + 12*p + k`` holds symbol ``l``
(0 to 13), PUCCH PRB ``p`` (0 to 5) and subcarrier ``k`` (0 to 11). Symbols 0 to 6 are slot 0 and
7 to 13 are slot 1. In each slot, symbols 1 and 5 carry DMRS and symbols 0, 2, 3, 4 and 6 carry
data. ``re_tuser`` gives the subframe number on every beat. Ingest takes the number from the
first beat and ignores it on the others. ``re_tlast`` must be set on beat 1,007 and on no other.

Ingest writes each subframe into the free half of a two-half buffer, taking halves in turn.
``re_tready`` is low while the next half in turn is still in use, and in the cycle after each
accepted beat with ``re_tlast``. A discarded subframe counts one in ``ERR_INGEST``, however many
faults it has.

.. list-table:: RE stream errors
   :header-rows: 1

   * - Case
     - Outcome
   * - ``re_tlast`` before beat 1,007
     - The partial subframe is discarded and ``ERR_INGEST`` counts one. The next beat starts a
       new subframe.
   * - No ``re_tlast`` on beat 1,007
     - The subframe is discarded, ``ERR_INGEST`` counts one, and beats are dropped up to and
       including the next ``re_tlast``.
   * - Subframe number 10 to 15 on the first beat
     - The subframe is discarded when its last beat arrives, and ``ERR_INGEST`` counts one.

Descriptors
-----------

A descriptor is one 64-bit beat on ``job_data``. Bits 63:62 give its type. Bits not listed are
reserved, are written as 0 and are ignored.

.. list-table:: Subframe descriptor (type 0), once a subframe, before its jobs
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - 0
   * - 61:58
     - Subframe number, 0 to 9
   * - 57:53
     - Job count, 0 to 30
   * - 39:0
     - Ten data-symbol cyclic shifts. Field ``i`` (bits ``4i+3:4i``) is
       ``n_cs_cell(n_s, l) mod 12`` for data symbol ``i``. Symbols 0 to 4 are slot 0 symbols
       0, 2, 3, 4 and 6, and symbols 5 to 9 are the same symbols of slot 1. A value of 12 to 15
       is taken modulo 12.

.. list-table:: Rotation descriptor (type 3), optional, before the subframe descriptor it belongs to
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - 3
   * - 61:58
     - Subframe number, 0 to 9
   * - 19:0
     - Ten data-symbol rotations. Field ``i`` (bits ``2i+1:2i``) is
       ``floor(n_cs_cell(n_s, l) / 64)``, the multiple of 90 degrees by which data symbol ``i``
       is rotated.

A subframe descriptor takes the rotations of the last rotation descriptor if that one carries
the same subframe number and no subframe descriptor has come between them. Otherwise every
rotation is 0.

.. list-table:: User setup descriptor (type 1), before a user's first repetition
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - 1
   * - 61:56
     - User, 0 to 63
   * - 55:51
     - Repetition count minus 1 (1 to 32 repetitions)
   * - 50:47
     - Hop interval minus 1 (1 to 16 subframes)
   * - 46:42
     - Payload size, 1 to 22 bits
   * - 41:26
     - RNTI

.. list-table:: Job descriptor (type 2), once for each user in a subframe
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - 2
   * - 61:56
     - User, 0 to 63
   * - 55:51
     - Repetition index, 0 to 31
   * - 50:48
     - PRB, 0 to 5, used in both slots
   * - 47:45
     - Orthogonal cover index ``n_oc`` of slot 0, 0 to 4. Slot 1 uses ``3*n_oc mod 5``.
   * - 44:29
     - Four DMRS cyclic shifts, each 0 to 11 (12 to 15 taken modulo 12). Field ``d`` (bits
       ``29+4d+3:29+4d``) is DMRS symbol ``d``: slot 0 symbol 1, slot 0 symbol 5, slot 1
       symbol 1, slot 1 symbol 5.
   * - 28:24
     - Base sequence group ``u`` of slot 0, 0 to 29
   * - 23:19
     - Base sequence group ``u`` of slot 1, 0 to 29
   * - 18
     - Hop position, 0 or 1
   * - 17
     - First subframe of a hop window. Repetition 0 always starts a window, whatever this bit
       says.

A subframe's job list is complete when its job count of job descriptors has arrived, so a
subframe descriptor with a count of 0 closes its list at once. Jobs are run in the order in which
they arrived.

.. list-table:: Descriptor outcomes
   :header-rows: 1

   * - Case
     - Outcome
   * - Subframe descriptor with a subframe number of 10 to 15 or a job count of 31
     - It closes an open list as any subframe descriptor does, and is then dropped.
       ``ERR_DESC`` counts one. Jobs that follow are dropped as jobs beyond the count. If it
       closes a list that is short of its count, ``ERR_DESC`` counts two in all.
   * - User setup with a payload size of 0 or 23 to 31
     - Dropped, ``ERR_DESC`` counts one.
   * - User setup for a user in the middle of a transmission
     - Taken. The user starts again: the next job must be repetition 0, which overwrites the
       user's accumulator and estimates, so the earlier repetitions are dropped.
   * - Any descriptor while a job list is being built and the other list is still in use
     - Accepted as usual. Only when a list is complete and the other is still in use does
       ``job_ready`` stay low, until the older list is released.
   * - User setup for a user whose final repetition is in the decode queue
     - Taken. The queued result keeps the user's old payload size, and later jobs use the new
       setup, because a job copies the user's setup into its list entry when it is accepted.
   * - Job for an idle user (no setup since the last final repetition or reset)
     - Dropped, ``ERR_DESC`` counts one.
   * - Job whose repetition index is the one expected
     - Taken. The expected index then advances, and after the final repetition the user is idle.
   * - Job whose repetition index is lower than expected (a duplicate)
     - Dropped, ``ERR_DESC`` counts one. The user keeps its state.
   * - Job whose repetition index is higher than expected (a lost descriptor)
     - Dropped, ``ERR_DESC`` counts one, and the user becomes idle.
   * - Job with PRB 6 or 7, cover 5 to 7, or group 30 or 31
     - Dropped, ``ERR_DESC`` counts one. The user's state is not changed.
   * - Job whose first-of-window bit is clear although the user's current window already
       holds hop-interval subframes
     - Taken as the descriptor says, ``ERR_HOP`` counts one. A window that starts early, as
       the first window of a transmission that began in the middle of a hop window does, is
       normal and counts nothing.
   * - More jobs than the job count, or a job before any subframe descriptor
     - Dropped, ``ERR_DESC`` counts one.
   * - Subframe descriptor while the previous list is still short of its count
     - The previous list closes with the jobs it has, ``ERR_DESC`` counts one.
   * - Rotation descriptor with a subframe number of 10 to 15
     - Stored as any rotation descriptor, and ``ERR_DESC`` counts nothing. It never matches a
       subframe descriptor that opens a list.
   * - A second job for a user in the same subframe, with the next repetition index
     - Both are taken, although the host must not send them. Pass 1 folds the subframe's DMRS
       into the user's estimate once for each job, the window count advances twice (which can
       count in ``ERR_HOP``), and pass 2 adds the subframe's soft bits to the accumulator
       twice. If the first job is the user's final repetition, the second is dropped as a job
       for an idle user.

A job that fits several rows gets the outcome of the first case that applies, in this order:
no open list (beyond the count or before any subframe descriptor), a field out of range, an
idle user, and a repetition index other than the expected one. A job with PRB 6 and too high an
index therefore leaves its user's state unchanged. Each dropped job counts one in
``ERR_DESC``, however many faults it has.

A dropped job still counts toward its subframe's job count, so its list still closes. The
tracker takes a descriptor every 2 cycles at most. After a user setup, a rotation descriptor or
a job with no open list, ``job_ready`` is high again 2 cycles after the handshake. After a job
of an open list it is high again after 5 cycles. After a subframe descriptor it is high again 3
cycles after the handshake when the next list in turn is free or the descriptor is out of range,
and otherwise 2 cycles after that list is released.

Pairing halves and lists
~~~~~~~~~~~~~~~~~~~~~~~~

Filled buffer halves and complete job lists are each taken in order of arrival. When the oldest
half and the oldest list carry the same subframe number, the subframe is processed and both are
then released. When they differ, the older of the two is released unprocessed and ``ERR_PAIR``
counts one. The older is the half if ``(list - half) mod 10`` is 1 to 5, and the list otherwise. A
matching list in which no job was taken (a job count of 0, or every job dropped) releases its
half without either pass and counts in ``CNT_SUBFRAMES``.

The jobs of a list released unprocessed are lost, and so is the rest of each of their users'
transmissions. A later job of such a user with a repetition index above 0 still runs through
both passes, but its soft bits are added to no sums, a final repetition takes no decode queue
slot, and no result is sent. The user's next job with repetition index 0 starts a new
transmission as usual. The same holds for every user after ``rst_n``, so a result never carries
sums from before the reset. The loss shows only as the one count of the list in ``ERR_PAIR``.

Processing
~~~~~~~~~~

Pass 1 (channel estimation) runs over every job of the list, then pass 2 (equalization,
descrambling and combining) runs over every job of the list, so pass 2 sees the updated
estimates. The final repetition of a user writes its sums into a slot of a 16-slot decode queue.
Pass 2 waits before a final repetition while the queue is full. The decoder takes slots in the
order in which they were written.

Results
-------

A result is two beats, a header and a payload. ``res_tlast`` is set on the payload beat.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - 1
   * - 30:25
     - User
   * - 24:21
     - Subframe number of the final repetition
   * - 20:16
     - Payload size
   * - 15
     - DTX: 1 if no transmission was detected
   * - 14:0
     - 0

.. list-table:: Payload beat
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - 0
   * - 30:22
     - Metric (see the specification of the decoder)
   * - 21:0
     - Decoded bits. Information bit ``a_i`` is bit ``i``. Bits at and above the payload size
       are 0, and all are 0 when DTX is set.

Results leave in the order in which the final repetitions were combined. A result FIFO of four
results sits before the port. While it is full the decoder waits.

Registers
---------

The APB slave has zero wait states. ``apb_pslverr`` is set for a write to a read-only or
unmapped address, which then has no effect, and for a read of an unmapped address, which returns
0. Bits that the table does not list are reserved and read as 0. A write to a read-write
register ignores its reserved bits and gives no ``apb_pslverr``. During a write,
``apb_prdata`` carries the value that the addressed register held before the write (0 for an
unmapped address). Counters are 16 bits, stop at 65,535, and are cleared by ``rst_n`` only.
Their values cross from ``clk`` as described under Configuration copy above.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 12 54

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x4750_0100
     - Block identifier and version.
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0001
     - Bit 0 ``DTX_EN``: 1 enables the DTX decision.
   * - 0x008
     - ``CELL_ID``
     - RW
     - 0
     - Bits 8:0: physical cell ID, 0 to 503, for the scrambling sequence. Values 504 to 511
       are accepted without ``apb_pslverr``, read back as written and used by the descrambler
       as they are.
   * - 0x00C
     - ``DTX_THRESHOLD``
     - RW
     - 0
     - Bits 15:0: DTX threshold (see the specification of the decoder).
   * - 0x010
     - ``STATUS``
     - RO
     - 0x0000_0001
     - Bit 0 ``COPY_BUSY``: a configuration copy is due or in flight. It is 1 during
       ``presetn``, because a copy is then due, and stays 1 until the first copy after the
       reset has completed. Bit 1 ``CORE_LOADED``: the core's shadow holds a copy.
   * - 0x020
     - ``CNT_SUBFRAMES``
     - RO
     - 0
     - Subframes processed (both passes run, or released with a list in which no job was
       taken).
   * - 0x024
     - ``CNT_RESULTS``
     - RO
     - 0
     - Results sent.
   * - 0x028
     - ``CNT_DTX``
     - RO
     - 0
     - Results sent with DTX set.
   * - 0x02C
     - ``ERR_DESC``
     - RO
     - 0
     - Descriptor errors.
   * - 0x030
     - ``ERR_INGEST``
     - RO
     - 0
     - RE stream errors.
   * - 0x034
     - ``ERR_PAIR``
     - RO
     - 0
     - Halves or lists released unprocessed because their subframe numbers differed.
   * - 0x038
     - ``ERR_HOP``
     - RO
     - 0
     - Jobs whose first-of-window bit disagreed with the user's window count.
