rm_decoder
~~~~~~~~~~

The decoder takes one decode queue slot at a time, copies its 48 soft bits into its own
registers and frees the slot. It then decodes the PUCCH format 3 payload of 1 to 22 bits,
coded as in 3GPP TS 36.212, 5.2.3.1, by a maximum-likelihood search over every information
word, and hands one result to ``result_out``. The search runs fast Hadamard transforms over the
mask hypotheses in ``MASK_ENGINES`` engines (3 in the design, 3 to 8 accepted). Every
arithmetic step is exact. No stage rounds or saturates, because each width holds the full
range of its values. The decision therefore does not depend on ``MASK_ENGINES``, and you can
model the unit from this section alone.

.. list-table:: Ports
   :header-rows: 1
   :widths: 24 8 68

   * - Port
     - Dir
     - Description
   * - ``dtx_enable``, ``dtx_threshold[15:0]``
     - in
     - ``CTRL.DTX_EN`` and ``DTX_THRESHOLD`` from the configuration shadow.
   * - ``dq_valid``, ``dq_user``, ``dq_subframe``, ``dq_payload_size``
     - in
     - The oldest decode queue slot is written and waiting, and its user, subframe number
       and payload size.
   * - ``dq_rd_en``, ``dq_rd_word[2:0]``
     - out
     - Read request for word ``k`` (0 to 5) of the slot, held until accepted.
   * - ``dq_rd_accept``
     - in
     - The request is taken in this cycle.
   * - ``dq_rd_valid``, ``dq_rd_word_out[2:0]``, ``dq_rd_data[3:0][31:0]``
     - in
     - Read response for word ``k``.
   * - ``dq_release``
     - out
     - One-cycle pulse that frees the slot.
   * - ``res_valid``, ``res_ready``, ``res``
     - out, in, out
     - The result (``result_t``), held from flip-flops until ``res_ready``.

Input
^^^^^

Soft bits are signed 16-bit two's complement values, descrambled and combined over the
repetitions. A positive value means that a coded bit of 0 is more likely. Lane ``b`` of word
``k`` carries soft bit ``r(8k+2b)`` in bits 15:0 and ``r(8k+2b+1)`` in bits 31:16, so the six
words hold ``r(0)`` to ``r(47)`` in the order of the coded bits ``b(0)`` to ``b(47)`` of
TS 36.212, 5.2.3.1.

When it is idle and sees ``dq_valid``, the decoder latches the user, subframe number and
payload size, then requests words 0 to 5 in turn, one a cycle while ``dq_rd_accept`` is 1. Each
response is written straight into the input registers of its word, which are the receiving
registers for the decode queue SRAM path. In the cycle after the sixth response the decoder
pulses ``dq_release`` and starts decoding. It takes no other slot until its result has been
accepted by ``res_ready``.

Codeword assembly
^^^^^^^^^^^^^^^^^

Let ``O`` be the payload size. The decoder forms one or two 32-entry soft codewords ``s(i)``,
``i`` = 0 to 31, one entry for each row of the basis table.

For ``O`` = 1 to 11 there is one (32, ``O``) codeword, repeated circularly to 48 bits, so
coded bit ``b(j)`` is codeword bit ``j mod 32``. Both copies of bits 0 to 15 are added:

- ``s(i) = r(i) + r(i+32)`` for ``i`` < 16, a 17-bit value,
- ``s(i) = r(i)`` for 16 <= ``i`` < 32.

For ``O`` = 12 to 22 there are two codewords. The first carries ``O1 = ceil(O/2)`` information
bits and the second ``O2 = floor(O/2)``. Each is truncated to 24 bits, and the coded bits
take two bits of the first codeword, then two bits of the second, and so on. Positions 24 to
31 were never sent and are filled with erasures of value 0:

- first codeword: ``s1(i) = r(4*floor(i/2) + (i mod 2))`` for ``i`` < 24,
- second codeword: ``s2(i) = r(4*floor(i/2) + 2 + (i mod 2))`` for ``i`` < 24,
- ``s1(i) = s2(i) = 0`` for 24 <= ``i`` < 32.

Basis sequences
^^^^^^^^^^^^^^^

Codeword bit ``i`` of an information word ``a(0)`` to ``a(N-1)`` is
``c(i) = (a(0)*M(i,0) + ... + a(N-1)*M(i,N-1)) mod 2``, with the basis sequences of
TS 36.212, Table 5.2.2.6.4-1. Each entry below lists ``M(i,0)`` to ``M(i,10)`` from left to
right.

.. list-table:: Basis sequences M(i,n), from TS 36.212, Table 5.2.2.6.4-1
   :header-rows: 1
   :widths: 10 40 10 40

   * - i
     - M(i,0) ... M(i,10)
     - i
     - M(i,0) ... M(i,10)
   * - 0
     - ``11000000001``
     - 16
     - ``11101110010``
   * - 1
     - ``11100000011``
     - 17
     - ``10011100100``
   * - 2
     - ``10010010111``
     - 18
     - ``11011111000``
   * - 3
     - ``10110000101``
     - 19
     - ``10000110000``
   * - 4
     - ``11110001001``
     - 20
     - ``10100010001``
   * - 5
     - ``11001011101``
     - 21
     - ``11010000011``
   * - 6
     - ``10101010111``
     - 22
     - ``10001001101``
   * - 7
     - ``10011001101``
     - 23
     - ``11101000111``
   * - 8
     - ``11011001011``
     - 24
     - ``11111011110``
   * - 9
     - ``10111010011``
     - 25
     - ``11000111001``
   * - 10
     - ``10100111011``
     - 26
     - ``10110100110``
   * - 11
     - ``11100110101``
     - 27
     - ``11110101110``
   * - 12
     - ``10010101111``
     - 28
     - ``10101110100``
   * - 13
     - ``11010101011``
     - 29
     - ``10111111100``
   * - 14
     - ``10001101001``
     - 30
     - ``11111111111``
   * - 15
     - ``11001111011``
     - 31
     - ``10000000000``

Decision
^^^^^^^^

Each codeword is decoded on its own, with ``N = O`` for a single codeword and ``N = O1`` or
``O2`` for the two halves. For every information word ``a`` of ``N`` bits the correlation is

``C(a) = s(0)*(1 - 2*c(0)) + s(1)*(1 - 2*c(1)) + ... + s(31)*(1 - 2*c(31))``

The decoded word is the one with the largest ``C(a)``. Among words with equal correlation the
decoder takes the one with the smallest value ``W(a) = a(0) + 2*a(1) + ... + 2^(N-1)*a(N-1)``.
The peak of a codeword is ``C`` of its decoded word, never negative.

The peak ``P`` of the payload is the peak of the single codeword, or the sum of the two peaks.
In both cases ``P`` equals the correlation of all 48 soft bits with the 48 coded bits of the
decoded payload, and it lies between 0 and 1,572,864 (21 bits).

Result
^^^^^^

The result carries the user, subframe number and payload size that were latched from the
queue, and:

.. list-table:: Decoded fields
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Value
   * - ``dtx``
     - 1 when ``dtx_enable`` is 1 and ``P < 32 * dtx_threshold``, that is when
       ``floor(P/32)`` is below the threshold. A threshold of 0 never reports DTX.
   * - ``metric[8:0]``
     - ``floor(P/4096)``, 0 to 384. It is reported with and without DTX.
   * - ``bits[21:0]``
     - Information bit ``a(n)`` at bit ``n``. For two codewords the first codeword's word
       fills bits 0 to ``O1-1`` and the second's bits ``O1`` to ``O-1``. Bits at and above
       ``O`` are 0, and all bits are 0 when ``dtx`` is 1.

``dtx_enable`` and ``dtx_threshold`` are sampled in the last cycle of the decode, so a new
configuration applies to every result that completes after it has arrived.

Fast Hadamard transform
^^^^^^^^^^^^^^^^^^^^^^^

This part explains how the decoder reaches the decision above. The model need not follow it.

Column 0 of the table is all ones. Columns 1 to 5 are the first-order part, and
``v(i) = M(i,1) + 2*M(i,2) + 4*M(i,3) + 8*M(i,4) + 16*M(i,5)`` takes every value 0 to 31
exactly once, so ``v`` is a permutation of the positions. Columns 6 to 10 are the masks. A
mask hypothesis ``m`` fixes ``a(6)`` to ``a(10)`` (``a(6+n)`` is bit ``n`` of ``m``), and its
pattern is ``p(m,i) = (m0*M(i,6) + ... + m4*M(i,10)) mod 2``. For each hypothesis the decoder
forms ``x(v(i)) = s(i) * (1 - 2*p(m,i))`` and the 32-point Hadamard transform

``Y(m,u) = sum over v of x(v) * (-1)^popcount(u AND v)``

so that ``C(a) = Y(m,u)`` for ``a(0) = 0`` and ``-Y(m,u)`` for ``a(0) = 1``, where bit ``k`` of
``u`` is ``a(k+1)``. The best word of a hypothesis and ``u`` has ``a(0) = 1`` exactly when
``Y`` is negative, and its correlation is ``|Y|``.

A codeword with ``N`` information bits has ``H = 2^max(N-6, 0)`` hypotheses (1 to 32), and only
``u`` below ``2^(min(N,6)-1)`` is a word of ``N`` bits. The tie rule becomes: the largest
``|Y|``, then the smallest ``m``, then the smallest ``u``, and ``a(0) = 0`` when ``Y = 0``.

Datapath
^^^^^^^^

The input registers hold the 48 soft bits as six 128-bit words, each loaded through its own
clock gate by the response that carries it. A shared read stage picks the eight values
``x(4j + q)``, ``j`` = 0 to 7, for the current phase ``q`` (0 to 3) and codeword, adds the
second copy for positions below 16 of a single codeword, and registers them. Its multiplexer
selects are decoded and registered a cycle earlier, because each of them fans out to about 130
inputs.

The hypotheses are taken in batches of ``MASK_ENGINES``. Engine ``e`` of batch ``t`` works on
``m = t*MASK_ENGINES + e``, and engines beyond ``H`` run but are ignored. An engine computes
one ``Y`` a cycle, so a batch takes 32 cycles and batches follow back to back. Each engine
applies its mask and Walsh signs to the eight values and sums them, which performs the first
three butterfly stages. Each half of four values is summed as one carry-save stage and one
carry-propagate adder, and the two halves are added in the next cycle. Single-path
delay-feedback stages with delays of 2 and 1 complete the transform, and the output leaves in
natural order of ``u``. A sign that belongs to a whole partial sum is carried as a flag beside
it instead of being applied, and the butterfly swaps its sum and difference when the flags of
its inputs differ. Every width holds its full range:

.. list-table:: Engine widths (signed, two's complement, except the magnitude)
   :header-rows: 1
   :widths: 50 15 35

   * - Stage
     - Bits
     - Register
   * - Input value ``x``
     - 17
     - shared read stage
   * - Sum of four values
     - 19
     - yes
   * - Sum of eight values
     - 20
     - yes
   * - Delay-feedback stage, delay 2
     - 21
     - yes
   * - Delay-feedback stage, delay 1
     - 22
     - yes
   * - Magnitude ``|Y|`` and sign
     - 21 unsigned
     - yes

A compare tree takes the engines' magnitudes each cycle, with a validity flag per engine that
is registered beside the magnitudes. A node keeps the larger magnitude and, on equal
magnitudes, the engine with the lower index, which holds the lower ``m``. The tree has a
register after every second level and after its last. Its winner goes to a root register,
which holds the best candidate of the codeword and compares the key
``{|Y|, NOT m, NOT u}`` as one 31-bit unsigned number, so the candidates of different cycles
follow the same tie rule. Engines with ``m >= H`` and values of ``u`` that are not words of
``N`` bits never win. After the first codeword of a pair its best is set aside, and the
second codeword follows in the next cycle.

Two cycles after the last candidate the result is formed. The first adds the peaks and places
the decoded bits, and the second applies the DTX rule and raises ``res_valid``.

Cycle counts
^^^^^^^^^^^^

A decode of ``B`` batches takes ``32*B + 12 + T`` cycles from the cycle of ``dq_release`` to the
first cycle of ``res_valid``, where ``T`` is 1 for up to four engines and 2 for five to eight.
With ``E = MASK_ENGINES``, a single codeword has ``B = ceil(H/E)`` and a pair has
``B = ceil(2^(O1-6)/E) + ceil(2^(O2-6)/E)``. Reading the slot adds the six request cycles,
the queue's read latency and one cycle. The decoder returns to idle in the cycle after
``res_ready``.

.. list-table:: Batches per decode
   :header-rows: 1
   :widths: 40 20 20 20

   * - Payload size
     - E = 3
     - E = 4
     - E = 8
   * - 1 to 7
     - 1
     - 1
     - 1
   * - 8
     - 2
     - 1
     - 1
   * - 9
     - 3
     - 2
     - 1
   * - 10 and 18
     - 6
     - 4
     - 2
   * - 11
     - 11
     - 8
     - 4
   * - 12 to 14
     - 2
     - 2
     - 2
   * - 15
     - 3
     - 2
     - 2
   * - 16
     - 4
     - 2
     - 2
   * - 17
     - 5
     - 3
     - 2
   * - 19
     - 9
     - 6
     - 3
   * - 20
     - 12
     - 8
     - 4
   * - 21
     - 17
     - 12
     - 6
   * - 22
     - 22
     - 16
     - 8

The worst case is a 22-bit payload. It takes 717, 525 and 270 cycles from ``dq_release`` to
``res_valid`` with three, four and eight engines.
