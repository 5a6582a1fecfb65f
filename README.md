# gyrfalcon-pucch

gyrfalcon-pucch is an LTE-M PUCCH format 3 repetition receiver for one cell, implemented in
IHP SG13G2 as a flat block with 13 SRAM macros. It takes the six PUCCH PRBs of each subframe
from the FFT over AXI4-Stream, estimates each user's channel, equalizes and despreads the
user's data, combines soft bits over 1 to 32 repetitions and decodes the dual Reed-Muller code
of up to 22 bits. Results leave on a second AXI4-Stream, jobs arrive as 64-bit descriptors, and
configuration is over APB on its own clock. The base revision targets 119.04 MHz, and a timing
ECO on the routed database raises it to 122.88 MHz.

![Routed block, run R26](runs/r26_final.png)

The picture is the routed layout of run R26: RE buffer, estimate and soft-bit SRAM columns
from west to east in four rows, logic in the central band and the wrappers of the outer banks
in the channels between the rows, and the user table at the west end of the band, above the
strip that holds RE bank 2's wrapper.

## Targets and results

The figures are those of run R26 (RTL and flow of commit `0ca1ca4`, run from `6b1e29e`,
whose RTL and flow are the same) and of its ECO revision (the rounds of eco/ at commit
`cb12df0`). The base was signed off with `--record` from commit `613622f`, the ECO revision
from commit `084e421`. runs/index.rst has the table of runs, and runs/r24_r26_slew_repair_weight_register_and_the_fence.rst the
record of R24 to R26.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, base | 119.04 MHz (8.4005 ns) | setup WNS +0.271 ns, hold WNS +0.023 ns, every mode and corner | R26 sign-off |
| Base at the ECO clock | | setup WNS +0.008 ns at 8.138 ns, hold met, on the flow's extraction as the ECO stage opens it (sign-off did not time the base at 8.138 ns) | R26, ECO stage's start |
| Core clock, after ECO | 122.88 MHz (8.138 ns) | setup WNS +0.084 ns, hold WNS +0.023 ns, every mode and corner | ECO on R26, sign-off |
| ECO disturbance | at most 3% of instances | 4 of 70,641 instances (0.006%; 0.008% by sign-off's sum of the four counts); grid and macros unchanged | ECO on R26 |
| Outline | 3:2 at 56% of the area after repair | core 2,934.72 x 1,958.04 um, die 2,954.88 x 1,980.72 um (5,852,790 um2), frozen | R07 area |
| Utilization | 56% | 56.89% after routing (the floorplan check allows 57%) | R26 |
| Standard cells | about 31,000 (estimate) | 70,628 placed cells after routing, with tree, repair, hold and antenna cells | R26 |
| Subframe throughput | at most 119,040 cycles | 19,143 cycles (`bench_subframe_cycles`) | `make bench` at this commit |
| Result latency | at most 4,500 cycles | 1,369 cycles (`bench_result_latency_cycles`) | `make bench` at this commit |
| Static IR drop | 3% (base held to 2.7%) | 0.099% on `VDD` (1.19 mV), 0.112% on `VSS` (1.35 mV) | R26 sign-off |
| Power | | 40.4 mW in the workload run (typical corner, 8.4005 ns) | R26 sign-off |
| Clock-pin slew, typical corner | 150 ps | 255.8 ps on 3 registers of RE bank 2's wrapper in the strip under the user table | R26 sign-off |
| Port registers from the mean arrival | 0.5 ns | 0.412 ns | R26 sign-off |
| Slew limits | 1.0 ns (SDC), Liberty's on macro pins | base: 2 pins at 1.003 ns on one net, and the user table's `A_DIN[19]` at 0.5955 ns against 0.5952 ns; ECO revision: `A_DIN[19]` only | R26 and its ECO, sign-off |
| Sign-off, base | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass; clocks and electrical open | R26 sign-off with `--record` |
| Sign-off, ECO revision | SIGNOFF PASS | SIGNOFF OPEN: 29 checks pass; clocks and electrical open | ECO on R26, sign-off with `--record` |

## What is closed and what is open

Closed: the specification (doc/), the reference model and cases, the RTL of every unit, the
testbench (twelve runs), coverage and mutants (sign-off's function group passes at this
commit), and the flow from synthesis to GDS with a post-route repair stage on extracted
wires. The four mutants that no run kills are proven equal to their modules
(`make mutant-proofs`, in CI). On R26 setup and hold are met at both corners in both modes at
119.04 MHz, and the ECO revision meets them at 122.88 MHz with 4 instances touched. Every SRAM
input is clocked 0.88 ns or more ahead of its launching registers, the port registers lie
within 0.41 ns of the mean arrival, and utilization is 56.89%. The scan shift simulation,
the four-state reset check, the floorplan check, the clock report and the ECO's disturbance
and grid checks pass (`make scan-check`, `make xcheck`, `make check-floorplan` and the clock
report on both final databases, `make eco-touched` and `make grid-compare`, run at commit
`613622f`). The hand-off views of both revisions build from R26 (`make views`,
`make eco-views`).

Since R23, three causes were removed. The global-route stage repairs slew and load again
after its second, full route, which had left 83 pins over the limit on its own estimate. The
estimator registers its running-average weight, which took the last path of about 45 cell
levels apart (`eq_job` into `u_chan_est.b_sum`). The strip's fence is held out of the
timing-driven global placement, because the placer counted the column gaps' blockages into
the fence and stopped its routability mode after one round (GPL-0053) in every run since R08.
With the mode running, R26's global route needed 8.02 m of wire where R25 needed 11.93 m and
stopped on congestion, and the detailed route took 38 minutes instead of about 100.

Open, so the design is **not signed off** (signoff/pending has each item with its figure):

- Clock-pin slew at the typical corner, in both revisions: 255.8 ps against 150 ps on three
  registers of RE bank 2's wrapper in the strip under the user table. Their leaf buffer sits
  above the table and also drives registers outside the strip, so its net enters the strip
  round the table's ends. The tree stage must give the strip's registers leaves of their own.
  The ECO keeps the base's tree, so the ECO revision inherits the miss.
- Slew limits in R26's base: 2 pins at 1.003 ns against the SDC's 1.0 ns on the net of an
  `a221oi_1`, which has no larger size, and the user table's `A_DIN[19]` at 0.5955 ns against
  the macro's 0.5952 ns. The post-route stage's electrical repair had stopped on a missing
  global route (RSZ-0074). The ECO's second round buffers the first net, and since commit
  `61e0686` the post-route stage does too: its trial on R26's routed database (R26p) ended
  with no electrical miss on the flow's extraction, but it has no sign-off. The flow reads
  `A_DIN[19]` as met, so neither revision repairs it.
- The user table was not moved off RE bank 2's pin face, so the strip remains. Moving it
  needs a new floorplan review.
- `make signoff` was not run from a clean checkout at this commit, the base's power and IR
  at 8.138 ns (part of `make signoff`) were not run on R26, and no release has been made.

The flow's own report at 8.138 ns on the final database (`final.rpt`) reads -0.131 ns on 13
endpoints, all `scan_en` paths into `pclk` registers under the clk-to-pclk maximum delay,
which the flow times with the test controls free and sign-off does not (its `func` mode holds
them at 0). A fresh session at 8.138 ns, as the ECO stage opens it, reads +0.008 ns on the
same database.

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
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Synthesis, floorplan, power grid, placement, clock tree, routing, post-route repair, finishing and ECO scripts |
| `eco/` | The ECO rounds, one script each, applied in order |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration and the locked limits |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Run table and records |
