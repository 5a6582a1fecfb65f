dft12
~~~~~

``dft12`` is the 12-point discrete Fourier transform shared by the channel estimator and the
equalizer. The two passes never run at once, so the top level multiplexes their inputs onto one
instance and sends its output to both. The transform is a prime-factor (Good-Thomas) 3 x 4
algorithm, so it needs no twiddle factors. Its only constant multiplication is by sqrt(3)/2.

It takes one complex point a cycle and gives one output component a cycle, the real part of an
output and then its imaginary part. A transform can ask for all 12 outputs or for a window of
two neighbouring outputs, which is all the channel estimator needs from its inverse transforms.

Ports
^^^^^

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Port
     - Dir
     - Description
   * - ``in_valid``
     - in
     - One input point is presented.
   * - ``in_inverse``
     - in
     - 1 for the inverse transform. Must be the same on all 12 points of a transform.
   * - ``in_window``, ``in_first[3:0]``
     - in
     - Sampled with position 11. With ``in_window`` at 1 the transform gives only outputs
       ``in_first`` and ``(in_first + 1) mod 12``, in that order. With 0 it gives all 12.
   * - ``in_turn[1:0]``
     - in
     - The transform input is the presented point multiplied by ``j^in_turn``.
   * - ``in_re[17:0]``, ``in_im[17:0]``
     - in
     - Signed input point, within -131,071 to 131,071 after the turn.
   * - ``out_valid``
     - out
     - One output component is valid.
   * - ``out_index[3:0]``, ``out_part``
     - out
     - Output index ``k``, 0 to 11, and the component: 0 for the real part, 1 for the
       imaginary part.
   * - ``out_value[17:0]``
     - out
     - Signed output component.

``test_en`` drives the test enable of the unit's clock gates.

Input order and timing
^^^^^^^^^^^^^^^^^^^^^^

You must present the 12 points of a transform in prime-factor input order. The point in
position ``p`` (0 to 11) is ``x(n)`` with

  ``n1 = p div 4``, ``n2 = p mod 4``, ``n = (4*n1 + 3*n2) mod 12``

so the input order of ``n`` is 0, 3, 6, 9, 4, 7, 10, 1, 8, 11, 2, 5. Points may have gaps
between them. The unit counts positions itself from reset, so a client must always complete a
transform it has begun.

When position 11 is presented in cycle ``c``, component ``i`` of the output sequence is valid
in cycle ``c + 4 + i``. The sequence is the real and then the imaginary part of each output, with
the outputs in natural order 0 to 11 (24 components) or the two outputs of the window
(4 components).

The transform is read out of the same registers that the next transform fills, so the next
transform's position 0 must come no earlier than cycle ``c + 24`` after a full transform and
``c + 4`` after a window. A simulation assertion checks this on the registered inputs.

Arithmetic
^^^^^^^^^^

The unit computes

  ``X(k) ~ (1/4) * sum over n of x(n) * exp(-s*j*2*pi*n*k/12)``

with ``s = +1`` for the forward and ``s = -1`` for the inverse transform. Every step is exact
integer arithmetic except one rounding and one saturation at the output.

Step 1, the four-point transforms. For ``n1`` = 0 to 2 and ``k2`` = 0 to 3:

  ``C(n1, k2) = sum for n2 = 0..3 of x((4*n1 + 3*n2) mod 12) * t^((n2*k2) mod 4)``

where ``t = -j`` for the forward and ``t = +j`` for the inverse transform. Multiplying by
``-j`` maps ``(re, im)`` to ``(im, -re)``, and by ``+j`` to ``(-im, re)``. ``C`` fits in 20
bits.

Step 2, the three-point transforms and scaling. For output ``k`` let ``k1 = k mod 3`` and
``k2 = k mod 4``, and let ``a = C(0, k2)``, ``b = C(1, k2)``, ``c = C(2, k2)``,
``S = b + c`` and ``D = b - c``. The scaled sum ``P`` (2^12 times the exact value, with
sqrt(3)/2 taken as 3547/4096) is, per component:

.. list-table::
   :header-rows: 1

   * - Case
     - ``P_re``
     - ``P_im``
   * - ``k1 = 0``
     - ``2048*(2*a_re + 2*S_re)``
     - ``2048*(2*a_im + 2*S_im)``
   * - ``k1 != 0``
     - ``2048*(2*a_re - S_re) - r*3547*D_im``
     - ``2048*(2*a_im - S_im) + r*3547*D_re``

with ``r = -1`` for (forward, ``k1 = 1``) and (inverse, ``k1 = 2``), and ``r = +1`` for
(forward, ``k1 = 2``) and (inverse, ``k1 = 1``).

Step 3, rounding and saturation, per component:

  ``X = sat18(floor((P + 8192) / 16384))``

where ``sat18`` clamps to -131,072 to 131,071. The division by 16,384 is the scaling of 1/4
on top of the factor 2^12 in ``P``. An output saturates only when the sum it stands for
exceeds four times the input range, which needs most of the 12 inputs near full scale and in
phase.

The index maps are those of the Good-Thomas algorithm for 12 = 3 x 4: with the input map above
and the output map ``k1 = k mod 3``, ``k2 = k mod 4``, the product ``n*k mod 12`` equals
``4*n1*k1 + 3*n2*k2 mod 12``, so the twiddles reduce to third and fourth roots of unity.
The constant 3547 = 2^12 - 2^9 - 2^5 - 2^2 - 1 is implemented as shifts and subtractions, and
its error against sqrt(3)/2 is -6.8e-5 relative.

Implementation
^^^^^^^^^^^^^^

Every input is registered at the port, with the data registers loaded only with
``in_valid``, so a point enters the arithmetic one cycle after it is presented. The path from
the estimator's feed counter through the input selection into the transform's front adders was
35 gate levels and missed the clock on routed wires, so the transform's inputs are registered.

Step 1 runs as the registered points arrive. Each point is turned by ``j^in_turn`` and by
``t^(n2*k2)`` and added into column ``k2`` of the front row, overwriting on ``n2 = 0``. A turn is
a choice of component and sign, and a negation is taken as the complement with a carry into
the adder, so the four column adders of each component are the only arithmetic of the step.
When a new row starts, the front row moves to the middle row and the middle row to the back
row. After position 11 the back row holds ``C(0, k2)``, the middle row ``C(1, k2)`` and the front
row ``C(2, k2)``, 12 complex words in all.

Step 2 and step 3 run as a two-stage pipeline that produces one output component a cycle. The
first stage picks ``a``, ``b`` and ``c`` from column ``k2`` and forms ``S`` in the component
being produced and the signed ``D`` of the other component, so that ``k1`` is decoded a cycle
ahead. The second stage adds ``2048*(2a - S)`` (or ``2048*(2a + 2S)``), the sqrt(3)/2 product,
taken as ``2^12 - 2^9 - 2^5 - 2^2 - 1``, and the rounding offset in one carry-save sum, then
shifts and saturates into the output register.

The unit has 636 flip-flops, 45 of them in the input registers and 480 in the three rows.
