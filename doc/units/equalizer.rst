equalizer
~~~~~~~~~

``equalizer`` is pass 2. For each job it reads the 120 data resource elements of the job's PRB
and the user's 12 channel estimates, combines the two antennas by maximum ratio, removes each
data symbol's cell-specific cyclic shift, rotation and orthogonal cover, sums the five data
symbols of each slot and runs the inverse transform of each slot on ``dft12``. The result is the
24 QPSK symbols of the job, which leave as 48 soft bits.

In PUCCH format 3 the cell-specific cyclic shift is applied to the spread symbols before
transform precoding (3GPP TS 36.211, 5.4.2A). On the subcarriers it therefore appears as a phase
ramp, ``exp(j*2*pi*n_cs*k/12)`` at subcarrier ``k``, not as a change of subcarrier. The
equalizer removes it together with the rotation and the cover by one complex multiplication on
each resource element, from a table of 60th roots of unity.

Ports
^^^^^

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Port
     - Dir
     - Description
   * - ``start``, ``job``, ``sf``
     - in
     - One-cycle start of a job, with the job (``job_t``) and the subframe's data-symbol
       parameters (``subframe_t``) valid in the same cycle. A start is given only after the
       previous job's soft bits have all left.
   * - ``re_rd_en``, ``re_rd_addr[8:0]``
     - out
     - RE buffer read request.
   * - ``re_rd_slot0[63:0]``, ``re_rd_slot1[63:0]``
     - in
     - RE buffer read data, valid 3 cycles after the request.
   * - ``est_rd_en``, ``est_rd_user[5:0]``, ``est_rd_hop``, ``est_rd_subcarrier[3:0]``
     - out
     - Estimate read request to ``chan_est``.
   * - ``est_rd_data[63:0]``
     - in
     - Estimate word, valid 5 cycles after the request.
   * - ``dft_valid``, ``dft_re[17:0]``, ``dft_im[17:0]``
     - out
     - Input points to ``dft12``, always inverse transforms. ``dft_valid`` is low outside
       pass 2.
   * - ``dft_out_valid``, ``dft_out_index[3:0]``, ``dft_out_part``, ``dft_out_value[17:0]``
     - in
     - Output components of ``dft12``. They are used only while a job runs.
   * - ``soft_valid``
     - out
     - One QPSK symbol's soft bits are valid.
   * - ``soft_symbol[4:0]``
     - out
     - Symbol index ``i``, 0 to 23, in increasing order.
   * - ``soft_data[1:0][15:0]``
     - out
     - ``soft_data[0]`` is soft bit ``2i``, from the real part, and ``soft_data[1]`` is soft
       bit ``2i+1``, from the imaginary part. Signed, positive means bit 0.
   * - ``soft_last``
     - out
     - Set with symbol 23.

``test_en`` drives the test enable of the unit's clock gates. There is no back-pressure on the
soft-bit output, and at most one symbol leaves in a cycle.

Processing order
^^^^^^^^^^^^^^^^

Data symbol ``i`` (0 to 9) is symbol ``l`` = 0, 2, 3, 4, 6 of slot 0 for ``i`` = 0 to 4, and
the same symbols of slot 1 for ``i`` = 5 to 9. Its position in the slot is ``nbar = i mod 5``,
its cyclic shift ``s_i = sf.data_shift[i] mod 12`` and its rotation ``rot_i =
sf.data_rotation[i]``. The cover index is ``noc = job.cover_index`` in slot 0 and
``(3*noc) mod 5`` in slot 1.

The job runs slot 0, then slot 1. Within a slot, for position ``p`` = 0 to 11, with ``k`` the
subcarrier in position ``p`` of the ``dft12`` input order, it reads the estimate word of
subcarrier ``k``, then the five data symbols of the slot at subcarrier ``k`` (address
``72*l + 12*job.prb + k``, data from the slot's bank), one every three cycles. The five terms are
summed into one input point of ``dft12``. After 12 points the inverse transform gives the 12
QPSK symbols of the slot.

Arithmetic
^^^^^^^^^^

All values are two's complement integers. ``floor`` rounds toward minus infinity,
``sat18`` clamps to -131,071 to 131,071, and ``sat16`` clamps to -32,768 to 32,767.

Step 1, maximum ratio combining. With ``Y_a`` the resource element of antenna ``a`` and
``E_a`` the estimate of antenna ``a`` at the same subcarrier:

  ``M = Y_0 * conj(E_0) + Y_1 * conj(E_1)``

that is ``M_re = sum of (y_re*e_re + y_im*e_im)`` and
``M_im = sum of (y_im*e_re - y_re*e_im)``, exact. Then per component:

  ``Z = floor((M + 32768) / 65536)``

Because ``|M|`` is at most 2^32, ``|Z|`` is at most 65,536 and needs no saturation.

Step 2, shift, rotation and cover removal. The index

  ``m = (12*((noc*nbar) mod 5) + 15*rot_i + 5*((s_i*k) mod 12)) mod 60``

selects the coefficient ``exp(-j*2*pi*m/60)``, which is the conjugate of the cover
``w(nbar) = exp(j*2*pi*noc*nbar/5)`` times ``exp(-j*pi*rot_i/2)`` times
``exp(-j*2*pi*s_i*k/12)`` (3GPP TS 36.211, 5.4.2A and Table 5.4.2A-1). With ``quad = m div 15``
and ``r = m mod 15``, ``Z`` is first turned by ``(-j)^quad``:

.. list-table::
   :header-rows: 1

   * - ``quad``
     - ``(x, y)``
   * - 0
     - ``(Z_re, Z_im)``
   * - 1
     - ``(Z_im, -Z_re)``
   * - 2
     - ``(-Z_re, -Z_im)``
   * - 3
     - ``(-Z_im, Z_re)``

and then multiplied by ``(C(r) - j*S(r))``:

  ``R_re = floor((x*C(r) + y*S(r) + 8192) / 16384)``

  ``R_im = floor((y*C(r) - x*S(r) + 8192) / 16384)``

``C(r) = round(16384*cos(6r degrees))`` and ``S(r) = round(16384*sin(6r degrees))``:

.. csv-table::
   :header: "r", "0", "1", "2", "3", "4", "5", "6", "7", "8", "9", "10", "11", "12", "13", "14"

   "C(r)", 16384, 16294, 16026, 15582, 14968, 14189, 13255, 12176, 10963, 9630, 8192, 6664, 5063, 3406, 1713
   "S(r)", 0, 1713, 3406, 5063, 6664, 8192, 9630, 10963, 12176, 13255, 14189, 14968, 15582, 16026, 16294

Step 3, despreading. For the slot and subcarrier ``k``, the five values ``R`` of the slot's
data symbols are summed exactly, and the ``dft12`` input point is ``sat18`` of the sum, per
component.

Step 4, inverse transform and soft bits. ``X(t)``, ``t`` = 0 to 11, is the ``dft12`` inverse
transform of the 12 points of slot ``s``. QPSK symbol ``i = 12*s + t`` gives

  ``soft_data[0] = sat16(X_re(t))``, ``soft_data[1] = sat16(X_im(t))``

A positive soft bit means bit 0, as in 3GPP TS 36.211, Table 7.1.2-1, where bits 00 map to
``(1 + j)/sqrt(2)``.

Maximum ratio combining does not flatten the channel across the 12 subcarriers, so after the
inverse transform a frequency-selective channel leaves some interference between the QPSK
symbols of a slot. For two-tap channels with a second tap up to 6 dB below the first, its median
level is about 11 dB below the symbols. At the low signal-to-noise ratios at which repetitions
are used it stays under the noise, where the combining weights of a minimum mean square error
equalizer approach those of maximum ratio combining. Note that at high signal-to-noise ratio a
strongly selective channel can therefore turn the sign of a few raw soft bits, so a test that
compares raw signs with the sent bits must use mildly selective channels.

For a user received at amplitude ``A`` on each antenna, with the estimate of ``chan_est``
(``1.06*H``), a soft bit has a mean magnitude of about ``6.5*A*A/65536``: 416 at ``A`` = 2,048
and 6,656 at ``A`` = 8,192. Soft bits saturate from ``A`` of about 18,000.

Timing
^^^^^^

The unit has one complex multiplier with registered operands, which forms ``a * conj(b)`` three
times for each resource element: for antenna 0 and antenna 1 in the two cycles after the element
arrives, and for the step 2 coefficient of the element two before in the third cycle. A resource
element therefore takes three cycles, and a job 360 cycles of reads. The estimate is requested
one cycle before the first data symbol of its subcarrier, so both arrive together.

The complex multiplier takes three real products,

  ``re = br*(ar + ai) - ai*(br - bi)``, ``im = br*(ar + ai) - ar*(br + bi)``

which give exactly the four-product result. The sums of the operands are formed before the
operand registers. For the coefficient they are constants, ``C(r) + S(r)`` and ``C(r) - S(r)``.
Each product is a radix-4 Booth multiplier with a carry-save tree (``equalizer_multiplier``).
The Booth multiply with its final add was about 45 cell levels and missed the clock after
placement, so the two carry-save rows are registered and the add takes the next cycle. A
product therefore reaches the product registers two cycles after its operands. The product of
antenna 1 is added to that of antenna 0 in the same register, and ``Z`` is kept rounded in 18
bits until its coefficient product.

.. list-table:: Multiply pipeline
   :header-rows: 1
   :widths: 22 14 64

   * - Stage
     - Flip-flops
     - Contents
   * - Operands
     - 108
     - ``operand_a_*``, ``operand_b_*`` and the flags ``valid``, ``second`` and ``coef``
   * - Rows
     - 195
     - The sum row (34 bits) and 30 bits of the carry row of each of the three multipliers,
       loaded through ``u_rows_gate``, and the three flags
   * - Products
     - 105
     - ``product_sum``, ``product_real`` and ``product_imaginary`` (34 bits each), and the
       three flags

``Z`` of an element is ready in the cycle in which antenna 0 of the element after next is
taken into the operands. ``Z`` therefore waits 2 cycles and is taken in the third cycle of that
element. Its ``first`` and ``last`` flags are copied when it is taken, because ``Z`` is loaded
with the next element in the following cycle. The row stage, this wait and the flag copy add
199 flip-flops to the unit.

The carry row has no flip-flop for a bit that the reduction can never set. These are bit 0
and three low bits fixed by the order of the carry-save levels (bits 1, 3 and 5 of
``u_multiply_sum``, bits 2, 4 and 6 of the other two). ``equalizer_multiplier`` finds them
from its parameters, so a change of the operand widths needs no edit.

The despread sum goes to ``dft12`` straight from its accumulator, which holds it until the
first term of the next subcarrier three cycles later. The reads of slot 1 start 9 cycles late,
because ``dft12`` reads out the transform of slot 0 for 24 cycles after its last point and the
first point of slot 1 must not come earlier. The soft bits of slot 0 leave during the reads of
slot 1, each symbol two cycles after the last, and symbol 23 leaves 414 cycles after ``start``.
With the descrambler and the combiner in between, a job takes 421 cycles from one ``start`` to
the next, and 30 jobs about 12,600. The pause of 9 cycles spaces two inputs of ``dft12``, so it
does not depend on the transform's latency, and the soft bits are taken on ``dft_out_valid``.

The rate follows from area. Combining two resource elements a cycle, as fast as the buffer can
deliver them, would need 18 multipliers instead of 3, about 27,000 more cells. With one complex
multiplier the two passes take 632 cycles a job, less than the 717 cycles of a 22-bit decode
with three mask engines. A single job adds about 630 cycles to the latency.
