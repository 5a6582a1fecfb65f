# gyrfalcon-pucch

gyrfalcon-pucch is an LTE-M PUCCH format 3 repetition receiver for one cell, implemented in
IHP SG13G2 as a flat block with 13 SRAM macros. It takes the six PUCCH PRBs of each subframe
from the FFT over AXI4-Stream, estimates each user's channel, equalizes and despreads the
data, combines soft bits over 1 to 32 repetitions and decodes the dual Reed-Muller code of up
to 22 bits. Results leave on a second AXI4-Stream. Jobs arrive as 64-bit descriptors, and
configuration is over APB on its own clock. The base revision runs at 119.04 MHz, and a timing
ECO on the routed database raises it to 122.88 MHz.

The current RTL closes a lost transmission when a list of jobs is released unprocessed: the
user's later repetitions are combined into no sums and send no result until its next
repetition 0 (commit `6541471`, specification and testbench in `63f16fe`). Earlier RTL could
decode such a user from the sums of its previous transmission. That change alters the netlist,
so run R39 laid the block out again from synthesis with the flow of commit `bdabf4e`, and built
the ECO revision on that base. R39 also brought two flow fixes. The post-route stage now keeps
the last pass's database when a pass changes nothing (R39's third pass had dropped one net's
wires), and a new stage between post-route and final buffers a clock net that the extraction
shows over its slew limit (R39's RE bank 3 read-data clock, 1.49 ns). The R39 record in runs/
gives the figures and the steps.

Both revisions of R39 are signed off: `signoff run` gave SIGNOFF PASS on the base (30 checks
passed) and on the ECO revision (31 passed), with the locked limits compared, and the project's
own checks of `make signoff` passed. That sign-off ran at commit `5e24d90` on a rebuild of R39
from an empty `build/`, whose post-route database is bit-identical to the one of the first
build and whose stage figures are the same (runs/r39_signoff_excerpt.txt).

Release 1.4 (tag `v1.4`, run R39) holds the current RTL. Both revisions of R39 passed `make
signoff SIGNOFF_FLAGS=--release` at commit `02389e4` (SIGNOFF PASS, 31 and 32 checks, with the
project checks passed; runs/r39_release_excerpt.txt). Release 1.3 (tag `v1.3`, commit
`e364922`, run R36) and the earlier releases hold the RTL before the lost-transmission change.
Both revisions of R36 passed `signoff run --release`, and run R37 rebuilt R36 from a clean
checkout of `v1.3`. Their figures are in the run table. The specified minimum length of `rst_n` is 4 `pclk` cycles in
every release (entry R-16 of the design review). The integration notes of release 1.1 and
earlier still give 4 `clk` cycles.

![Routed block, run R39](runs/r39_final.png)

The SRAM columns hold the RE buffer, the estimates and the soft bits, from west to east, in
four rows. The logic is placed in the central band, and the wrappers of the outer banks sit in
the channels between the rows. The user table is placed at the west end of the band, above
the strip that holds the wrapper of RE bank 2.

## Targets and results

All figures are from run R39, the layout of the current RTL, with the flow of commit `bdabf4e`
(`make final views eco eco-views THREADS=8`), and from its sign-off with the steps of `make
signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record` at commit `5e24d90` on a rebuild of
R39 from an empty `build/`, unless the last column says otherwise. R36's figures, for the RTL
before the lost-transmission change, are in the run table (runs/index.rst) and its records.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, base | 119.04 MHz (8.4005 ns) | setup WNS +0.101 ns, hold WNS +0.042 ns in the final stage's report; sign-off's `setup_slack_ns` 0.101 and `hold_slack_ns` 0.042. Sign-off's `slack` and `corners` checks pass. | R39 |
| Base at the ECO clock | 122.88 MHz (8.138 ns), before the ECO | setup WNS -0.162 ns, TNS -2.80 ns, 19 failing endpoints, hold met | R39, final stage's report |
| Core clock, after ECO | 122.88 MHz (8.138 ns) | setup WNS +0.028 ns, hold WNS +0.042 ns on the ECO stage's extraction; sign-off's `setup_slack_ns` 0.028 and `hold_slack_ns` 0.042. Sign-off's `slack` and `corners` checks pass. | R39 |
| ECO disturbance | at most 3% of instances | 10 of 71,275 instances (0.014%): 10 resized, 5 of those also moved, in round 1. Round 2 did not run, because timing and the electrical limits were met. Sign-off's `eco_touched_pct` counts each resize and each move, 15 changes or 0.021%. | R39 ECO stage and sign-off |
| Outline | 3:2 at 56% of the area after repair | core 2,934.72 x 1,958.04 um, die 2,954.88 x 1,980.72 um (5,852,790 um2), frozen | R07 area |
| Utilization | 56% | 56.96% after routing, 56.96% after the ECO (the floorplan check allows 57%) | R39 |
| Standard cells | about 31,000 (estimate) | 71,262 placed cells, with tree, repair, hold and antenna cells (47,316 logic cells and 11,401 flip-flops after synthesis) | R39 |
| Antenna diodes on input ports | | 179 of the 179 input ports that reach a gate | R39 floorplan check |
| Antenna ratio with diodes counted where they join | 200 (`make antenna-probe` fails over 220) | 200.2 at most, 2 gate shapes at or over 200, both in standard cells, none over 220 | R39 final GDS |
| Subframe throughput | at most 119,040 cycles | 19,143 cycles (`bench_subframe_cycles`) | `make bench` |
| Result latency | at most 4,500 cycles | 1,369 cycles (`bench_result_latency_cycles`) | `make bench` |
| Static IR drop, base | 3% (block held to 2.7%) | 0.085% (1.02 mV) on `VDD`, 0.125% (1.50 mV) on `VSS` | R39 sign-off |
| Static IR drop at 8.138 ns | 3% | 0.087% (1.05 mV) on `VDD`, 0.129% (1.55 mV) on `VSS`, in the ECO revision and in the base timed at 8.138 ns | R39 sign-off |
| Power | | 39.8 mW at 8.4005 ns, 41.1 mW for the ECO revision at 8.138 ns (typical corner, workload run; R36: 40.5 and 41.7 mW) | R39 sign-off |
| Clock-pin slew, typical corner | 150 ps | 122 ps, worst of 11,401 register clock pins (226 ps at the slow corner) | R39 clock report |
| SRAM clock advance | 0.65 ns for the SRAM input hold | 0.788 ns or more at the slow corner, every SRAM clock pin | R39 clock report |
| Port registers from the mean arrival | 0.5 ns | 0.450 ns (`clk`), 0.018 ns (`pclk`), with late derate; sign-off's `clocks` check 0.429 ns and 0.018 ns at the slow corner (0.430 ns in the ECO revision) | R39 clock report and sign-off |
| Slew, load and fanout | 1.0 ns (SDC) and Liberty's limits | met in both revisions (sign-off's `electrical` check) | R39 |
| Sign-off, base | SIGNOFF PASS | SIGNOFF PASS: 30 passed (lock 2 of 2, DRC 3 of 3, LVS, equivalence, timing, IR, bench, coverage, mutants and faults among them); not applicable: frozen, rebuilt, levels, record | R39 `--record` at `5e24d90` |
| Sign-off, ECO revision | SIGNOFF PASS | SIGNOFF PASS: 31 passed (lock 1 of 1, frozen 10 of 10 among them); not applicable: rebuilt, levels, record | R39 `--record` at `5e24d90` |
| `make signoff` | passes | project checks passed (slack agreement of both revisions, base's power and IR at 8.138 ns, flow tests, scan, four-state reset, floorplan, clock report, ECO disturbance and grid) | R39 at `5e24d90` |

## What is closed and what is open

Closed:

- The specification (doc/), the reference model and cases, the RTL of every unit, and the
  testbench with its twelve runs. Coverage and mutants pass sign-off. The four mutants that
  no run kills are proven equal to their modules in functional mode (`scan_mode` = `scan_en`
  = 0) by `make mutant-proofs`, which CI runs.
- The flow from synthesis to GDS, with the post-route repair on extracted wires and the
  timing ECO. The post-route stage (since R34) and the ECO stage (since R33) choose the port
  budgets' reference register on the extraction, as sign-off does. On the worst 20 endpoints
  and the worst 20 port endpoints of each mode, check and timing corner (slow and fast), the
  flow's slack equals sign-off's to the picosecond (`make slack-agreement`,
  `make eco-slack-agreement`).
- Sign-off of both revisions of R39, the current RTL, with the locked limits compared, and
  of R36 (the RTL before the lost-transmission change). There is no signoff/pending file,
  because nothing is pending.
- Antenna protection at the pins. Every input port that reaches a gate has a diode, the LEF
  gives each pin's gate and diffusion area, and the floorplan check fails a routed database
  with an input port without a diode. SRAM inputs whose ratio leaves too little room for the
  macro's own wire get a diode in the post-route stage.
- The project's own checks of `make signoff` on both final databases: the slack agreement,
  the scan shift simulation, the four-state reset check, the floorplan check, the clock
  report, the ECO's disturbance and grid checks, and the base's power and IR at 8.138 ns.

Open:

- Entry R-10 of the design review stays open for the chip. The base clock comes from a
  fractional divider, and every `clk` cycle, not only the mean, must be at least 8.4005 ns
  less the jitter share of the setup uncertainty (see the integration notes).

What sign-off leaves out, from its own notes: the SRAM macros are black boxes in DRC and LVS,
metal density is not checked (the block has no metal fill), the router's checker skips some
LEF58_ENCLOSURE rules, glitch power is not counted, and the slow and fast extraction scale
the nominal capacitance by 1.12 and 0.88. doc/implementation.rst lists every note.

Known weaknesses, measured and not fixed:

- The status sender does not wait for the receiver's acknowledge to fall after `rst_n`. The
  RTL is frozen, so the chip must hold `rst_n` for 4 `pclk` cycles (R-16).

- The flow times the `scan_mode` and `scan_en` paths at the core clock, and sign-off does
  not. At 8.138 ns they are the worst paths in the flow (-0.162 ns in R39), and the ECO round
  sizes their drivers although neither mode needs it.
- The clock-pin slew reaches 226 ps at the slow corner in R39 (192 ps in R36), above the
  150 ps that sign-off and the clock report hold at the typical corner (122 ps there). The
  SDC sets no clock-path slew limit, so no limit applies at the slow corner.
- The flow's timer counts an antenna diode as a fanout load, and sign-off does not. In R34
  the post-route stage ended with one net at 9 against 8 (`fanout34287`), which the ECO round
  buffered. R39's post-route stage ended with no fanout miss.
- Utilization is 56.96% in R39's final and ECO databases, about 2,400 um2 under the floorplan
  check's 57% (R36: 56.99%). A later change that adds a few hundred cells fails that check.
- A clock gate has one size, and the tree can put a gated clock's root buffer far from its
  gate. The post-route passes repair signal nets only, and the clock-net stage that follows
  buffers such a net. In R39 it was one net, found only on the extracted wires.
- `make antenna-probe` reads two standard-cell gate shapes at 200.2 on R39 (R36: 200.3 and
  200.4) against the ratio of 200, within its tolerance of 220. The probe is not part of `make signoff`. The LEF gives no
  partial metal area, so the block's own wire behind a pin stays outside the chip's antenna
  check.
- The user table still sits on RE bank 2's pin face, above the strip. Moving it needs a new
  floorplan review.
- The post-route stage's rip-up after an overflow has run on this design only. A second
  overflow in one pass ends the pass and keeps the database of the pass before it.
- In release 1.3 the ECO stage's log and `eco/eco.rpt` print the touched count against the
  budget ("7 of 2131 instances touched", where 2,131 is 3% of the start's 71,062). `make
  eco-touched` gives the share against the start (0.010%). Commit `e2c2af8`, after the
  release, prints "7 of 71062", with the same ECO database (R38).
- After an incremental global route overflows, OpenROAD writes a congestion report into a
  file of the working folder whose name is a few bytes of memory. The flow does not read it.
- The testbench's check that a result does not repeat its user's previous bits relies on the
  case generator giving each new transmission new bits. Its count of jobs in a list, used for
  the release time of a list released unprocessed, is an approximation. On the RTL before the
  lost-transmission change, the `lost_transmission` case was seen to fail on its first trial
  only, because the bench stops at 12 errors.
- A discarded final repetition still passes through the soft-bit combiner and waits for a
  free decode queue slot like any other job, although it sends no result.
- The proof of mutant 90 (`make mutant-proofs`) ran past its 1,500 s limit in a CI run at
  commit `9456e7c` while a sign-off run loaded the machine, and that CI run failed. The same
  target passed alone afterwards in the same checkout, and CI passed at commits `0bbc510`,
  `5e24d90` and `6d7f9a5` (release 1.4).
- The decode queue check of the soft-bit combiner (DR-10) and the status copy check (R-16)
  run in `make bench` only, because sign-off's bench may not reach inside the design.
  Sign-off's `faults` check runs the status copy check once, on the shorter reset.

The specification's planned size is about 50,000 synthesized cells with three decoder mask
engines (sign-off counts 50,077, or 46,993 without buffers and tie cells), against the
requirements' estimate of about 31,000. The locked `cells = 62000` is twice that estimate.
Sign-off's size check reads it as a planned count and allows 1.5 times it.

## Using the repository

You need these tools on the path: `signoff` (the sign-off command, which judges every check),
Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, SBY with Z3 and
yosys-abc, Python 3 with numpy, GNU make, patch and jq. The IHP SG13G2 PDK must be under
`$PDK_ROOT`, and the OpenROAD flow platform under `$FLOW_HOME`. `build/` is scratch, and every
result is rebuilt from the committed files.

| Command | What it does |
|---|---|
| `make ci` | The test command: function checks and coverage on the RTL, the model's self-test, the mutant proofs, the flow through placement, early sign-off and the floorplan check. `.ci/run` installs what it needs and calls it. |
| `make bench` | Builds the testbench with Verilator and runs the twelve runs. |
| `make cases`, `make model-check` | Regenerates the test cases from the reference model, and runs the model's self-test. |
| `make synth`, `make place` | Runs the flow to synthesis or placement under `build/gyrfalcon_pucch/`. |
| `make postroute`, `make clocknets`, `make final` | The post-route repair on extracted wires, the buffering of clock nets that the extraction shows over a limit, and the final database, GDS and clock report. |
| `make eco`, `make eco-views` | The ECO rounds under `eco/` on the final database at 8.138 ns, and the ECO revision's views. |
| `make views` | The base's hand-off views: GDS, LEF, Liberty at slow, typical and fast, netlist, SPEF per corner, SDC per mode. |
| `make signoff` | Rebuilds both revisions to GDS and views, runs `signoff` on both configurations, then the project's own checks on both final databases. `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars, in separate runs. |
| `make scan-check`, `make xcheck` | The scan shift simulation and the four-state reset check. |
| `make slack-agreement`, `make eco-slack-agreement` | The flow's slack against sign-off's on the worst endpoints, after a sign-off run. |
| `make eco-touched`, `make grid-compare` | The ECO's disturbance against the 3% limit, and its supply shapes against the base's. |
| `make flow-tests`, `make mutant-proofs` | Tests of the flow's report readers, and the proofs of the four mutants that no run kills. |
| `make integration-figures`, `make power-sources` | The figures of the integration notes, and the IR feed points from the power grid. |
| `make antenna-probe` | The kit's antenna deck on the final GDS with a diode counted only where it joins the gate, which sign-off does not run. |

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
