R21 to R23: rebuffer chains, two register stages, the tree's buffers and the strip
==================================================================================

R19 left setup at -0.248 ns (8.4005 ns) and -0.510 ns (8.138 ns), and the record of R19
blamed the estimator's arithmetic. Reading every cell of the worst paths on R19's final
database showed otherwise.

Rebuffer chains on the worst paths
----------------------------------

Of the 51 endpoints that failed at 8.138 ns, the worst carried long strings of ``rebuffer*``
cells, each driving a few femtofarads, all inside a box of about 35 x 35 um::

   -0.510 ns  49 rebuffer cells  5.90 ns  u_chan_est.feed_step[2] -> g_gather[1].sum_im[12]
   -0.457 ns  35 rebuffer cells  4.53 ns  u_dft12.pick_column[1]  -> u_dft12.s1_cross[3]
   -0.311 ns  31 rebuffer cells  3.64 ns  u_chan_est.feed_step[2] -> u_dft12.front_re[1]
   -0.181 ns  37 rebuffer cells  4.34 ns  u_equalizer.product_second -> u_equalizer.pair_im[6]

The cells came from setup repair on the global route (the tree stage's database has 56
``rebuffer`` cells, the global route's 984). The tree stage already removed such chains, but
the global-route stage kept them, because ``remove_buffers`` had crashed the router there.
Removing the 504 chained cells from R19's global-route database in a fresh session, routing
again and sizing took global-route setup from -0.623 to -0.568 ns and TNS from -17.09 to
-10.10 ns. Under the chains lay a path of real depth.

The path into the transform
---------------------------

Without the chains, the worst path runs from ``u_chan_est.feed_step`` through the
transform-input selection, the client multiplexer and ``dft12``'s turn and column adders into
``front_re``, about 35 cell levels and 7.5 ns of logic, with ``front_re`` on a gated clock
that arrives 0.65 ns before the counter's::

   u_chan_est.feed_step[2]/CLK    2.802 ns
   u_dft12.front_re[79]/D        10.722 ns   required 9.981 ns   slack -0.740 ns

Sizing within the ECO's 3% cannot take 0.74 ns plus the 0.26 ns of the faster clock out of
that path, so ``dft12`` now registers its seven inputs at the port (commit ``8ec4d4a``).
The transform's results come one cycle later, the estimate-store reads start one step later,
and the subframe takes 19,023 cycles (was 18,903) and the result latency 1,365 cycles (was
1,361).

R21: the global-route stage with chain removal
----------------------------------------------

R21 ran R19's placement through a tree stage and a global-route stage that removed the
chains. It crashed in ``remove_buffers``::

   grt: 485 chained rebuffer cells
   Signal 11 received
    2# grt::GlobalRouter::removeNet(odb::dbNet*)
    4# odb::dbNet::mergeNet(odb::dbNet*)
    5# rsz::UnbufferMove::removeBuffer(sta::Instance*)

With the router's routes in memory, its net callback fails when a buffer's net is merged.
The stage now writes ``grt_buffered.odb`` after the buffering repair and runs again in a new
session, which removes the chains, routes from scratch, sizes for setup and repairs hold.

The tree's buffers
------------------

R19's tree stage added 195,542 um2, of which 3,413 ``sg13g2_buf_16`` tree buffers took
153,585 um2, 2.7 points of the core. Tree stages on R19's placement compared (R21, and the
trials R21b and R21c, which stopped after the tree):

.. list-table::
   :header-rows: 1

   * - Tree
     - Utilization
     - Skew, slow
     - Worst port register
     - Setup, hold
   * - buf_16 (R19)
     - 56.34%
     - 0.481 ns
     - +0.197 ns
     - +0.037, +0.050 ns
   * - buf_8 sink clusters (R21)
     - 56.18%
     - 0.572 ns
     - +0.203 ns
     - +0.036, +0.051 ns
   * - buf_8 tree and sink clusters (R21b)
     - 55.83%
     - 0.637 ns
     - +0.290 ns
     - +0.032, +0.050 ns
   * - buf_8 sink clusters with ``-balance_levels`` (R21c)
     - 56.18%
     - no change
     - no change
     - no change

The buf_8 tree is kept, because R19's final utilization was 1.3 points over the outline's
56% and the global route adds about 0.9 points. Its worst port register was the head of a
scan chain in RE bank 3's wrapper. Chains now start inside the band on the ungated tree.

The strip under the user table
------------------------------

R19's clock misses sat behind tree buffers that the builder had placed in the strip, whose
nets leave it only at its ends. The tree stage now moves every tree buffer with a load
outside a fence to the nearest free point beside it (6 and 7 buffers on R19's placement).
The table stays where it is: the fence still stops the placer's routability mode
(GPL-0053), and moving the table is listed as open.

R22: the equalizer's multiply
-----------------------------

R22 ran the registered transform inputs and the new flow from synthesis (commit ``57e5ebf``). Its two southern chains now start on ``u_chan_est.u_est_bank2.wdata_q[0]``
and ``u_chan_est.bank_addr[1]``, and the tree stage moved 8 buffers out of the strip. Placement
came out at -0.603 ns with ideal clocks (R19: +0.207 ns), and the tree stage at -0.800 ns, all
of it in the equalizer::

   u_equalizer.u_multiply_real.g_digit[0].negative -> u_equalizer.product_real[32]
   45 cells, data 8.447 ns, launch 2.828 ns, capture 2.500 ns, slack -0.800 ns

The Booth multiply with its final add is about 45 cell levels. R19's synthesis mapped it
0.8 ns faster, which left that class at +0.037 ns after the tree; any change elsewhere in the
flat netlist can move it back. The carry-save rows of the three multipliers are now registered
and added in the next cycle (commit ``c2919e9``, 199 flip-flops). The subframe takes 19,143
cycles and the result latency 1,369 cycles.

R22's global route (chains removed in the second session: 166 cells) ended at -1.326 ns, and
the route stage refused it (its bar is -0.7 ns). Beside the equalizer it showed two more
classes near the limit, each about 45 cell levels:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack at global route
   * - ``eq_job[24]`` to ``u_chan_est.b_sum[25]``
     - -0.465 ns
   * - ``u_rm_decoder.g_engine[1].u_engine.fold_result[1]`` to ``pair_result[21]``
     - -0.337 ns

R23: both register stages
-------------------------

R23 is the first layout of the present RTL (commit ``c2919e9``, ``make final`` at 8 threads).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Utilization
     - Notes
   * - Placement
     - +0.270 (+0.007 at 8.138 ns), ideal clocks
     - 
     - 53.27%
     - two chain heads moved into the band: ``u_re_ingest.u_bank3.wdata_q[55]``,
       ``u_chan_est.bank_addr[7]``
   * - Clock tree
     - +0.056
     - +0.050
     - 56.26%
     - 5 tree buffers moved out of the strip; skew 0.626 ns at the slow corner (gated mean
       2.827 ns, ungated 2.976 ns); worst port register +0.211 ns
   * - Global route
     - -0.169, 4 endpoints
     - +0.042
     - 57.26%
     - 19 chained cells removed, 352 hold cells, no overflow; worst class ``eq_job`` into
       ``u_chan_est.b_sum``
   * - Detailed route
     - 
     - 
     - 
     - 0 violations after three antenna rounds (380 diodes), 101 minutes
   * - Extracted route
     - -0.570, TNS -15.29
     - -0.115 slow, -0.076 fast
     - 
     - 319 slew, 9 load and 12 fanout misses

The extracted route is worse than the global route's estimate by 0.40 ns of setup, and its
electrical misses sit on ``hop_tracker``'s list entries in the west end of the band, where
the router detoured the read nets: ``u_hop_tracker.entries[432]`` drives 0.43 pF (limit
0.30 pF) with a 2.73 ns edge::

   _68632_/D                                   1.00    2.90   -1.90 (VIOLATED)
   u_hop_tracker.entries[431]$_DFF_PN0_/SCD    1.00    2.80   -1.80 (VIOLATED)
   u_hop_tracker.entries[432]$_DFF_PN0_/Q      0.30    0.43   -0.13 (VIOLATED, load)

The post-route stage's first pass repaired 517 slew, 16 load and 12 fanout misses with its
margin (334 cells resized, 144 buffers) and sized 4 more slew drivers; its incremental route
of 3,295 changed nets began with 35,373 violations, stood at 10,554 after its third
iteration, and was stopped there, so R23 has no final database and no
sign-off run. A pass that changes this many nets takes about as long to route as the whole
block, so the repair's scope on the list-read nets needs reading before the next run. The route picture is ``r23_route.png``.

What was not done
-----------------

- No whole sign-off of R23, and no ECO round on it.
- The list-read region of ``hop_tracker`` still sets the extracted slews; the strip under the
  user table still stops the placer's routability mode (GPL-0053), and the table was not moved.
- Utilization is 57.26% at R23's global route, over the project's 57% bound, after 244 more
  flip-flops in the two register stages and 352 hold cells at global route.
- Two classes of about 45 cell levels remain near the limit at 8.138 ns: ``eq_job`` into
  ``u_chan_est.b_sum``, and the decoder's fold into its pair sums.
