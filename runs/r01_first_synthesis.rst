R01: first synthesis and the number of mask engines
====================================================

The whole RTL was synthesized for the first time with ``make synth`` (flow/synth.tcl,
Yosys with the slow Liberty), with ``MASK_ENGINES`` at the planned 4 and then at 3.
``logic_cells`` counts cells as sign-off does, without buffers and tie cells.

.. list-table::
   :header-rows: 1

   * - ``MASK_ENGINES``
     - ``logic_cells``
     - Flip-flops
     - Clock gates
     - Tie cells
   * - 4
     - 56,935
     - 12,504
     - 158
     - 3,066
   * - 3
     - 55,153
     - 12,311
     - 157
     - 3,066

The count is well above the estimate of about 31,000 cells in the requirements. The units'
own synthesis runs put most of it in the pass engines (about 27,600 cells for ``dft12``,
``chan_est`` and ``equalizer``), the two 30-entry job lists of ``hop_tracker`` (about 11,100
cells, 4,260 flip-flops of list entries) and the decoder (about 10,600 cells with four
engines). Flip-flops are about half of the cell area on this kit.

Each engine costs about 1,700 cells, so the number of engines cannot bring the count near
31,000. ``MASK_ENGINES`` is set to 3, the setting nearest to it. A 22-bit payload then
decodes in 717 cycles instead of 525, which still leaves the decoder far inside the
subframe budget. The bench figures at 3 engines (``make bench``): ``subframe_cycles``
17,013 and ``result_latency_cycles`` 1,298.

The tie cells are mostly the SRAM macros' test inputs, which the wrappers tie to 0.

The pass engines were then restructured for area with their arithmetic unchanged (run R04).
The count is below the ``cells`` limit of 62,000 in signoff/gyrfalcon_pucch.limits.toml, which
the size check allows to 1.5 times (93,000). That limit is twice the requirements' estimate,
and the check reads it as a planned count, but it is not the specification's planned size.
