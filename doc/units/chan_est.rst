chan_est
~~~~~~~~

``chan_est`` is pass 1. For each job of a subframe it estimates the channel of the job's user on
the job's PRB, for both antennas and all 12 subcarriers, and folds the estimate into the user's
running average for the current hop window. The averages are kept in the estimate store, four
``sram_512x64`` instances inside the unit, which the equalizer reads in pass 2.

The estimator removes the base sequence from each DMRS resource element but leaves the cyclic
shift in place. The inverse transform of each DMRS symbol then puts the user's channel taps at
an offset set by the symbol's own cyclic shift, and the taps of the other users sharing the PRB
at offsets set by theirs. The unit picks the user's two taps from each of the four DMRS symbols,
sums them, and transforms the two taps back to the 12 subcarriers. All three transforms run on
the shared ``dft12``.

Ports
^^^^^

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Port
     - Dir
     - Description
   * - ``start``, ``job``
     - in
     - One-cycle start of a job, with the job (``job_t``) valid in the same cycle. A start is
       given only when no job is running.
   * - ``done``
     - out
     - One-cycle pulse in the cycle in which the job's last estimate write is presented at the
       inputs of the store's wrappers.
   * - ``re_rd_en``, ``re_rd_addr[8:0]``
     - out
     - RE buffer read request. The top level ORs it with the equalizer's request.
   * - ``re_rd_slot0[63:0]``, ``re_rd_slot1[63:0]``
     - in
     - RE buffer read data of the two slot banks, valid 3 cycles after the request.
   * - ``est_rd_en``, ``est_rd_user[5:0]``, ``est_rd_hop``, ``est_rd_subcarrier[3:0]``
     - in
     - Estimate read request from the equalizer.
   * - ``est_rd_data[63:0]``
     - out
     - Estimate word, valid 5 cycles after ``est_rd_en`` and held until the data of the next
       read arrives.
   * - ``dft_valid``, ``dft_inverse``, ``dft_window``, ``dft_first[3:0]``, ``dft_turn[1:0]``,
       ``dft_re[17:0]``, ``dft_im[17:0]``
     - out
     - Input points to ``dft12``. ``dft_valid`` is low outside pass 1, and ``dft_window`` and
       ``dft_turn`` are 0 whenever ``dft_valid`` is.
   * - ``dft_out_valid``, ``dft_out_index[3:0]``, ``dft_out_part``, ``dft_out_value[17:0]``
     - in
     - Output components of ``dft12``. They are used only while a job runs.

``test_en`` drives the test enable of the unit's clock gates.

Estimate store
^^^^^^^^^^^^^^

The store holds one 64-bit word for each user ``u`` (0 to 63), hop position ``h`` (0 or 1) and
subcarrier ``k`` (0 to 11). The word has the layout of an RE beat: antenna 0 I in bits 15:0,
antenna 0 Q in 31:16, antenna 1 I in 47:32 and antenna 1 Q in 63:48, each a signed 16-bit value.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Bank (instance ``u_est_bank0`` to ``u_est_bank3``)
     - ``k mod 4``
   * - Word address in the bank
     - ``8*u + 4*h + (k div 4)``

Addresses with ``k div 4 = 3`` are not used. After reset the store is not cleared. A word is
defined once a job with ``window_first`` set has written it. A combined transmission starts at a
repetition 0, which has ``window_first`` set, so a result uses only words that its own
transmission wrote as long as descriptor bit 17 marks the first job of each later hop window.

The equalizer's requests and the estimator's own accesses never overlap, because the two passes
never run at once. A request on ``est_rd_*`` is registered in ``chan_est`` before it reaches the
bank, and the read data is registered again after the bank multiplexer, because the banks sit in
the channels and the unit in the central band.

Processing order
^^^^^^^^^^^^^^^^

DMRS symbol ``d`` (0 to 3) is symbol ``l = 1`` of slot 0, ``l = 5`` of slot 0, ``l = 1`` of
slot 1 and ``l = 5`` of slot 1, with cyclic shift ``n_d = job.dmrs_shift[d] mod 12`` and base
sequence group ``g = job.group[slot]``. The DMRS orthogonal cover of format 3 with normal cyclic
prefix is [1 1] (3GPP TS 36.211, Table 5.5.2.2.1-2), so it needs no operation.

A job runs in this order, first for antenna ``a`` = 0 and then for antenna 1:

1. For ``d`` = 0 to 3, for position ``p`` = 0 to 11: read word ``72*l + 12*job.prb + k`` with
   ``k`` the subcarrier in position ``p`` of the ``dft12`` input order, take antenna ``a`` from
   the slot bank of symbol ``d`` and send it to ``dft12`` as a point of an inverse transform,
   with the quarter turns ``q`` of step 1 on ``dft_turn``. This is 48 reads. Each read address
   is read once for each of the four (slot, antenna) values it holds.
2. Each of the four inverse transforms asks ``dft12`` for the window of the user's two taps
   (step 2), and the taps are summed over the four symbols.
3. When the fourth window has arrived, form the tap values (step 3) and send the 12 points of a
   forward transform in which only ``x(0)`` and ``x(1)`` are not zero (step 4).
4. As each estimate leaves ``dft12``, read the stored word, fold the estimate into antenna
   ``a``'s half of it (step 5), and write the word back. Antenna 0 and antenna 1 each make
   their own read and write of the 12 words.

Arithmetic
^^^^^^^^^^

All values are two's complement integers. ``floor`` rounds toward minus infinity,
``sat18`` clamps to -131,071 to 131,071, and ``sat16`` clamps to -32,768 to 32,767.

Step 1, base sequence removal. The DMRS of the user in symbol ``d`` is
``r(k) = exp(j*alpha*k) * exp(j*phi(k)*pi/4)`` with ``alpha = 2*pi*n_d/12``
(3GPP TS 36.211, 5.5.1 and 5.5.2.2). For each received value ``Y = (y_re, y_im)`` at subcarrier
``k``:

  ``q = ((1 - phi_g(k)) / 2) mod 4``, and ``V = Y * j^q``

.. list-table::
   :header-rows: 1

   * - ``phi_g(k)``
     - ``q``
     - ``V``
   * - 1
     - 0
     - ``(y_re, y_im)``
   * - -1
     - 1
     - ``(-y_im, y_re)``
   * - -3
     - 2
     - ``(-y_re, -y_im)``
   * - 3
     - 3
     - ``(y_im, -y_re)``

Because every ``phi`` is odd, ``j^q = exp(-j*phi*pi/4) * exp(j*pi/4)``. ``V`` therefore still
carries ``exp(j*alpha*k)`` and a common phase of +45 degrees, which step 3 removes. ``V`` is
17 bits wide.

Step 2, tap selection. ``T_d,a(t)``, ``t`` = 0 to 11, is the ``dft12`` inverse transform of
``V`` for symbol ``d`` and antenna ``a``. The user's tap ``tau`` appears at
``t = (tau - n_d) mod 12``. The window keeps taps ``tau = 0`` and ``tau = 1``, and the taps of
the four symbols are summed:

  ``G_a(tau) = sum for d = 0..3 of T_d,a((tau - n_d) mod 12)``, for ``tau`` = 0, 1

Other users on the PRB put their taps at ``tau + (n' - n_d)``, where ``n'`` is their own shift.
With shifts spaced by 2 and channels of two taps (0 and 1), their taps fall on 2 and 3 or on
10 and 11 and are rejected. Up to six users with shifts spaced by 2 can be separated. Note that
this holds only for users with the same base sequence group in the slot, as the users of one
cell have. A user with another group adds a spread-out error instead.

Step 3, phase correction and scaling. For ``tau`` = 0, 1:

  ``F_a(tau)_re = sat18(floor((G_re + G_im + 2) / 4))``

  ``F_a(tau)_im = sat18(floor((G_im - G_re + 2) / 4))``

This is ``G * (1 - j) / 4``, which removes the 45-degree phase of step 1.

Step 4, forward transform. ``E_a(k)``, ``k`` = 0 to 11, is the ``dft12`` forward transform of
``x(0) = F_a(0)``, ``x(1) = F_a(1)`` and ``x(n) = 0`` for ``n`` = 2 to 11. In the input order
``x(0)`` is in position 0 and ``x(1)`` in position 7. The fresh estimate is
``est = sat16(E_a(k))`` per component.

With the scalings of ``dft12``, a user whose channel has taps only at 0 and 1 gets
``est = 1.06 * H(k)``, where ``H(k)`` is the channel as it scales the user's resource elements.

Step 5, running average. Let ``old`` be antenna ``a``'s half of the stored word and
``c = job.window_count``. Per component:

- if ``job.window_first`` is 1: ``new = est``
- otherwise: ``diff = est - old`` and
  ``new = old + floor((diff * recip(c) + 512) / 1024)``

``recip(c) = round(1024 / (c + 1))``:

.. csv-table::
   :header: "c", "0", "1", "2", "3", "4", "5", "6", "7", "8", "9", "10", "11", "12", "13", "14", "15"

   "recip(c)", 1024, 512, 341, 256, 205, 171, 146, 128, 114, 102, 93, 85, 79, 73, 68, 64

``new`` always lies between ``old`` and ``est``, so it needs no saturation. The word written
back holds ``new`` in antenna ``a``'s half and the other half unchanged.

Base sequences
^^^^^^^^^^^^^^

``phi_u(n)`` for sequences of 12 subcarriers, from 3GPP TS 36.211, Table 5.5.1.2-1. Groups 30
and 31 never reach the unit, because the tracker drops such jobs. For them the RTL uses
``q = 0`` on every subcarrier.

.. csv-table::
   :header: "u", "0", "1", "2", "3", "4", "5", "6", "7", "8", "9", "10", "11"

   0, -1, 1, 3, -3, 3, 3, 1, 1, 3, 1, -3, 3
   1, 1, 1, 3, 3, 3, -1, 1, -3, -3, 1, -3, 3
   2, 1, 1, -3, -3, -3, -1, -3, -3, 1, -3, 1, -1
   3, -1, 1, 1, 1, 1, -1, -3, -3, 1, -3, 3, -1
   4, -1, 3, 1, -1, 1, -1, -3, -1, 1, -1, 1, 3
   5, 1, -3, 3, -1, -1, 1, 1, -1, -1, 3, -3, 1
   6, -1, 3, -3, -3, -3, 3, 1, -1, 3, 3, -3, 1
   7, -3, -1, -1, -1, 1, -3, 3, -1, 1, -3, 3, 1
   8, 1, -3, 3, 1, -1, -1, -1, 1, 1, 3, -1, 1
   9, 1, -3, -1, 3, 3, -1, -3, 1, 1, 1, 1, 1
   10, -1, 3, -1, 1, 1, -3, -3, -1, -3, -3, 3, -1
   11, 3, 1, -1, -1, 3, 3, -3, 1, 3, 1, 3, 3
   12, 1, -3, 1, 1, -3, 1, 1, 1, -3, -3, -3, 1
   13, 3, 3, -3, 3, -3, 1, 1, 3, -1, -3, 3, 3
   14, -3, 1, -1, -3, -1, 3, 1, 3, 3, 3, -1, 1
   15, 3, -1, 1, -3, -1, -1, 1, 1, 3, 1, -1, -3
   16, 1, 3, 1, -1, 1, 3, 3, 3, -1, -1, 3, -1
   17, -3, 1, 1, 3, -3, 3, -3, -3, 3, 1, 3, -1
   18, -3, 3, 1, 1, -3, 1, -3, -3, -1, -1, 1, -3
   19, -1, 3, 1, 3, 1, -1, -1, 3, -3, -1, -3, -1
   20, -1, -3, 1, 1, 1, 1, 3, 1, -1, 1, -3, -1
   21, -1, 3, -1, 1, -3, -3, -3, -3, -3, 1, -1, -3
   22, 1, 1, -3, -3, -3, -3, -1, 3, -3, 1, -3, 3
   23, 1, 1, -1, -3, -1, -3, 1, -1, 1, 3, -1, 1
   24, 1, 1, 3, 1, 3, 3, -1, 1, -1, -3, -3, 1
   25, 1, -3, 3, 3, 1, 3, 3, 1, -3, -1, -1, 3
   26, 1, 3, -3, -3, 3, -3, 1, -1, -1, 3, -1, -3
   27, -3, -1, -3, -1, -3, 3, 1, -1, 1, 3, -3, -3
   28, -1, 3, -3, 3, -1, 3, 3, -3, 3, 3, -1, -1
   29, 3, -3, -3, -1, -1, -3, -1, 3, -3, 3, 1, -1

Timing
^^^^^^

RE data is registered on arrival, one cycle after the slot banks' output, and goes to
``dft12`` from that register. The reads of one symbol take 12 cycles and are followed by
3 idle cycles, in which ``dft12`` reads out the window of the symbol before. The forward
transform of an antenna starts 2 cycles after its fourth window has arrived. The reads of
antenna 1 start so that its first point reaches ``dft12`` 24 cycles after the last point of
antenna 0's forward transform, as ``dft12`` requires, and antenna 0's estimates are folded into
the store meanwhile.

``done`` comes 211 cycles after ``start``. The reads of each antenna take 57 cycles, and its
forward transform ends 24 cycles after its last read. Antenna 1's reads start 19 cycles after
the end of antenna 0's forward transform, and the last word is written 29 cycles after the end
of antenna 1's. With the two cycles that ``subframe_ctrl`` takes between jobs, 30 jobs take
about 6,400 cycles. The wait of 19 cycles spaces two inputs of ``dft12``, so it does not depend
on the transform's latency.

The sums ``G`` of each antenna are folded in place into ``F`` in the two cycles before the
forward transform needs them, one tap a cycle, so the unit holds the taps of one antenna only.
Reading each address four times instead of keeping the values costs SRAM accesses but no
storage, and running every DMRS symbol through its own inverse transform replaces the
multipliers that a cyclic-shift de-rotation would need.

The running average has one multiplier and takes the real and then the imaginary part, as
``dft12`` delivers them. It forms ``old*1024 + diff*recip(c) + 512`` in one multiply-add and keeps
bits 25:10, which equals step 5 because ``old*1024`` is a multiple of 1024. ``recip(c)`` is
taken from a register that follows the job every cycle, which takes the table lookup off the
multiply-add. The job register holds from ``est_start`` to ``est_done``, so the register
always holds the job's weight when a part arrives, and an assertion checks this at every
part. The word is read so
that it is in the read-data register while its estimate leaves ``dft12``, 4 cycles after the
request. The write is requested 2 cycles after the imaginary part has left, with the new real
part, the other antenna's half and the new imaginary part from the multiply-add register. The
reads of one antenna come every 2 cycles from the cycle in which the last point of its forward
transform is presented to ``dft12``, and the writes every 2 cycles from 7 cycles later, so a
read and a write never meet in one cycle. Antenna 1 reads a word long after antenna 0 has
written it.
