# gyrfalcon-pucch

gyrfalcon-pucch is an LTE-M PUCCH format 3 repetition receiver for one cell, implemented in
IHP SG13G2 as a flat block with 13 SRAM macros. It takes the six PUCCH PRBs of each subframe
from the FFT over AXI4-Stream, estimates each user's channel, equalizes and despreads the
user's data, combines soft bits over 1 to 32 repetitions and decodes the dual Reed-Muller code
of up to 22 bits. Results leave on a second AXI4-Stream, jobs arrive as 64-bit descriptors, and
configuration is over APB on its own clock. The base revision targets 119.04 MHz, and a timing
ECO on the routed database raises it to 122.88 MHz.

![Routed block, run R28](runs/r28_final.png)

The picture is the routed layout of run R28: RE buffer, estimate and soft-bit SRAM columns
from west to east in four rows, logic in the central band and the wrappers of the outer banks
in the channels between the rows, and the user table at the west end of the band, above the
strip that holds RE bank 2's wrapper.

## Targets and results

The figures are those of run R28 and of its ECO revision. R28 is the flow of commit `46c7159`
built from synthesis at 8 threads (its stages up to the detailed route ran at `91de2e1`,
whose scripts for those stages are the same, and a second build of `91de2e1` gave the same
placement and global route). Both revisions were signed off with `--record` from commit
`f23d845`, which is `46c7159` with the pending list of that run. runs/index.rst has the table
of runs, and runs/r27_r28_clock_detours_load_repair_and_determinism.rst the record of R27 and
R28.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, base | 119.04 MHz (8.4005 ns) | setup WNS +0.239 ns, hold WNS +0.025 ns, every mode and corner | R28 sign-off |
| Base at the ECO clock | | setup WNS -0.023 ns at 8.138 ns, hold met, on the flow's extraction as the ECO stage opens it (sign-off did not time the base at 8.138 ns) | R28, ECO stage's start |
| Core clock, after ECO | 122.88 MHz (8.138 ns) | setup WNS +0.045 ns, hold WNS +0.025 ns, every mode and corner | ECO on R28, sign-off |
| ECO disturbance | at most 3% of instances | 5 of 70,811 instances resized (one of them also moved), 0.007%; grid and macros unchanged | ECO on R28 |
| Outline | 3:2 at 56% of the area after repair | core 2,934.72 x 1,958.04 um, die 2,954.88 x 1,980.72 um (5,852,790 um2), frozen | R07 area |
| Utilization | 56% | 56.95% after routing (the floorplan check allows 57%) | R28 |
| Standard cells | about 31,000 (estimate) | 70,798 placed cells after routing, with tree, repair, hold and antenna cells | R28 |
| Subframe throughput | at most 119,040 cycles | 19,143 cycles (`bench_subframe_cycles`) | `make bench` at this commit |
| Result latency | at most 4,500 cycles | 1,369 cycles (`bench_result_latency_cycles`) | `make bench` at this commit |
| Static IR drop | 3% (base held to 2.7%) | 0.084% on `VDD` (1.01 mV), 0.110% on `VSS` (1.32 mV) at 8.4005 ns; 0.114% (1.37 mV) at 8.138 ns (`make signoff`'s power and IR run at the ECO clock) | R28 sign-off |
| Power | | 40.6 mW in the workload run (typical corner, 8.4005 ns) | R28 sign-off |
| Clock-pin slew, typical corner | 150 ps | 245.5 ps on 1 of 11,334 register clock pins (`u_hop_tracker.entries[4255]`); R26's 255.8 ps on RE bank 2's wrapper is gone | R28 sign-off |
| Port registers from the mean arrival | 0.5 ns | 0.395 ns | R28 sign-off |
| Slew, load and fanout limits | 1.0 ns (SDC), Liberty's | met in both revisions | R28 and its ECO, sign-off |
| Sign-off, base | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass (DRC 0 violations, LVS clean); clocks open | R28 sign-off with `--record` |
| Sign-off, ECO revision | SIGNOFF PASS | SIGNOFF OPEN: 29 checks pass (DRC 0 violations, LVS clean, frozen grid and macros); clocks open | ECO on R28, sign-off with `--record` |

## What is closed and what is open

Closed: the specification (doc/), the reference model and cases, the RTL of every unit, the
testbench (twelve runs), coverage and mutants (sign-off's function group passes at this
commit), and the flow from synthesis to GDS with a post-route repair stage on extracted
wires. The four mutants that no run kills are proven equal to their modules
(`make mutant-proofs`, in CI). On R28 setup and hold are met at both corners in both modes at
119.04 MHz, and the ECO revision meets them at 122.88 MHz with 5 instances resized. Slew, load
and fanout limits are met in both revisions. Every SRAM input is clocked 0.86 ns or more ahead of its launching registers, the port
registers lie within 0.40 ns of the mean arrival, and utilization is 56.95%. The flow's
report-reader tests, the scan shift simulation, the four-state reset check, the floorplan
check, the clock report on the ECO database and the ECO's disturbance and grid checks pass on
R28 and its ECO revision (`make flow-tests`, `make scan-check`, `make xcheck`,
`make check-floorplan`, the clock report, `make eco-touched` and `make grid-compare`, run at
commit `46c7159` on R28's build). The ECO revision's IR drop at 122.88 MHz is 0.114% and its
power 41.9 mW (its sign-off).

Since R26, five causes were removed (runs R27 and R28). The tree stage gives registers and
clock gates that a clock net reaches only round a macro a buffer of their own, which took
R26's 255.8 ps in the strip away. The post-route stage's fallback repair, for when
`repair_design` stops on a missing global route, aims 2% under each slew and load limit and
buffers SRAM outputs over their load limit. The strip's fence lists its cells by name: it was
ordered by memory address, so two builds of one commit placed the strip differently, and a
clean rebuild of R27's commit ended its global route at -1.057 ns. The global-route stage
repairs again what its last reroute breaks. The post-route stage and ECO round 1 size the
paths into clock-gate enables, which `repair_timing` leaves out (R28's first pass ended at
-0.056 ns on one).

Open, so the design is **not signed off** (signoff/pending has each item with its figure):

- Clock-pin slew at the typical corner, in both revisions: 245.5 ps against 150 ps on one
  register, `u_hop_tracker.entries[4255]`. Its leaf `clock_wide_140` holds two list-entry
  registers 724 um apart (half perimeter), because the tree stage's leaf split formed groups
  by count; its wire was extracted at 0.254 pF (R26: 0.150 pF on the same leaf). Commit
  `b4204e1` cuts such groups again where they span more than 300 um (68 groups on R28's tree).
  Run R29 with it read 98 ps at the typical corner on the flow's extraction of its routed
  database, but its post-route pass failed in the incremental global route (GRT-0116), so its
  final database is unrepaired (-0.053 ns setup, -0.147 ns hold, 20 slew misses) and was not
  signed off. The ECO keeps the base's tree, so the ECO revision inherits the miss.
- The post-route stage drops a pass whose incremental global route overflows and keeps the
  database before it, without a second try (R29).
- The user table was not moved off RE bank 2's pin face, so the strip remains. Moving it
  needs a new floorplan review.
- `make signoff` was not run from a clean checkout of a commit whose flow gives the signed-off
  result; the rebuild of `5a3a243` stopped at its route stage (see above). No release has been
  made.

The flow's own report at 8.138 ns on the final database (`final.rpt`) reads -0.078 ns on 14
endpoints. On R26 the same report's misses were all `scan_en` paths into `pclk` registers
under the clk-to-pclk maximum delay, which that report times with the test controls free
while sign-off's `func` mode holds them at 0; R28's 14 endpoints were not read one by one. A
fresh session at 8.138 ns, as the ECO stage opens it, reads -0.023 ns on the same database,
and the ECO's round 1 takes that to +0.045 ns.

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
| `make flow-tests` | Tests of the flow's own report readers on written report text (the post-route slew and load reader), a bad line among them. |
| `make signoff` | Rebuilds the design to GDS (post-route repair included), runs the ECO rounds under `eco/`, writes the hand-off views of both revisions, runs `signoff` on both configurations side by side, power and IR of the base at 8.138 ns, the slack agreement, and the project's own checks on both final databases (flow report readers, scan shift, four-state reset, floorplan and utilization, clock skew and slew, ECO disturbance and grid). |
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
| `tests/flow/` | Tests of the flow's own report readers |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Synthesis, floorplan, power grid, placement, clock tree, routing, post-route repair, finishing and ECO scripts |
| `eco/` | The ECO rounds, one script each, applied in order |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration and the locked limits |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Run table and records |
