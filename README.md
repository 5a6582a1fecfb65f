# gyrfalcon-pucch

gyrfalcon-pucch is an LTE-M PUCCH format 3 repetition receiver for one cell, implemented in
IHP SG13G2 as a flat block with 13 SRAM macros. It takes the six PUCCH PRBs of each subframe
from the FFT over AXI4-Stream, estimates each user's channel, equalizes and despreads the
user's data, combines soft bits over 1 to 32 repetitions and decodes the dual Reed-Muller code
of up to 22 bits. Results leave on a second AXI4-Stream. Jobs arrive as 64-bit descriptors,
and configuration is over APB on its own clock. The base revision runs at 119.04 MHz, and a
timing ECO on the routed database raises it to 122.88 MHz.

Both revisions are signed off on run R34, whose flow and sign-off configuration are those of
commit `85a2f13`. In release 1.1 (tag `v1.1`) both revisions pass `signoff run --release` on
R34's build. Those runs read commit `67a0e2b`, and the commits after it change documents and
run records only. Release 1.0 is commit `16a244e` (tag `v1.0`), signed off on run R31.

![Routed block, run R34](runs/r34_final.png)

The SRAM columns hold the RE buffer, the estimates and the soft bits, from west to east, in
four rows. The logic is placed in the central band, and the wrappers of the outer banks sit in
the channels between the rows. The user table is placed at the west end of the band, above
the strip that holds the wrapper of RE bank 2.

## Targets and results

Run R34 rebuilt the post-route, final and ECO stages of R32's clean build with the
post-route stage of commit `b376ff2`, and ran `make signoff THREADS=8 SIGNOFF_FLAGS=--record`
at commit `85a2f13`. The stages up to the detailed route are R32's, whose scripts are the
same at `85a2f13` (their input digests match). runs/index.rst has the table of runs, and
runs/r33_r34_port_budgets_from_sign_off_reference.rst the record of R33 and R34.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, base | 119.04 MHz (8.4005 ns) | setup WNS +0.204 ns, hold WNS +0.040 ns, every mode and corner | R34 sign-off |
| Base at the ECO clock | 122.88 MHz (8.138 ns), before the ECO | setup WNS -0.150 ns, TNS -1.83 ns on 16 endpoints, hold met, on the flow's extraction. 13 of the endpoints are scan-enable pins that sign-off does not time at this clock. | R34, ECO stage's start |
| Core clock, after ECO | 122.88 MHz (8.138 ns) | setup WNS +0.066 ns, hold WNS +0.040 ns, every mode and corner | R34 ECO, sign-off |
| ECO disturbance | at most 3% of instances | 8 of 70,650 instances (0.011%). 1 added and 7 resized, 3 of which also moved. Sign-off reads 0.016%, because it counts a cell both resized and moved twice. Grid, macros, clock tree and logic unchanged. | R34 ECO |
| Outline | 3:2 at 56% of the area after repair | core 2,934.72 x 1,958.04 um, die 2,954.88 x 1,980.72 um (5,852,790 um2), frozen | R07 area |
| Utilization | 56% | 56.90% after routing (the floorplan check allows 57%) | R34 |
| Standard cells | about 31,000 (estimate) | 70,637 placed cells after routing, with tree, repair, hold and antenna cells | R34 |
| Subframe throughput | at most 119,040 cycles | 19,143 cycles (`bench_subframe_cycles`) | `make bench` at this commit |
| Result latency | at most 4,500 cycles | 1,369 cycles (`bench_result_latency_cycles`) | `make bench` at this commit |
| Static IR drop, base | 3% (block held to 2.7%) | 0.083% on `VDD` (0.995 mV), 0.111% on `VSS` (1.33 mV) | R34 sign-off |
| Static IR drop at 8.138 ns | 3% | 0.086% on `VDD` (1.03 mV), 0.115% on `VSS` (1.38 mV), on the ECO revision | R34 ECO, sign-off |
| Power | | 40.4 mW at 8.4005 ns and 41.7 mW at 8.138 ns (workload run, typical corner) | R34 sign-off |
| Clock-pin slew, typical corner | 150 ps | 127.4 ps, worst of 11,334 register clock pins (`u_hop_tracker.entries[300]`) | R34 sign-off |
| SRAM clock advance | 0.65 ns for the SRAM input hold (aimed at 0.7 ns) | 0.891 ns or more ahead of the input registers at the slow corner, every SRAM clock pin | R34 clock report |
| Port registers from the mean arrival | 0.5 ns | 0.435 ns (`clk`, slow corner), 0.012 ns (`pclk`) | R34 sign-off |
| Slew, load and fanout limits | 1.0 ns (SDC), Liberty's | met in both revisions | R34 and its ECO, sign-off |
| Sign-off, base | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks, the lock among them (DRC 0, LVS clean). Frozen, rebuilt, levels and record not applicable. | R34, `--record` |
| Sign-off, ECO revision | SIGNOFF PASS | **SIGNOFF PASS**, 31 checks (DRC 0, LVS clean, frozen logic, tree, pins, outline and top layers unchanged, 5 of 5 faults caught). Rebuilt, levels and record not applicable. | R34, `--record` |
| Release, base | SIGNOFF PASS with `--release` | **SIGNOFF PASS**, 31 checks, the lock and the release bars among them (record 19 of 19 items within 2% of `runs/signoff.csv`, 3 of 3 faults caught). Frozen, rebuilt and levels not applicable. | R34, `--release` |
| Release, ECO revision | SIGNOFF PASS with `--release` | **SIGNOFF PASS**, 32 checks (record 20 of 20 items, 5 of 5 faults caught). Rebuilt and levels not applicable. | R34, `--release` |
| `make signoff` | passes | exit 0 on R34's build at commit `85a2f13`, both configurations SIGNOFF PASS with the lock compared and the project's own checks passed. Stages up to the detailed route came from R32's clean build (their inputs are unchanged). | R34 |

## What is closed and what is open

Closed:

- The specification (doc/), the reference model and cases, the RTL of every unit, and the
  testbench with its twelve runs. Coverage and mutants pass sign-off. The four mutants that no
  run kills are proven equal to their modules in functional mode (`scan_mode` = `scan_en` = 0)
  by `make mutant-proofs`, which CI runs.
- The flow from synthesis to GDS, with the post-route repair on extracted wires and the timing
  ECO. Since R34 the post-route and ECO stages choose the port budgets' reference register on
  the extraction, as sign-off does (within 2 ps of sign-off's on R32's final database), and
  the flow's slack equals sign-off's to the picosecond
  on the worst 20 endpoints and the worst 20 port endpoints of every mode, corner and check
  (`make slack-agreement`, `make eco-slack-agreement`).
- Sign-off of both revisions. `signoff` gives SIGNOFF PASS for `signoff/gyrfalcon_pucch.toml`
  at 119.04 MHz and for `signoff/gyrfalcon_pucch_eco.toml` at 122.88 MHz, with the locked
  limits compared, and signoff/pending is empty.
- The project's own checks of `make signoff` on both final databases: the slack agreement,
  the scan shift simulation, the four-state reset check, the floorplan check, the clock report,
  the ECO's disturbance and grid checks, and the base's power and IR at 8.138 ns.

Open:

- No sign-off item, pending row or project check stands open for either revision.

Known weaknesses, measured and not fixed:

- After an incremental global route overflows, OpenROAD writes a later congestion report into
  a file of the working folder whose name is a few bytes of memory (two files of 870 bytes in
  R34's clone). The flow does not read these files, and they are kept out of the repository.
- The flow times the `scan_en` paths at the core clock, and sign-off does not. At 8.138 ns the
  13 `SCE` pins of `u_apb_regs` that `scan_en` reaches read -0.150 ns in the ECO stage, and
  its round resizes their drivers, although neither sign-off mode times them at that clock.
- The clock-pin slew reaches 157 ps at the slow corner (R31: 152 ps), above the 150 ps that
  sign-off and the clock report hold at the typical corner, where it is 127.4 ps. The SDC sets
  no clock-path slew limit, so no limit applies at the slow corner, and the tree was not
  rebuilt for 150 ps there.
- OpenSTA in the flow counts an antenna diode as a fanout load, and sign-off does not. The
  post-route stage therefore ends with one net at a fanout of 9 against 8 (`fanout34287`,
  eight gates and a diode), which sign-off reads as 8, and the ECO round buffers it.
- The user table was not moved off RE bank 2's pin face, so the strip under it remains.
  Moving it needs a new floorplan review.
- The post-route stage's rip-up and the placement estimate have run on this design only
  (R30, R31, R34). A second overflow in one pass, or an overflow of the rip-up's own route at 8
  gcells, ends the pass and keeps the database of the pass before it.
- The decode queue check of the soft-bit combiner (DR-10) runs in `make bench` only, because
  sign-off's bench may not reach inside the design.

The specification's planned size is about 50,000 synthesized cells at `MASK_ENGINES` = 3
(sign-off's `synth_cells` is 50,077 in R34, 46,993 without buffers and tie cells), against the requirements'
estimate of about 31,000. The `cells = 62000` of signoff/gyrfalcon_pucch.limits.toml is a
ceiling at twice that estimate, not a planned size.

## Using the repository

You need these tools on the path: `signoff` (the sign-off command, which judges every check),
Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, SBY with Z3 and
yosys-abc, Python 3 with numpy, GNU make, patch and jq. The IHP SG13G2 PDK must be under
`$PDK_ROOT`, and the OpenROAD flow platform under `$FLOW_HOME`. `build/` is scratch, and every
result is rebuilt from the committed files.

| Command | What it does |
|---|---|
| `make ci` | The test command: function checks on the RTL, the mutant proofs, the flow through placement, early sign-off and the floorplan check. `.ci/run` installs what it needs and calls it. |
| `make bench` | Builds the testbench with Verilator and runs the twelve runs. |
| `make cases`, `make model-check` | Regenerates the test cases from the reference model, and runs the model's self-test. |
| `make synth`, `make place` | Runs the flow to synthesis or placement under `build/gyrfalcon_pucch/`. |
| `make postroute`, `make final` | The post-route repair on extracted wires, and the final database, GDS and clock report. |
| `make eco`, `make eco-views` | The ECO rounds under `eco/` on the final database at 8.138 ns, and the ECO revision's views. |
| `make views` | The base's hand-off views: GDS, LEF, Liberty at slow, typical and fast, netlist, SPEF per corner, SDC per mode. |
| `make signoff` | Rebuilds both revisions to GDS and views, runs `signoff` on both configurations, then the project's own checks on both final databases. `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars. `signoff` takes the two only in separate runs. |
| `make scan-check`, `make xcheck` | The scan shift simulation and the four-state reset check. |
| `make slack-agreement`, `make eco-slack-agreement` | The flow's slack against sign-off's on the worst endpoints, on the base's and on the ECO's final database, after a sign-off run. |
| `make eco-touched`, `make grid-compare` | The ECO's disturbance against the 3% limit, and its supply shapes against the base's. |
| `make flow-tests`, `make mutant-proofs` | Tests of the flow's report readers, and the proofs of the four mutants that no run kills. |
| `make integration-figures`, `make power-sources` | The figures of the integration notes, and the IR feed points from the power grid. |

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
