# gyrfalcon-pucch

gyrfalcon-pucch is an LTE-M PUCCH format 3 repetition receiver for one cell, implemented in
IHP SG13G2 as a flat block with 13 SRAM macros. It takes the six PUCCH PRBs of each subframe
from the FFT over AXI4-Stream, estimates each user's channel, equalizes and despreads the
user's data, combines soft bits over 1 to 32 repetitions and decodes the dual Reed-Muller code
of up to 22 bits. Results leave on a second AXI4-Stream, jobs arrive as 64-bit descriptors, and
configuration is over APB on its own clock. The base revision targets 119.04 MHz, and a timing
ECO on the routed database raises it to 122.88 MHz.

![Placed block, run R04](runs/r04_place.png)

The picture is the placed design of run R04 (standard cells only): RE buffer, estimate and
soft-bit SRAM columns from west to east, logic in the central band.

## Targets and results

Figures come from commit `80ddfcc` and the runs named in each row; runs/index.rst has
the table of runs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, base | 119.04 MHz (8.4005 ns) | placed WNS +0.275 ns (ideal clock); +0.055 ns after the tree; -0.303 ns on global-route wires | R04, R05 |
| Core clock, after ECO | 122.88 MHz (8.138 ns) | placed WNS +0.013 ns, ideal clock | R04 |
| Utilization | 56%, 3:2 outline | 55.87%, core 2,820.96 x 1,886.22 um | R04 |
| Standard cells | about 31,000 (estimate) | 46,237 logic cells after synthesis | R04 |
| Subframe throughput | at most 119,040 cycles | 18,903 cycles (`bench_subframe_cycles`) | `make bench`, workload |
| Result latency | at most 4,500 cycles | 1,361 cycles (`bench_result_latency_cycles`) | `make bench`, latency |
| Static IR drop | 3% (base held to 2.7%) | not measured yet | |
| Sign-off | SIGNOFF PASS at both clocks | not reached | |

## What is closed and what is open

Closed: the specification (doc/), the reference model and cases, the RTL of every unit, the
testbench (twelve runs passing on the RTL and, in sign-off's gate-level check, on the
synthesized netlist), mutants and coverage on the RTL, constraints for the `func` and `shift`
modes, and the flow through placement with scan chains stitched, placed timing within both
clocks and the early sign-off passing (`make ci`). Sign-off's size, structure, equivalence
and crossing checks pass on the placed database (R06).

Open: timing on routed wires. Run R05 built the clock trees (setup and hold met with the
placement's wire estimate) and a global route without overflow, but routed wires break the
hop tracker's job-list read and the RE buffer read path (WNS -0.303 ns after repair).
Detailed routing, the GDS and a whole sign-off run have not been made, so the design is
**not signed off**, and no layout, power or IR figure exists yet. RTL freeze and the frozen
outline, and the ECO revision at 122.88 MHz, are still to come. The cell count is 1.5 times
the estimate in the requirements (46,237 logic cells, inside the specification's planned
size of 62,000 in the locked limits).

## Using the repository

The project needs these tools on the path: `signoff` (the sign-off command, which judges every
check), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with
numpy, GNU make and jq, and the IHP SG13G2 PDK under `$PDK_ROOT` with the OpenROAD flow
platform under `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | The test command: function checks on the RTL, the flow through placement, early sign-off and the floorplan check. `.ci/run` installs what it needs and calls it. |
| `make bench` | Builds the testbench with Verilator and runs the twelve runs. |
| `make cases`, `make model-check` | Regenerates the test cases from the reference model, and runs the model's self-test. |
| `make synth`, `make place` | Runs the flow to synthesis or placement under `build/gyrfalcon_pucch/`. |
| `make scan-check`, `make xcheck` | The scan shift simulation and the four-state reset check. |
| `make signoff` | Rebuilds the design to GDS and runs `signoff` and the project's own checks. It has not yet been run to the end, because the routed database does not close (R05). |

`build/` is scratch. Every result is rebuilt from the committed files.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | The self-checking testbench |
| `model/` | The bit-exact reference model and the case generator |
| `tests/cases/` | Generated test cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Synthesis, floorplan, power grid, placement, clock tree, routing and finishing scripts |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration and the locked limits |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Run table and records |
