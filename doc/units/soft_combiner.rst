soft_combiner
~~~~~~~~~~~~~

The soft combiner adds the descrambled soft bits of each pass-2 job to its user's accumulator,
and on the user's final repetition writes the sums into a slot of the decode queue instead.
The accumulators and the queue share four two-port 512 x 32 SRAMs (``u_soft_bank0`` to
``u_soft_bank3``). Port A of each bank reads and port B writes.

Memory layout
^^^^^^^^^^^^^

Soft word ``w`` (0 to 23) is symbol ``w`` of a job: soft bit ``2w`` in bits 15:0 and soft bit
``2w+1`` in bits 31:16.

.. list-table::
   :header-rows: 1

   * - Region
     - Bank
     - Address
   * - Accumulator of user ``u`` (0 to 63)
     - ``w mod 4``
     - ``6u + floor(w/4)``, 0 to 383
   * - Decode queue slot ``q`` (0 to 15)
     - ``w mod 4``
     - ``384 + 6q + floor(w/4)``, 384 to 479
   * - Unused
     -
     - 480 to 511

Combining
^^^^^^^^^

The job's ``rep_first`` and ``rep_final`` flags decide what each word does.

.. list-table::
   :header-rows: 1

   * - ``rep_first``
     - ``rep_final``
     - Read
     - Value written
     - Written to
   * - 1
     - 0
     - none
     - new word
     - accumulator
   * - 0
     - 0
     - accumulator
     - accumulator + new word
     - accumulator
   * - 0
     - 1
     - accumulator
     - accumulator + new word
     - queue slot
   * - 1
     - 1
     - none
     - new word
     - queue slot

Each half of a word is added as a signed 16-bit value, and the sum is clipped to -32768 and
+32767. A final repetition leaves the accumulator as it was. It is never read again, because
``subframe_ctrl`` passes a later repetition of the user as ``rep_first`` until a repetition 0
has been through pass 2, and a repetition 0 overwrites it.

Pipeline
^^^^^^^^

Every word takes the same path whatever its kind, so writes leave in the order in which the
words arrived. For a word with ``ds_valid`` in cycle ``t``:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - ``t``
     - Bank and addresses computed, port A arbitrated.
   * - ``t+1``
     - Read request at the bank's wrapper (none for ``rep_first``). Word and write address
       held in the central band.
   * - ``t+2``, ``t+3``
     - Read in the wrapper and the macro. Word carried along.
   * - ``t+4``
     - Registered read data at the bank. The bank's adder slice (``u_slice0`` to
       ``u_slice3``) adds it to the word and drives port B.

``done`` is high in cycle ``t+4`` of the word marked ``ds_last``, the cycle in which the job's
last write is at port B. The adder slices hold the word and its write address in registers at
their bank, so that the path from the central band ends on a register there, and each adder
feeds port B directly.

The combiner relies on the following from ``subframe_ctrl`` and the upstream units:

- ``job`` and ``subframe`` are stable from ``start`` until the job's ``ds_last`` word.
- A job delivers each symbol 0 to 23 exactly once, the last one with ``ds_last``.
- The next ``start`` comes after ``done``.
- A final repetition starts only while ``queue_full`` is low.

Read and write on one address
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The read-modify-write has no forwarding path, because no read can reach an address whose write
is still in the pipeline. The reasons are as follows.

- Within a job the 24 words lie at 24 different locations (bank ``w mod 4``, row
  ``floor(w/4)``), and each is read once and then written once, three cycles after its own
  read request. A later word of the same job reads another location.
- Jobs do not overlap. The next job starts after ``done``, its first word reaches the combiner
  at least 9 cycles after that ``start``, and its first read request follows one cycle later.
  Every write of the previous job has then reached the macro, so a user's next repetition reads
  the sums of the last one. A second job for the same user in one subframe behaves the same.
- The decoder reads only the oldest complete slot. The combiner writes only the newest slot,
  which is not complete until ``done``, and takes a slot again only after the decoder has
  released it, which follows the decoder's last accepted read.

Port A and port B therefore never address one word in the same cycle. The wrapper asserts this
in every simulation.

Decode queue
^^^^^^^^^^^^

The queue has 16 slots, taken and freed in order. A slot is taken at the ``start`` of a final
repetition, which records the job's user, subframe number and payload size with the slot. It
is complete once the job's ``done`` has been seen, and it is freed by ``dq_release``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``queue_full``
     - All 16 slots are taken, including one still being written.
   * - ``dq_valid``
     - The oldest slot is complete. High from the cycle after its ``done``.
   * - ``dq_user``, ``dq_subframe``, ``dq_payload_size``
     - Recorded with the oldest slot. Valid while ``dq_valid`` is high.
   * - ``dq_release``
     - Frees the oldest slot. Assert it for one cycle while ``dq_valid`` is high, in or after
       the cycle in which the slot's last read is accepted.

Decoder reads
^^^^^^^^^^^^^

The decoder asks for word ``k`` (0 to 5) of the oldest slot with ``dq_rd_en`` and
``dq_rd_word``, and holds both until ``dq_rd_accept`` is high. One read takes address
``384 + 6q + k`` in all four banks, so it returns soft words ``4k`` to ``4k+3``. The combiner
has priority on port A: a request is accepted in every cycle without a combiner word that needs
a read (``ds_valid`` high and ``rep_first`` low), so it waits at most for the rest of the job's
24 words. Accepted reads can follow each other in consecutive cycles.

For a request accepted in cycle ``a``, ``dq_rd_valid`` is high in cycle ``a+5`` with
``dq_rd_word_out = k`` and ``dq_rd_data[b]`` holding soft word ``4k+b``. The read data are
registered in the central band, so the decoder can use them without a register of its own.

Reset
^^^^^

``rst_n`` empties the queue and drops every word and read in the pipeline. The SRAM contents
are kept but no longer referenced. A job cut short by ``rst_n`` leaves its user's accumulator
partly updated, which is harmless because the tracker restarts every user at repetition 0.
