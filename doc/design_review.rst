Design review
=============

The architecture was reviewed against the requirements before design work started, and again
after the first fixes. The table below holds each case on which it failed, worked step by step,
with the change that now stands in the design and the testbench run or sign-off step that
covers it.

Entries DR-1 to DR-14 come from the first review, R-1 to R-6 from the second, and R-7 to R-15
from the writing of the specification, against the interface, the unit sections and the RTL as
they then stood. R-16 was found after release 1.1, by a model of the status handshake, and
confirmed on the RTL by the check that now covers it. R-17 was found by a testbench check of
the interface's figures. R-18 was found after release 1.3 by a directed case in which
a user's repetition 0 was lost with its subframe. A case counts as covered only when the named run passes. "Passes on RTL" means
that the named run passed in ``make bench`` on the RTL as it stood when this table was written,
with all twelve runs passing. Sign-off figures are those of run R39, which lays out the
current RTL, from its sign-off with the steps of ``make signoff`` at commit ``5e24d90`` on a
rebuild of R39 from an empty ``build/``. Both revisions passed there.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 12 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - DR-1
     - Because a subframe with no jobs sent no descriptor, its job list never closed. From the
       next subframe on, jobs ran on the wrong REs, or both halves filled and ``re_tready``
       stayed low.
     - serious
     - A subframe descriptor with the subframe number and a job count that may be 0, and the
       subframe number on ``re_tuser``. Halves and lists are paired by number, and an empty
       list frees its half without either pass.
     - ``workload`` (empty subframes), ``errors`` (mismatched numbers)
     - passes on RTL
   * - DR-2
     - Each data symbol carries a separate cell-specific cyclic shift. Despreading with the
       cover alone sums five differently shifted symbols. A single job with one repetition
       then decodes wrongly, and the cover no longer separates users.
     - serious
     - The subframe descriptor carries the shift of each of the ten data symbols, and the
       equalizer removes it before despreading.
     - ``multiuser``
     - passes on RTL
   * - DR-3
     - Soft bits were combined while still scrambled. Because the scrambling changes with
       each subframe, the sums tend to zero over four repetitions.
     - serious
     - ``descrambler`` between the equalizer and the combiner, seeded from the cell ID, the
       subframe number and the user's RNTI. The model's self-test (``make model-check``, in
       CI) checks its Gold sequence of 3GPP TS 36.211, 7.2 against first outputs published
       for the same generator.
     - ``payloads``, ``repetitions``, and the model's Gold sequence check
     - passes on RTL
   * - DR-4
     - Five users on one PRB differ only in their DMRS cyclic shift. A per-subcarrier average
       keeps the other four channels in each estimate (about -6 dB signal to interference),
       and decoding fails.
     - serious
     - Pass 1 separates the users with the 12-point transform, a window around each user's
       taps and the inverse transform, on the shared ``dft12``.
     - ``multiuser``
     - passes on RTL
   * - DR-5
     - Because pass 2 reads 120 REs a job from two banks, 30 jobs need about 1,800 cycles,
       not 1,100.
     - minor
     - Budget corrected. As built, the passes of 30 jobs take about 19,000 cycles and their
       decodes at most about 21,900 with three mask engines, against 119,040.
     - ``workload``
     - passes on RTL, 19,143 cycles
   * - DR-6
     - The repetition count lived only in the user table, which is random after power-up and
       stale after ``rst_n`` or a lost descriptor. A result could therefore combine the wrong
       repetitions.
     - serious
     - The job descriptor carries the repetition index, checked against the table. After
       ``rst_n`` the table is cleared in 64 cycles with ``job_ready`` low.
     - ``repetitions``, ``errors``, ``reset_core``
     - passes on RTL and on the synthesized and final netlists of R39 (sign-off ``gatesim``,
       24 of 24 items)
   * - DR-7
     - Two copies of the configuration drift apart under one-domain resets. Writes before
       ``rst_n`` is released hang the bus or are lost, ``rst_n`` alone silently reverts the
       core's copy, and ``presetn`` during a transfer changes the value being captured.
     - serious
     - One master copy in the ``pclk`` domain, whose writes complete there. The whole set is
       copied to a ``clk`` shadow on each write and after each reset, from a held copy that
       ``presetn`` does not reset. The ports stay not ready until the first copy arrives.
     - ``apb``, ``reset_core``, ``reset_apb``, ``reset_both``
     - passes on RTL and on the synthesized and final netlists of R39 (sign-off ``gatesim``,
       24 of 24 items)
   * - DR-8
     - Payloads of 1 to 11 bits use one (32,O) code repeated to 48 bits, and 12 to 22 bits
       interleave two codewords in pairs of bits. Decoding the two halves apart gets both
       wrong.
     - serious
     - The decoder and the model handle both codings.
     - ``payloads``
     - passes on RTL
   * - DR-9
     - ``rst_n`` between the two beats of a result leaves a header without its payload, and
       the consumer reads the next header as data.
     - minor
     - Header beats have bit 31 set and payload beats have it clear.
     - ``reset_core``
     - passes on RTL
   * - DR-10
     - The two-port macro has no conflict handling, but its model returns the old word. A
       read and a write of one address in one cycle would therefore pass simulation.
     - minor
     - The wrapper asserts that the addresses differ and drives X onto the read data if they
       do not. The combiner as built has no forwarding path, because no read can reach a
       word whose write is still in its pipeline (see the soft combiner section).
     - The assertion in the wrapper, in every run on RTL, and the decode queue check of
       ``make bench``
     - passes on RTL
   * - DR-11
     - Four 220 um rows, two 140 um channels and a 630 um band need 1,789 um, more than the
       1,761 um core that 0.75 mm2 of cells gives.
     - minor
     - The central band takes the core height less 1,159 um and must keep at least 560 um.
       The outer rows lie flush with the core edges, with no halo there.
     - Floorplan script, CI floorplan check
     - passes in CI and on the final and ECO databases of R39 (band 799.0 um, utilization
       56.96% in both)
   * - DR-12
     - The SRAM inputs need 0.72 to 0.90 ns of hold at the slow corner. With balanced clocks
       about 730 input pins need delay cells, and the read path keeps only 0.65 to 0.80 ns
       for wire.
     - minor
     - Each SRAM clock pin is fed ahead of the flops of its wrapper. R-14 aims the advance at
       0.7 ns at the slow corner.
     - Clock report (``scripts/clock_report.tcl``) at the tree and on the extracted layout,
       hold-cell count of the tree stage, sign-off ``slack``
     - passes on R39. Once extracted, every SRAM clock pin is 0.788 to 1.608 ns ahead of its
       input registers at the slow corner (``final/final_clock.rpt``), and hold is met at both
       corners. There are 362 hold cells at the tree stage, 97 of them driving SRAM pins (the
       lowest advances there were 0.696, 0.714 and 0.773 ns), and 512 delay cells in the final
       netlist.
   * - DR-13
     - Static IR drop grows with the clock. A base result between 2.906% and 3% fails at
       122.88 MHz, and the ECO may not touch the grid.
     - minor
     - A tighter base limit, now 2.7% (see R-6), and the drop at 122.88 MHz analysed from the
       first grid.
     - IR analysis at both clocks in ``make signoff``
     - passes on R39 (0.125% on ``VSS``) and on its ECO revision at 122.88 MHz (0.129%)
   * - DR-14
     - The output budget seemed to leave 0.2 ns after a 2.8 ns insertion delay. Port budgets
       count from the mean clock arrival, which takes insertion delay out of them, but port
       registers far from the mean arrival still fail.
     - minor
     - Outputs are driven straight from flops at their edge, and port registers stay within
       500 ps of the mean arrival.
     - Sign-off ``clocks`` (port skew in both modes at every corner), and the clock report
       (``scripts/clock_report.tcl``) on the final layout in ``make signoff``
     - passes on R39. In both revisions the 196 ``clk`` port registers lie within 0.430 ns of
       the mean at the slow corner by sign-off, and within 0.451 ns with late derate by the
       clock report.
   * - R-1
     - Despreading left out the format 3 symbol rotation (90 degrees times
       ``floor(n_cs_cell/64)``, 3GPP TS 36.211, 5.4.2A) and the slot 1 cover
       ``3*n_oc mod 5``. Ten shifts and ten rotations do not fit in one descriptor.
     - serious
     - An optional rotation descriptor (type 3) before the subframe descriptor, and the slot 1
       cover derived from ``n_oc``.
     - ``multiuser``
     - passes on RTL
   * - R-2
     - After a reset an unmatched job list or buffer half could hang the block or pair with
       the wrong subframe.
     - serious
     - Halves and lists are taken in order, the older of two mismatched heads is released
       (modulo 10) and counted in ``ERR_PAIR``, and after ``rst_n`` jobs and setups are
       dropped until a subframe descriptor.
     - ``errors``, ``reset_core``
     - passes on RTL
   * - R-3
     - A legal new user setup changed the payload size or RNTI of a transmission that was
       still queued.
     - serious
     - A job copies the setup of its user into its list entry when it is accepted, and each
       decode queue slot records user, subframe and payload size.
     - ``repetitions``
     - passes on RTL
   * - R-4
     - Because the tracker could not tell where a hop window starts, estimates from two
       frequencies were averaged together.
     - serious
     - Hop position and first-of-window bits in the job descriptor. The tracker restarts the
       window count from them and counts a window that runs past the hop interval in
       ``ERR_HOP``. A window that starts early is normal, because a transmission can begin in
       the middle of a hop window.
     - ``repetitions``, ``errors``
     - passes on RTL
   * - R-5
     - A reset of the APB domain alone left the core on a configuration that the registers no
       longer showed.
     - minor
     - A copy after every configuration write, changed or not, and another when ``presetn``
       is released, which gives the core the reset values.
     - ``reset_apb``
     - passes on RTL
   * - R-6
     - A base drop of 2.9% at 119.04 MHz scales to 2.994% at 122.88 MHz, which leaves almost
       nothing for ECO cells on a frozen grid.
     - minor
     - The base is held to 2.7% at 119.04 MHz, which scales to 2.79% at 122.88 MHz.
     - IR analysis at both clocks in ``make signoff``
     - passes on R39 (0.125% at 119.04 MHz) and on its ECO revision (0.129% at 122.88 MHz)
   * - R-7
     - After ``rst_n`` the interface drops every descriptor other than a subframe descriptor
       until the first one arrives. That includes the rotation descriptor, which must come
       before its subframe descriptor. The first subframe after a reset is therefore despread
       with zero rotations and decodes wrongly without any error count.
     - serious
     - ``hop_tracker`` stores rotation descriptors at all times and drops only setups and
       jobs, each counted in ``ERR_DESC``. The interface now says the same.
     - ``reset_core`` (the part after the reset opens with a rotation descriptor)
     - passes on RTL
   * - R-8
     - The interface does not say when a new ``CELL_ID``, ``DTX_THRESHOLD`` or ``CTRL`` value
       takes effect. The descrambler takes the cell ID at the start of each job. A write
       during pass 2 therefore splits a subframe between two IDs at a job that the crossing
       delay decides, and no model can predict which.
     - minor
     - None in the design. The interface now states that the first job or decode to use a
       new value is not defined, and that software changes the configuration while the block
       is idle. The testbench writes the configuration only then.
     - ``apb``
     - closed in the interface
   * - R-9
     - The interface gave no outcome for a user setup during a transmission, for a subframe
       descriptor with number 10 to 15 or a job count of 31, or for ``job_ready`` while both
       job lists are full. A testbench written from the interface alone cannot check them.
     - minor
     - The hop tracker section defines all three (the setup restarts the user, the descriptor
       is dropped and counted, ``job_ready`` stays low), and the interface now has all three
       rows.
     - ``descriptors`` (setups in mid-transmission, a job count of 31 and a subframe number of
       12 on an open list, both job lists full), ``errors``
     - passes on RTL
   * - R-10
     - The base clock comes from a fractional divider, whose cycles are not all equal. A
       divider that counts 8 or 9 cycles of a 983.04 MHz source to reach 119.04 MHz gives
       some cycles of 8.138 ns. A netlist closed only at 8.4005 ns therefore fails on those
       cycles.
     - serious
     - None inside the block. The integration notes require every ``clk`` cycle, not the mean,
       to be at least 8.4005 ns long less the jitter share of the setup uncertainty.
     - Chip integration
     - open
   * - R-11
     - The sign-off IR analysis feeds each TopMetal1 pin along its whole length, but the chip
       feeds it only where its TopMetal2 straps cross. The drop along TopMetal1 between two
       crossings is left out.
     - minor
     - The sign-off configuration feeds each TopMetal1 strap only where the TopMetal2 straps
       of the chip cross it, every 200 um (``make power-sources``). The segment between two
       feeds is therefore part of the analysis.
     - IR analysis in ``make signoff``
     - passes on R39: 0.125% on ``VSS`` with those feed points
   * - R-12
     - The base sign-off configuration takes the locked 3% IR limit as it is. A base with
       2.95% therefore passes sign-off and then fails at 122.88 MHz. The fix of R-6 is not
       enforced.
     - minor
     - The base configuration carries a goal of 2.7% on ``ir_drop_pct``, since the locked
       limit cannot be tightened in place.
     - ``goals`` in ``make signoff``
     - passes on R39 (0.125% against 2.7%)
   * - R-13
     - At 56% utilization the west and east margins beside the macro columns fall below the
       20 um halo once the standard-cell area after repair is under about 0.66 mm2, and the
       central band falls below 560 um under about 0.62 mm2.
     - minor
     - The floorplan script stops with an error in either case, which keeps the outline fixed
       at RTL freeze from silently breaking the halo or the band. Run R03 placed 1.291 mm2 of
       cells, far from either bound.
     - Floorplan script, CI floorplan check
     - script check in place, R03 far from the bounds
   * - R-14
     - An advance of 0.5 ns does not clear the SRAM data-input hold. At the slow corner the
       data inputs need 0.99 ns, and a wrapper flop launches after 0.40 ns with its early
       derate. With the 50 ps uncertainty, the 576 data inputs of the single-port macros are
       therefore 0.15 ns short and need delay cells. One tree level above the flops, where the
       architecture connects the SRAM clock pins, gives only 0.14 to 0.27 ns.
     - minor
     - The clock tree script gives each SRAM clock pin a separate branch, measures its
       advance, and aims at 0.7 ns at the slow corner (run R09). The input paths keep more
       than 5 ns of setup slack with up to 1.5 ns.
     - Post-CTS hold timing and hold-cell count, ``cts/hang.rpt``, and the clock report on the
       extracted layout
     - passes on R39. There are 362 hold cells at the tree stage, of which 97 drive SRAM pins
       (of 576 data inputs that balanced clocks would leave short), where the lowest advances
       were 0.696, 0.714 and 0.773 ns. On the extracted layout every SRAM clock pin is at least
       0.788 ns ahead of its input registers at the slow corner.

   * - R-15
     - The Metal5 straps of the architecture over the cell area run parallel to the Metal1
       rails. With the first grid settings (pitch 50.4 um, offset 12.6 um) pdngen could not
       tie every rail to TopMetal1 and stopped with PDN-0179 ("Unable to repair all
       channels"), because the straps covered the via stacks of the rails of the other net.
     - serious
     - The straps now lie midway between rails (pitch 52.92 um, offset 1.89 um), and the same
       test floorplan builds a complete grid. They reach only TopMetal1 and carry no cell
       current.
     - ``make pdn``, sign-off ``grid``
     - passes on R39 (``grid``, 7 of 7 items)
   * - R-16
     - With ``rst_n`` at the former minimum of 4 ``clk`` cycles, the status sender can leave
       reset while the receiver still acknowledges the request that the reset cleared (up to
       3 ``pclk`` cycles). It takes the stale acknowledge for the answer, the handshake runs
       out of step until the next ``rst_n``, and the receiver can load ``held`` less than one
       ``clk`` period after it was written (6.97 ns in ``reset_core``).
     - serious
     - The minimum length of ``rst_n`` is 4 ``pclk`` cycles, which lets the acknowledge fall
       before the sender leaves reset. The RTL is unchanged.
     - Status copy check bound into ``status_receiver`` in ``make bench``, all runs with
       ``rst_n`` at the new minimum, and ``tests/faults/short_core_reset.patch`` (sign-off
       ``faults``)
     - passes on RTL. At 4 ``clk`` cycles the check fails in ``reset_core``.

   * - R-17
     - The interface gave "a job every 5" cycles, while the hop tracker section and the RTL
       drop a job with no open list in 2 cycles. A testbench check written from the interface
       sentence failed in ``errors`` and ``descriptors``, on jobs that follow a subframe
       descriptor that opens no list.
     - minor
     - The interface now gives the cycles of each descriptor kind, as the hop tracker section
       does.
     - Descriptor timing check of the testbench (``job_ready`` high again exactly 2 or 5
       cycles after the handshake), every run
     - passes on RTL
   * - R-18
     - A job in a list released unprocessed, because its subframe was cut by an early
       ``re_tlast`` or was the first after ``rst_n``, had already moved its user to the next
       repetition. The user's next repetition was combined onto the sums of the user's earlier
       transmission, or of the time before the reset, and its result carried that
       transmission's bits.
     - serious
     - ``subframe_ctrl`` reads the jobs of a list released unprocessed and closes each user's
       chain. The user's later repetitions are not combined and send no result until its next
       repetition 0 (interface, Pairing halves and lists).
     - ``lost_transmission`` case, played in ``errors`` after a reset of the core: three
       trials of each case, every user once, results compared with the model and checked for
       the bits of a user's previous result
     - passes on RTL and on the synthesized and final netlists of R39 (sign-off ``gatesim``,
       whose ``errors`` runs play the case). The RTL of release 1.3 fails it.

Open items
----------

The following stay open:

- The reroute of the post-route stage after an overflow, and its placement estimate where
  global routes miss pins, have run on this design only (R30 to R32, R34, R35). A second overflow in
  one pass, or an overflow of the rip-up route itself at 8 gcells, still ends the pass.
- After an overflowing route, OpenROAD writes a later congestion report into a file of the
  working folder whose name is a few bytes of memory. The flow does not read these files.
- Four mutants from sign-off's mutant sample survive every run: ``dq_rd_valid``, ``running`` or
  ``a_part`` left without reset, and the rotation stored one cycle later. No test in functional
  mode can kill them, because each is proven equal to its module in functional mode
  (``scan_mode`` = ``scan_en`` = 0) with SBY (``make mutant-proofs``, also in CI). Mutant 107
  differs from ``hop_tracker`` with ``scan_en`` high outside scan mode.
- The proofs take different lengths of time. Mutant 32 in ``soft_combiner`` and mutant 107 in
  ``hop_tracker`` (31 and 106 in the names of the proofs, from earlier samples) are proven by PDR in
  seconds, and mutant 96 in ``chan_est`` by signal correspondence and PDR in about 7 s. Mutant
  90 in ``rm_decoder`` is proven by induction over an invariant of 123 assertions in about seven
  to nine minutes on an idle machine. Its limit is 1,500 s, because one task ran past 840 s on a
  loaded one.
- The driver sees a counterexample for a mutant with ``queue_full`` inverted, as it must, and
  the ``chan_est`` proof gives one when ``a_part`` is also inverted. The ``chan_est`` proof
  leaves out the stage-B weight assertion, which a free ``job`` input can break and
  ``subframe_ctrl`` never does. The ``rm_decoder`` invariant is written for three engines and
  the present pipeline. A change there therefore makes the proof fail rather than pass falsely.
  Sign-off also attempts proofs of these mutants, but its attempts leave empty logs, and the
  mutants stay counted as survivors.
- The collision check of the two-port macro (DR-10) relies on ``rm_decoder`` reading only
  filled queue slots. The proofs found that the assertion in the wrapper fires with free
  decoder inputs. Because the assertion is in the RTL of the wrapper, the gate-level runs do not
  have it. ``make bench`` binds a check into ``soft_combiner`` that counts the slots filled by
  final repetitions and fails on ``dq_rd_en`` or ``dq_release`` with none complete, and on a
  ``dq_valid`` that disagrees with the count. Sign-off builds the bench without it, because its
  bench may not reach inside the design. The sign-off runs and the netlist runs therefore do not
  check this.
- Only an analysis by the chip team can close R-10.
- The status copy check of R-16 also runs in ``make bench`` only, for the same reason as the
  decode queue check. Sign-off's ``faults`` check runs it on the shorter reset.

Three former survivors fail the readback checks of ``reset_apb`` and ``reset_core``: the status
copy started one ``clk`` cycle earlier, the copy landed one ``pclk`` cycle later, and
``CORE_LOADED`` rose early after ``presetn`` alone.
