# gyrfalcon-pucch

gyrfalcon-pucch is an LTE-M PUCCH format 3 repetition receiver for one cell, implemented in
IHP SG13G2 as a flat block with 13 SRAM macros. It takes the six PUCCH PRBs of each subframe
from the FFT over AXI4-Stream, estimates each user's channel, equalizes and despreads the
user's data, combines soft bits over 1 to 32 repetitions and decodes the dual Reed-Muller code
of up to 22 bits. Results leave on a second AXI4-Stream, jobs arrive as 64-bit descriptors, and
configuration is over APB on its own clock. The base revision targets 119.04 MHz, and a timing
ECO on the routed database raises it to 122.88 MHz.

![Routed block, run R11](runs/r11_final.png)

The picture is the routed layout of run R11: RE buffer, estimate and soft-bit SRAM columns
from west to east in four rows, logic in the central band and the wrappers of the outer banks
in the channels between the rows, and the user table at the west end of the band.

## Targets and results

Figures come from run R11 and its whole sign-off run (runs/r11_r12_extracted_wire_model.rst,
runs/signoff.csv), whose flow is that of commit `b581134` except its synthesis, which predates
commit `dd4cbf3`. runs/index.rst has the table of runs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, base | 119.04 MHz (8.4005 ns) | setup WNS -2.175 ns (63 endpoints), hold WNS -0.073 ns after extraction | R11 |
| Core clock, after ECO | 122.88 MHz (8.138 ns) | no ECO revision yet | |
| Outline | 3:2 at 56% of the area after repair | core 2,934.72 x 1,958.04 um, die 2,954.88 x 1,980.72 um, frozen | R07 area |
| Utilization | 56% | 55.52% after routing | R11 |
| Standard cells | about 31,000 (estimate) | 46,237 logic cells after synthesis | R04 |
| Subframe throughput | at most 119,040 cycles | 18,903 cycles (`bench_subframe_cycles`) | `make bench`, workload |
| Result latency | at most 4,500 cycles | 1,361 cycles (`bench_result_latency_cycles`) | `make bench`, latency |
| Static IR drop | 3% (base held to 2.7%) | 0.61% on `VDD`, 0.17% on `VSS`, fed at the chip's TopMetal2 crossings | R11 sign-off |
| Power | | 41.5 mW in the workload run (typical corner) | R11 sign-off |
| Sign-off | SIGNOFF PASS at both clocks | SIGNOFF FAIL: rtl, slack, clocks, electrical; 26 checks pass | R11 sign-off |

## What is closed and what is open

Closed: the specification (doc/), the reference model and cases, the RTL of every unit, the
testbench (twelve runs passing on the RTL and, in sign-off's gate-level check, on R11's
routed netlist), coverage (99.5% of lines, 98.7% of branches) and mutants, constraints for
the `func` and `shift` modes, and the flow from synthesis to GDS. RTL freeze is declared,
with the outline above (doc/implementation.rst). Whole `signoff run`s have been made on two
routed databases (R08 and R11). On R11 lock, design, size, structure, equivalence, bench,
gate-level simulation, coverage, mutants, crossings, placement, macros, grid, routing,
antenna, parasitics, corners, power, IR, DRC, LVS, constraints, exceptions, SDC, faults and
goals pass, and the scan shift simulation passes on its final netlist. That run started
before signoff/pending existed, so its verdict is FAIL rather than OPEN.

Open, so the design is **not signed off** (signoff/pending has each item with its figure):

- Setup at 8.4005 ns: -2.175 ns on a job-list entry gate's enable, which a small gate drives
  over 0.415 pF, then the list read, the RE bank 2 read and RE ingest paths (63 endpoints).
  Hold misses of up to 0.073 ns on scan and SRAM data inputs.
- Slew and capacitance limits (worst the same enable and RE bank 2's read-data registers),
  and four port registers of RE bank 3's wrapper up to 0.667 ns from the mean clock arrival.
- `rtl`: R11's synthesis merged equal registers. Synthesis now keeps every register and the
  comparison passes on that netlist, but its run (R12) was stopped in global routing.
- The four-state reset check on R11's final netlist sees `scan_out[7]` unknown after reset.
- `make signoff`'s power and IR at 8.138 ns stop, because the workload run does not yet
  take the ECO period, so the drop at 122.88 MHz is not measured.
- The ECO revision at 122.88 MHz: the ECO stage (`make eco`) and its sign-off configuration
  exist, but no ECO round has been routed to the end.

The cell count is 1.5 times the estimate in the requirements (46,237 logic cells), inside the
specification's planned size of 62,000 in the locked limits.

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
| `make signoff` | Rebuilds the design to GDS, writes the hand-off views, runs `signoff` at the base clock, power and IR at 8.138 ns, and the project's own checks (scan shift, four-state reset, floorplan and utilization on the final database, clock skew and slew). |
| `make eco` | Runs the timing ECO rounds at 8.138 ns on the final database. |
| `make power-sources` | Writes the IR feed points from the power grid. |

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
