Subframe control
~~~~~~~~~~~~~~~~

``subframe_ctrl`` pairs a full buffer half with a complete job list and runs the two passes
over it. It holds a half pointer, which follows the order in which ``re_ingest`` fills the
halves, a job index, one job register and one bit for each user.

Pairing
^^^^^^^

The oldest half is half ``rd_half``. The pointer starts at 0 after ``rst_n`` and moves to the
other half when a half is released. The oldest list is the one that ``hop_tracker`` presents.
When ``half_full[rd_half]`` and ``list_valid`` are both high, the unit compares
``half_subframe[rd_half]`` with ``list_subframe.subframe``. Both are 0 to 9, because ingest
and the tracker drop other numbers.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Numbers equal, list count 0
     - Half and list released, ``subframe_done``.
   * - Numbers equal, list count 1 to 30
     - Pass 1, then pass 2, then half and list released, ``subframe_done``.
   * - ``(list - half) mod 10`` is 1 to 5
     - Half released, ``err_pair``.
   * - Otherwise, list count 0
     - List released, ``err_pair``.
   * - Otherwise, list count 1 to 30
     - List read for lost jobs, then released, ``err_pair``.

Releases are one-cycle pulses on ``half_release[rd_half]`` and ``list_release``, with
``subframe_done`` or ``err_pair`` in the same cycle. The unit compares again in the cycle after
the pulse, once ``re_ingest`` and ``hop_tracker`` show their new state.

Passes
^^^^^^

Pass 1 runs jobs 0 to ``list_count - 1`` in order. For each job the unit loads ``list_job``
into the job register, gives ``est_start`` for one cycle in the next cycle and waits for
``est_done``. Pass 2 runs the same jobs in the same way with ``eq_start`` and
``combine_done``. Before a job with ``rep_final`` set it waits while ``queue_full`` is high,
so ``queue_full`` must already count the previous job's queue slot in the cycle after that
job's ``combine_done``.

Because ``list_job`` follows ``list_index`` by two cycles, ``list_index`` moves to the next job
in the cycle in which a job is loaded, and back to 0 after the last job of a pass. It is 0
while the unit looks for a pair. The next entry is then ready when the next load comes, which
is at least three cycles later.

The job register drives both ``est_job`` and ``eq_job``, because the passes never overlap. It
is stable from the start pulse until the matching done pulse and beyond, until the next job is
loaded. ``eq_subframe`` is ``list_subframe`` of the list being processed and is stable until the
list is released. ``rd_half`` is stable for the whole pair.

Take cycle 0 as the cycle in which the pair is found. Then:

- The first ``est_start`` is in cycle 2.
- After ``est_done`` or ``combine_done`` in cycle ``t``, the next start pulse is in cycle
  ``t + 2``, or later while ``queue_full`` holds it back.
- After the last ``combine_done`` in cycle ``t``, the releases and ``subframe_done`` are in
  cycle ``t + 1``.
- A matched pair with an empty list, and a mismatch, are released in cycle ``3n + 1``, where
  ``n`` is the count of a list released unprocessed and 0 otherwise.

``est_done`` and ``combine_done`` are one-cycle pulses and must come at least one cycle after
their start pulse.

Lost transmissions
^^^^^^^^^^^^^^^^^^

The unit keeps one bit for each user, ``chain_open``, which is 0 after ``rst_n``. Pass 2 sets
a user's bit when it loads a job of that user with ``rep_first`` set. Before a list with jobs
is released unprocessed, the unit reads the jobs in order, one every three cycles, and clears
the bit of each job's user.

Pass 2 loads a job with ``rep_first`` clear whose user's bit is 0 as though ``rep_first`` were
set and ``rep_final`` clear. The combiner then writes the job's words over the accumulator
without reading it and takes no queue slot, so no result is sent. Such a job still waits while
``queue_full`` is high if its ``rep_final`` is set, which keeps the bits off the enable of the
job register's clock gate. Pass 1 runs such a job as usual.
