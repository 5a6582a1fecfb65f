apb_regs
~~~~~~~~

``apb_regs`` is the APB slave in the ``pclk`` domain. It holds the master copy of the
configuration (``CTRL``, ``CELL_ID``, ``DTX_THRESHOLD``), copies it to the ``clk`` shadow
``cfg``, and brings the status counters of ``core_counters`` back for reading. The register map
is given under Registers in the interface section.

APB transfers
^^^^^^^^^^^^^

The slave decodes ``apb_paddr[11:2]`` in the setup phase and registers ``apb_prdata`` and
``apb_pslverr`` at its end, so both are valid throughout the access phase. A write takes effect
at the end of the access phase, so a read in the next transfer returns the new value.

``apb_pready`` comes from a flop that is 0 while the ``pclk`` domain is in reset and rises at
the end of the first cycle after the reset ends. A transfer that reaches its access phase
before then waits until ``apb_pready`` rises. The read data and the error flag are captured in
every such wait cycle as well, so the transfer completes with the right values. Every other
transfer has zero wait states.

Configuration copy
^^^^^^^^^^^^^^^^^^

The copy is a four-phase request and acknowledge handshake between ``config_sender`` in the
``pclk`` domain and ``config_receiver`` in the ``clk`` domain. Each handshake signal crosses
through a two-flop synchronizer (``cdc_sync``) of the receiving domain.

.. list-table::
   :header-rows: 1

   * - Register
     - Domain
     - Reset
     - Purpose
   * - ``copy_due``
     - ``pclk``
     - 1 (``presetn``)
     - A configuration register was written since the last start.
   * - ``request``
     - ``pclk``
     - 0 (``presetn``)
     - Request, held high until the acknowledge arrives.
   * - ``idle_before``
     - ``pclk``
     - 0 (``presetn``)
     - The handshake was idle in the previous cycle.
   * - ``held``
     - ``pclk``
     - none
     - The copy that crosses. Loaded only when a copy starts.
   * - ``acknowledge``
     - ``clk``
     - 0 (``rst_n``)
     - Follows the synchronized request. Rises when the shadow is loaded.
   * - ``cfg``
     - ``clk``
     - register reset values (``rst_n``)
     - The shadow used by the core.
   * - ``cfg_loaded``
     - ``clk``
     - 0 (``rst_n``)
     - Set by the first load after reset.

A copy starts when it is wanted and the handshake has been idle (request and synchronized
acknowledge both low) in this cycle and the one before. It is wanted while ``copy_due`` is set
or while the synchronized ``cfg_loaded`` reads 0. At the start ``held`` takes the registers and
the request rises. A write to a configuration register in the same cycle keeps ``copy_due`` set,
so its value follows in the next copy. The receiver loads ``cfg`` from ``held`` in the cycle in
which the synchronized request is high and its acknowledge is still low, sets ``cfg_loaded``,
and raises the acknowledge. The sender then drops the request, and the receiver drops the
acknowledge when it sees the request low.

``held`` changes only at a start, and a start needs the acknowledge low, which the receiver
gives only after it has seen the request low. The shadow therefore loads from a stable ``held``
and holds either the old or the new set. Constrain the paths from each ``held`` copy to its
receiving register with a maximum delay of one period of the receiving clock (data path only),
since ``held`` is launched at the same edge as the request and loaded at least two receiving
edges after the request is first sampled.

``STATUS.COPY_BUSY`` reads 1 while a copy is wanted or the handshake is not idle, and
``STATUS.CORE_LOADED`` is the synchronized ``cfg_loaded``. Once you read ``COPY_BUSY`` as 0,
the shadow holds the last value written.

The bounds below include one cycle of synchronizer resolution at each crossing. Simulation
without metastability gives 1 ``pclk`` + 3 ``clk`` cycles in the first case.

.. list-table:: Copy timing, from the ``pclk`` edge that ends the write
   :header-rows: 1

   * - Case
     - At most
   * - Handshake idle: shadow loaded
     - 1 ``pclk`` + 4 ``clk`` cycles
   * - Start of one copy to the start of the next
     - 9 ``pclk`` + 8 ``clk`` cycles
   * - Write during a copy in flight: shadow loaded
     - 9 ``pclk`` + 12 ``clk`` cycles

Resets
^^^^^^

``presetn`` alone returns the registers to their reset values, sets ``copy_due`` and clears the
request. The receiver either has already seen the request, and loads the unchanged ``held``,
or sees it fall and does nothing. Either way the shadow holds a whole set. The first copy
after the reset starts in the second cycle after the ``pclk`` domain leaves reset and carries
the reset values.

``rst_n`` alone clears the shadow, ``cfg_loaded`` and the receiver's acknowledge. The sender
sees ``cfg_loaded`` low and starts a copy when the handshake is idle. A request still waiting
when ``rst_n`` is released is loaded at once.

Each sender waits a whole idle cycle before it starts, because ``rst_n`` can break the order of
the handshake. After ``rst_n`` alone the configuration receiver, just out of reset, can still
load on the previous request for up to two ``clk`` cycles while the sender already reads its
acknowledge as low. ``held`` then changes at least two ``pclk`` cycles after the request fell.
In the other direction the status receiver can still load on a request that ``rst_n`` has
cleared for up to two ``pclk`` cycles, and its acknowledge falls up to 3 ``pclk`` cycles after
the request. ``rst_n`` must therefore last at least 4 ``pclk`` cycles. The sender then leaves
reset after the acknowledge has fallen, and changes ``held`` after the last load on the old
request.

With ``rst_n`` held for only 4 ``clk`` cycles, the sender can start while the old acknowledge
is still high, take it for the answer and drop its request after one cycle. The receiver may
still catch that request, and the two sides then run out of step until the next ``rst_n``,
with ``held`` written in the receiver's load cycle. In the ``reset_core`` run such a load came
6.97 ns after the write, under the one ``clk`` period to which the SDC bounds the ``held``
paths, which can capture a mix of old and new bits in silicon. The status copy check that
``make bench`` binds into the receiver fails on this, and passes with the 4 ``pclk`` minimum
(``tests/faults/short_core_reset.patch`` restores the shorter reset).

Status copy
^^^^^^^^^^^

``status_sender`` in the ``clk`` domain and ``status_receiver`` in the ``pclk`` domain use the
same handshake in the other direction, with the seven counters (112 bits) as the data.
``core_counters`` keeps the counters in the ``clk`` domain. Each counts the one-cycle pulses of
its event, stops at 65,535 and is cleared by ``rst_n``. The sender starts a new copy whenever
the handshake has been idle for two cycles, so the loop runs while the ``clk`` domain is out of
reset. One round takes at most 8 ``pclk`` + 9 ``clk`` cycles, and a counter read over APB can be
that much older than the count in the core, plus the 4 ``pclk`` cycles that the copy takes to
arrive. The sender's ``held`` has no reset, and the receiver's copy is reset by ``presetn``, so
after ``presetn`` the counter registers read 0 until the first round arrives, at most 11
``pclk`` + 9 ``clk`` cycles after ``presetn`` is released at the port. That round can carry the
counts from when ``presetn`` was asserted, because the sender keeps its request and ``held``
through ``presetn``. From the second round on, at most 19 ``pclk`` + 18 ``clk`` cycles after the
release, every read meets the age bound.

Crossings
^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
   * - Configuration request
     - ``pclk``
     - ``clk``
     - Two-flop synchronizer
   * - Configuration acknowledge
     - ``clk``
     - ``pclk``
     - Two-flop synchronizer
   * - ``cfg_loaded``
     - ``clk``
     - ``pclk``
     - Two-flop synchronizer
   * - Configuration ``held``
     - ``pclk``
     - ``clk``
     - Held data, loaded under the synchronized request
   * - Status request
     - ``clk``
     - ``pclk``
     - Two-flop synchronizer
   * - Status acknowledge
     - ``pclk``
     - ``clk``
     - Two-flop synchronizer
   * - Status ``held``
     - ``clk``
     - ``pclk``
     - Held data, loaded under the synchronized request
