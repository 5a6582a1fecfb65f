Hop tracker
~~~~~~~~~~~

``hop_tracker`` takes the descriptors, keeps the user table and builds the job lists. The user
table is one ``sram_64x64`` instance named ``u_user_table``, one word a user. The two job lists
are in flip-flops, each entry behind its own clock gate.

.. list-table:: User table word
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - Valid: a setup has been taken and the final repetition has not
   * - 5:1
     - Repetition count minus 1
   * - 9:6
     - Hop interval minus 1
   * - 14:10
     - Payload size
   * - 30:15
     - RNTI
   * - 35:31
     - Expected repetition index
   * - 40:36
     - Subframes used in the current hop window, 0 to 16 (stops at 16)
   * - 63:41
     - 0

Descriptor timing
^^^^^^^^^^^^^^^^^

A descriptor is registered at the port. ``job_ready`` then stays low until the descriptor is
finished, so the unit holds at most one. Take cycle 0 as the cycle of the handshake.

.. list-table::
   :header-rows: 1

   * - Descriptor
     - Work
     - ``job_ready`` high again
   * - User setup
     - Table written in cycle 1
     - cycle 2
   * - Rotation
     - Stored in cycle 1
     - cycle 2
   * - Job with an open list
     - Table read in cycle 1, checked in cycle 4, list entry and table written at the end of
       cycle 4
     - cycle 5
   * - Job with no open list
     - Dropped in cycle 1
     - cycle 2
   * - Subframe
     - Short list closed in cycle 1, new list opened in cycle 2 or as soon as a list is free
     - cycle 3 when the next list in turn is free or the descriptor is out of range, otherwise
       2 cycles after that list is released

``err_desc`` and ``err_hop`` are one-cycle pulses in the cycle after the work that finds the
error, one pulse per error. A subframe descriptor that closes a short list and is itself out of
range gives two ``err_desc`` pulses, in cycles 2 and 3.

``job_ready`` is driven from a flip-flop. Besides the cases above it is low while ``rst_n`` is
asserted, during the table sweep, while ``enable`` is low (with one cycle of delay), and while
both job lists are complete and not yet released.

Table sweep
^^^^^^^^^^^

After ``rst_n`` the unit writes 0 to the 64 table words, one a cycle, in the first 64 cycles.
``job_ready`` can rise in cycle 64 at the earliest, counting the first cycle with ``rst_n``
released as cycle 0, that is, the cycle that begins at the second ``clk`` edge after ``rst_n``
is released at the port, so ``job_ready`` rises at the 66th edge at the earliest. Every user is idle after the sweep.

Job lists
^^^^^^^^^

A valid subframe descriptor opens the next list in turn and copies its subframe number,
data-symbol shifts and rotations. The list is open until its job count of jobs has arrived,
counting dropped jobs, and is complete from then on. A count of 0 completes the list when it
opens. While no list is open, every job is dropped. That is the state after ``rst_n``, after a
list completes and after a subframe descriptor that is out of range.

A taken job is written into entry ``list_count`` of the open list, with the user's repetition
count, payload size and RNTI copied from the table. The shift fields are reduced modulo 12 on
the way in, so every ``data_shift`` and ``dmrs_shift`` field that leaves the unit is 0 to 11.
``group[0]`` holds the base sequence group of slot 0 and ``group[1]`` that of slot 1.

.. list-table:: Job entry fields set by the tracker
   :header-rows: 1

   * - Field
     - Value
   * - ``rep_first``
     - 1 if the repetition index is 0
   * - ``rep_final``
     - 1 if the repetition index is the repetition count minus 1
   * - ``window_first``
     - Descriptor bit 17, or ``rep_first``
   * - ``window_count``
     - 0 if ``window_first``, else the subframes used earlier in the window, at most 15

The oldest complete list is presented to ``subframe_ctrl``. ``list_valid``, ``list_subframe``
and ``list_count`` come from flip-flops through a 2:1 list multiplexer. ``list_job`` is read in
two registered steps: ``list_index`` is decoded into a one-hot select register, and the selected
entry is registered before it leaves the unit. ``list_job`` in cycle ``t`` is therefore entry
``list_index(t - 2)`` of the list presented in cycle ``t``. A ``list_release`` pulse frees the
presented list at the end of its cycle, the next list is presented from the following cycle,
and its entries appear on ``list_job`` one cycle after that. ``list_release`` must only be
given while ``list_valid`` is high.

Descriptor checks
^^^^^^^^^^^^^^^^^

Until the first valid subframe descriptor after ``rst_n``, user setups and jobs are dropped
and each counts one error. Rotation descriptors are always stored, so that the first subframe
gets its rotations.

A job with an open list is checked in this order. The first case that applies decides, and
the job counts toward the list's job count in every case.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - PRB 6 or 7, cover 5 to 7, or a group of 30 or 31
     - Dropped, ``err_desc``. The user's word is not written.
   * - User idle
     - Dropped, ``err_desc``.
   * - Index lower than expected
     - Dropped, ``err_desc``. The user's word is not written.
   * - Index higher than expected
     - Dropped, ``err_desc``. The user becomes idle.
   * - Index as expected
     - Taken. ``err_hop`` if the window overruns (below).

The hop check uses ``U``, the subframes used earlier in the window, and the hop interval
``H``. A job overruns its window when descriptor bit 17 is clear and ``U >= H``, because a
hop window never holds more than ``H`` subframes. A bit 17 that is set early is not an error,
because the first window of a transmission that starts in the middle of a hop window is short.
Repetition 0 always starts a window. A taken job writes the user's word
back with the next expected index, ``U`` = 1 if ``window_first`` and ``U + 1`` (stopping at 16)
otherwise, and the valid bit cleared after the final repetition.

A user setup with a payload size of 1 to 22 overwrites the user's word with the expected index
and ``U`` at 0 and the valid bit set, whatever the user's state. Other sizes are dropped with
``err_desc``.

A subframe descriptor first closes the open list, if there is one, with ``err_desc``. It is
then out of range if its subframe number is 10 to 15 or its job count is 31, and is dropped
with ``err_desc``. Otherwise it waits for a free list and opens it. It takes the rotations of
the stored rotation descriptor if that one has the same subframe number, and 0 otherwise. Every
subframe descriptor, dropped or not, clears the stored rotation descriptor.
