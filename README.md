# gyrfalcon-pucch

gyrfalcon-pucch is an LTE-M PUCCH format 3 repetition receiver for one cell, implemented in
IHP SG13G2 as a flat block with 13 SRAM macros. It takes the six PUCCH PRBs of each subframe
from the FFT over AXI4-Stream, estimates each user's channel, equalizes and despreads the
user's data, combines soft bits over 1 to 32 repetitions and decodes the dual Reed-Muller code
of up to 22 bits. Results leave on a second AXI4-Stream, jobs arrive as 64-bit descriptors, and
configuration is over APB on its own clock. The base revision targets 119.04 MHz, and a timing
ECO on the routed database raises it to 122.88 MHz.

![Routed block, run R19](runs/r19_final.png)

The picture is the routed layout of run R19: RE buffer, estimate and soft-bit SRAM columns
from west to east in four rows, logic in the central band and the wrappers of the outer banks
in the channels between the rows, and the user table at the west end of the band, above the
strip that holds RE bank 2's wrapper.

## Targets and results

The last whole sign-off is that of run R19 (flow of commit `685876d` with the post-route stage
of `3e3b954`, sign-off with `--record` from `d34c9ad`, the ECO round of `ce0b1a9` signed off
from `1f1f381`). Its figures are in the table. Since then the RTL has two more register
stages and the flow has changed (runs/r21_r23_rebuffer_chains_and_register_stages.rst), so
R19 no longer describes the design at this commit. Run R23 (commit `c2919e9`) is the first
layout of the present RTL, and its figures so far stand below the table. runs/index.rst has
the table of runs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, base | 119.04 MHz (8.4005 ns) | setup WNS -0.248 ns on 12 endpoints (-1.466 ns in all); hold met, +0.031 ns at the fast corner | R19 sign-off |
| Base at the ECO clock | | setup WNS -0.510 ns at 8.138 ns, 51 endpoints, -7.87 ns in all | R19 final stage |
| Core clock, after ECO | 122.88 MHz (8.138 ns) | setup WNS -0.510 ns on 25 endpoints (-5.705 ns in all); hold met | ECO on R19, sign-off |
| ECO disturbance | at most 3% of instances | 91 of 72,428 instances (0.126%; 0.228% by sign-off's sum of the four counts); grid and macros unchanged | ECO on R19 |
| Outline | 3:2 at 56% of the area after repair | core 2,934.72 x 1,958.04 um, die 2,954.88 x 1,980.72 um (5,852,790 um2), frozen | R07 area |
| Utilization | 56% | 57.29% after routing | R19 |
| Standard cells | about 31,000 (estimate) | 72,415 placed cells after routing, with tree, repair, hold and antenna cells | R19 |
| Subframe throughput | at most 119,040 cycles | 19,143 cycles (`bench_subframe_cycles`) | `make bench` at this commit |
| Result latency | at most 4,500 cycles | 1,369 cycles (`bench_result_latency_cycles`) | `make bench` at this commit |
| Static IR drop | 3% (base held to 2.7%) | 0.090% on `VDD`, 0.126% on `VSS` | R19 sign-off |
| Power | | 43.6 mW in the workload run (typical corner, 8.4005 ns) | R19 sign-off |
| Clock-pin slew, typical corner | 150 ps | 198 ps on 2 registers of RE bank 3's wrapper | R19 sign-off |
| Port registers from the mean arrival | 0.5 ns | 0.504 ns on one register of RE bank 3's wrapper | R19 sign-off |
| Sign-off, base | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass; slack, clocks and electrical open | R19 sign-off with `--record` |
| Sign-off, ECO revision | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass; slack, clocks and electrical open | ECO on R19, sign-off with `--record` |

R23 so far (flow stages, slow corner, 8.4005 ns; runs/r23_route.png): placement +0.270 ns
(+0.007 ns at 8.138 ns, ideal clocks), clock tree +0.056 ns setup and +0.050 ns hold at
56.26% utilization, global route -0.169 ns on 4 endpoints (`eq_job` into
`u_chan_est.b_sum`) with no overflow at 57.26%, detailed route with 0 violations. Once
extracted, the routed layout reads -0.570 ns setup (TNS -15.29 ns), -0.115 ns hold and 319
slew misses, most on `hop_tracker`'s list entries in the west end of the band. The post-route
repair's first pass changed 3,295 nets, and its incremental route was stopped unfinished at
10,554 violations, so R23 has no final database and no sign-off.

## What is closed and what is open

Closed: the specification (doc/), the reference model and cases, the RTL of every unit, the
testbench (twelve runs), coverage and mutants (sign-off's function group passes at this
commit), and the flow from synthesis to GDS with a post-route repair stage on extracted
wires. The four mutants that no run kills are proven equal to their modules
(`make mutant-proofs`, in CI). On R19 hold is met at both corners, every SRAM input is
clocked 0.82 ns or more ahead of its launching registers, and every Liberty limit is met;
the scan shift simulation, the four-state reset check and the ECO's disturbance and grid
checks pass. The hand-off views of both revisions build (`make views`, `make eco-views`).
There is no release yet.

Since R19, the worst paths were read cell by cell. Chains of up to 50 `rebuffer` cells from
setup repair on the global route sat on them (5.9 ns on one path), and the global-route stage
now removes such chains. Under them lay two paths of about 45 cell levels, which the RTL now
cuts with register stages: the inputs of `dft12` and the carry-save rows of the equalizer's
Booth multiplies. The clock tree is built of `sg13g2_buf_8`, tree buffers no longer stay in
the strip under the user table, and scan chains start inside the band.

Open, so the design is **not signed off** (signoff/pending has each item with its figure):

- Whole sign-off of the present RTL and flow: R23's post-route repair was stopped unfinished
  and R23 has no sign-off; R19's classes (slack, clocks, electrical) stand open until then. R23's extracted route
  misses setup by 0.570 ns and has 319 slew misses on the list-read nets of `hop_tracker`,
  which the router detoured in the congested west end of the band.
- The ECO revision at 122.88 MHz: R19's round left setup at -0.510 ns. On R23 the paths of
  about 45 cell levels that remain (`eq_job` into `u_chan_est.b_sum`, and the decoder's
  fold into its pair sums) are those to read at 8.138 ns.
- The fenced strip under the user table stops the placer's routability mode (GPL-0053).
  Moving the table off RE bank 2's pin face needs a new floorplan review and was not done.
- Utilization: 57.29% on R19 and 57.26% on R23's global route, over the project's floorplan
  check of 56% + 1 point (`make check-floorplan`).

The specification's planned size is about 49,000 logic cells at `MASK_ENGINES` = 3 (runs R01
and R17), 1.6 times the requirements' estimate of about 31,000. The `cells = 62000` of the
locked limits is a ceiling at twice that estimate, not a planned size.

## Using the repository

The project needs these tools on the path: `signoff` (the sign-off command, which judges every
check), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, SBY with Z3 and
yosys-abc, Python 3 with numpy, GNU make, patch and jq, and the IHP SG13G2 PDK under
`$PDK_ROOT` with the OpenROAD flow platform under `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | The test command: function checks on the RTL, the flow through placement, early sign-off and the floorplan check. `.ci/run` installs what it needs and calls it. |
| `make bench` | Builds the testbench with Verilator and runs the twelve runs. |
| `make cases`, `make model-check` | Regenerates the test cases from the reference model, and runs the model's self-test. |
| `make synth`, `make place` | Runs the flow to synthesis or placement under `build/gyrfalcon_pucch/`. |
| `make scan-check`, `make xcheck` | The scan shift simulation and the four-state reset check. |
| `make signoff` | Rebuilds the design to GDS (post-route repair included), runs the ECO rounds under `eco/`, writes the hand-off views of both revisions, runs `signoff` on both configurations, power and IR of the base at 8.138 ns, the slack agreement, and the project's own checks on both final databases (scan shift, four-state reset, floorplan and utilization, clock skew and slew, ECO disturbance and grid). |
| `make postroute`, `make final` | The post-route repair on extracted wires, and the final database, GDS and clock report. |
| `make eco`, `make eco-views` | The timing ECO at 8.138 ns: the round scripts under `eco/` applied in order to the final database, and its hand-off views. |
| `make views` | The base's hand-off views: GDS, LEF, Liberty at slow, typical and fast, netlist, SPEF per corner, SDC per mode. |
| `make eco-touched`, `make grid-compare` | The ECO's disturbance against the 3% limit, and its supply shapes against the base's. |
| `make mutant-proofs` | The equivalence proofs of the four mutants that no run kills. |
| `make slack-agreement` | The flow's slack against sign-off's on the worst endpoints, after a sign-off run. |
| `make power-sources` | Writes the IR feed points from the power grid. |
| `make integration-figures` | Prints the figures of the integration notes (pins, supply straps, insertion delays, port registers, chains, output slacks) for the final database. |

`build/` is scratch. Every result is rebuilt from the committed files.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | The self-checking testbench |
| `model/` | The bit-exact reference model and the case generator |
| `tests/cases/` | Generated test cases, and the mutant patches of the proofs |
| `tests/equiv/` | Equivalence proofs of the surviving mutants |
| `tests/faults/` | Generators of the bad inputs that the project's own checks must fail on |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Synthesis, floorplan, power grid, placement, clock tree, routing, post-route repair, finishing and ECO scripts |
| `eco/` | The ECO rounds, one script each, applied in order |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration and the locked limits |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Run table and records |
