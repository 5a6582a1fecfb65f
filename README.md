# gyrfalcon-pucch

gyrfalcon-pucch is an LTE-M PUCCH format 3 repetition receiver for one cell, implemented in
IHP SG13G2 as a flat block with 13 SRAM macros. It takes the six PUCCH PRBs of each subframe
from the FFT over AXI4-Stream, estimates each user's channel, equalizes and despreads the
user's data, combines soft bits over 1 to 32 repetitions and decodes the dual Reed-Muller code
of up to 22 bits. Results leave on a second AXI4-Stream, jobs arrive as 64-bit descriptors, and
configuration is over APB on its own clock. The base revision targets 119.04 MHz, and a timing
ECO on the routed database raises it to 122.88 MHz.

**Release 1.0** is commit `16a244e` (tag `v1.0`): both revisions pass
`signoff run --release` on run R31's build, the base at 119.04 MHz and the ECO revision at
122.88 MHz with 5 of 70,628 instances touched. The figures below come from R31, whose stages
ran at commits `a4f4d12` to `f2adfa7` and whose release runs read the configuration of
commit `cbb2730`; the release commit changes only documents and run records against it, and
after it `debacd9` adds the ECO database's slack agreement to `make signoff`. Run R32, a
`make signoff THREADS=8` from a clean checkout of the release commit, rebuilt the same
databases bit for bit and gave SIGNOFF PASS for both configurations with every sign-off
figure equal to R31's (runs/r32_make_signoff_of_the_release.rst).

![Routed block, run R31](runs/r31_final.png)

The picture is the routed layout of run R31: RE buffer, estimate and soft-bit SRAM columns
from west to east in four rows, logic in the central band and the wrappers of the outer banks
in the channels between the rows, and the user table at the west end of the band, above the
strip that holds RE bank 2's wrapper.

## Targets and results

The figures are those of run R31, a `make signoff THREADS=8` from a clean checkout, which
rebuilt the design from synthesis, ran the ECO round, wrote the views of both revisions and
ran the project's own checks. Its stages up to the detailed route were built at commit
`a4f4d12` and the rest at `5adf96a` (the ECO stage at `f2adfa7`); the scripts of every stage
are the same at `af4a614` as where they ran (the flow's input digests match), and the routed
database is bit for bit the one that R29 built from R28's placement. The make was given
`SIGNOFF_FLAGS="--release --record"`, which `signoff` refuses together (SIGNOFF ERROR: the
record is written in a run of its own), so its two sign-off runs did not run. Both
configurations were then signed off in the same clone by `signoff run ... --record`, the
make's own command with `--record`, reading the configuration of commit `af4a614`.
runs/index.rst has the table of runs, and runs/r30_r31_post_route_rip_up_and_clean_rebuild.rst
the record of R30 and R31.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, base | 119.04 MHz (8.4005 ns) | setup WNS +0.205 ns, hold WNS +0.033 ns, every mode and corner | R31 sign-off |
| Base at the ECO clock | | setup WNS -0.058 ns, TNS -0.09 ns at 8.138 ns, hold met, on the flow's extraction as the ECO stage opens it (sign-off did not time the base at 8.138 ns) | R31, ECO stage's start |
| Core clock, after ECO | 122.88 MHz (8.138 ns) | setup WNS +0.075 ns, hold WNS +0.033 ns, every mode and corner | R31 ECO, sign-off |
| ECO disturbance | at most 3% of instances | 5 of 70,628 instances touched (1 added, 4 resized, one of them also moved), 0.007%; 0.008% by sign-off, which counts the moved one twice; grid, macros, clock tree and logic unchanged | R31 ECO |
| Outline | 3:2 at 56% of the area after repair | core 2,934.72 x 1,958.04 um, die 2,954.88 x 1,980.72 um (5,852,790 um2), frozen | R07 area |
| Utilization | 56% | 56.90% after routing (the floorplan check allows 57%) | R31 |
| Standard cells | about 31,000 (estimate) | 70,615 placed cells after routing, with tree, repair, hold and antenna cells | R31 |
| Subframe throughput | at most 119,040 cycles | 19,143 cycles (`bench_subframe_cycles`) | `make bench` at this commit |
| Result latency | at most 4,500 cycles | 1,369 cycles (`bench_result_latency_cycles`) | `make bench` at this commit |
| Static IR drop | 3% (base held to 2.7%) | 0.083% on `VDD` (0.995 mV), 0.111% on `VSS` (1.33 mV) at 8.4005 ns; 0.086% and 0.115% (1.38 mV) at 8.138 ns, on the base (`make signoff`) and on the ECO revision (its sign-off) | R31 sign-off |
| Power | | 40.4 mW in the workload run (typical corner, 8.4005 ns); 41.7 mW at 8.138 ns | R31 sign-off |
| Clock-pin slew, typical corner | 150 ps | 122.3 ps, worst of 11,334 register clock pins (`u_hop_tracker.entries[300]`) | R31 sign-off |
| Port registers from the mean arrival | 0.5 ns | 0.435 ns (`clk`, slow corner), 0.012 ns (`pclk`) | R31 sign-off |
| Slew, load and fanout limits | 1.0 ns (SDC), Liberty's | met in both revisions | R31 and its ECO, sign-off |
| Sign-off, base | SIGNOFF PASS | **SIGNOFF PASS**: 29 checks pass (DRC 0 violations, LVS clean); lock, frozen, rebuilt, levels and record not applicable | R31, `--record` |
| Sign-off, ECO revision | SIGNOFF PASS | **SIGNOFF PASS**: 30 checks pass (DRC 0 violations, LVS clean, frozen logic, tree, pins, outline and top layers unchanged); lock, rebuilt, levels and record not applicable | R31, `--record` |
| Release, base | SIGNOFF PASS with `--release` | **SIGNOFF PASS**: 30 checks pass, the release bars among them (record: 19 figures within 2% of `runs/signoff.csv`; faults: 3 of 3 caught); lock, frozen, rebuilt and levels not applicable | R31, `--release` |
| Release, ECO revision | SIGNOFF PASS with `--release` | **SIGNOFF PASS**: 31 checks pass (record: 20 figures; faults: 3 of 3); lock, rebuilt and levels not applicable | R31, `--release` |
| `make signoff` from a clean checkout of the release | passes | exit 0, project checks passed; both sign-off runs SIGNOFF PASS (30 and 31 checks), databases bit for bit R31's, every sign-off figure equal to R31's but the RTL simulation's wall time | R32 |

## What is closed and what is open

Closed: the specification (doc/), the reference model and cases, the RTL of every unit, the
testbench (twelve runs), coverage and mutants (sign-off's function group passes), and the
flow from synthesis to GDS with a post-route repair stage on extracted wires and the timing
ECO. The four mutants that no run kills are proven equal to their modules
(`make mutant-proofs`, in CI). Both revisions are **signed off**: `signoff` gives SIGNOFF PASS for `signoff/gyrfalcon_pucch.toml` at 119.04 MHz and for `signoff/gyrfalcon_pucch_eco.toml` at 122.88 MHz on R31, and signoff/pending is empty. Both also pass `signoff run --release`, which compares their figures with the record and plants the configured faults: release 1.0. On R31 setup and hold are met at every corner in
both modes at 119.04 MHz, and the ECO revision meets them at 122.88 MHz with 5 of 70,628
instances touched. Slew, load and fanout limits are met in both revisions, the typical-corner
clock-pin slew is 122.3 ps against 150 ps, every SRAM clock pin is 0.89 ns or more ahead of its
input registers, the port registers lie within 0.44 ns of the mean arrival, and utilization
is 56.90%. The project's own checks of `make signoff` pass on R31's two final databases: the
flow's reader tests, the scan shift simulation and the four-state reset check on both
netlists, the floorplan check on both (56.90%), the clock report on the ECO database, the
ECO's disturbance (5 of 70,628) and grid checks (0 supply shapes added or removed), and the
base's power and IR at 8.138 ns (41.7 mW, 0.115%); and the flow's slack agrees with sign-off's on the worst 20 endpoints of each mode and corner within 0.030 ns (`make slack-agreement`, run in the clone after the sign-off runs, since the make had none to compare with). On the ECO database at 8.138 ns the flow's slack agrees with the ECO revision's release run within 0.030 ns too (`make eco-slack-agreement`, added to `make signoff` after release 1.0 and run by hand on R31's build; R32 does not run it).

Run R32 repeated the whole `make signoff THREADS=8` (no flags) in a fresh clone of the
release commit with an empty build: place, clock tree, route, post-route, final and ECO
databases are bit for bit R31's, both sign-off runs inside the make gave SIGNOFF PASS (30 and
31 checks, the record compared and the faults caught), every sign-off figure but the RTL
simulation's wall time equals R31's, and the make's own checks passed (it printed `signoff: project checks passed` and exited 0). R31's make, by
contrast, had reported FAILED on the refused flag pair `--release --record`.

Since R28 three faults of the post-route stage were removed (runs R29 to R31): where the
incremental global route of a pass overflows, the stage routes the unrouted nets in a plain
global route, rips up the signal nets round the overflowed gcells and routes them again,
clears the stale congestion marks that the detailed router would refuse, and estimates a
pass's changed nets on placement where the global routes miss pins. With these and the leaf
split by span (commit `b4204e1`), the clock-pin slew that R28 left open (245.5 ps) is gone.

Open:

- No sign-off item, pending row or project check stands open for either revision; the
  weaknesses below are measured and not fixed.

Known weaknesses, measured and not fixed:

- OpenROAD writes a later congestion report of the incremental global route into a file of
  the working folder whose name is a few bytes of memory, after a route that overflowed (two
  such files of 870 bytes in R31's clone). The flow does not read them; they stay out of the
  repository.
- The flow's own report at 8.138 ns on the final database (`final.rpt`) reads -0.152 ns on 16
  endpoints, where the ECO stage's fresh session reads -0.058 ns on 3 endpoints of the same
  database. The 16 were read one by one on R31's final database: 13 are scan-enable pins
  (`SCE`) of `u_apb_regs` registers fed by the `scan_en` port, which the flow times free at
  the core clock, while sign-off's `func` mode holds it at 0 and its `shift` mode clocks at
  40 ns, so neither times them at 8.138 ns; the other 3 are the estimator's `bank_rdata`
  registers (-0.058, -0.021 and -0.011 ns), the endpoints that the ECO round repairs. The
  two sessions differ because the report reads the constraints again after the extracted
  parasitics, and the SDC then takes another register near the mean clock arrival as the
  ports' reference pin, which moves the `scan_en` paths by about 0.1 ns. The ECO stage reads
  the constraints before the parasitics, so its port budgets count from a register chosen
  on unextracted wires; sign-off's slack check passes on the ECO database, but the ECO
  stage's port figures were not compared with sign-off's.
- The user table was not moved off RE bank 2's pin face, so the strip under it remains.
  Moving it needs a new floorplan review.
- The post-route stage's rip-up and the placement estimate were exercised on one design
  (R30, R31); a second overflow inside one pass, or an overflow of the rip-up's own route at
  8 gcells, ends the pass as before, keeping the database of the pass before it.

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
| `make flow-tests` | Tests of the flow's own report readers on written report text (the post-route slew and load reader, and the congestion report reader of the reroute), a bad input among them. |
| `make signoff` | Rebuilds the design to GDS (post-route repair included), runs the ECO rounds under `eco/`, writes the hand-off views of both revisions, runs `signoff` on both configurations side by side, power and IR of the base at 8.138 ns, the slack agreement on both final databases, and the project's own checks on both final databases (flow report readers, scan shift, four-state reset, floorplan and utilization, clock skew and slew, ECO disturbance and grid). `SIGNOFF_FLAGS=--record` writes both runs' figures to `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars, which compare the figures with that record; `signoff` takes the two only in separate runs. |
| `make postroute`, `make final` | The post-route repair on extracted wires, and the final database, GDS and clock report. |
| `make eco`, `make eco-views` | The timing ECO at 8.138 ns: the round scripts under `eco/` applied in order to the final database, and its hand-off views. |
| `make views` | The base's hand-off views: GDS, LEF, Liberty at slow, typical and fast, netlist, SPEF per corner, SDC per mode. |
| `make eco-touched`, `make grid-compare` | The ECO's disturbance against the 3% limit, and its supply shapes against the base's. |
| `make mutant-proofs` | The equivalence proofs of the four mutants that no run kills. |
| `make slack-agreement`, `make eco-slack-agreement` | The flow's slack against sign-off's on the worst endpoints, after a sign-off run: on the base's final database, and on the ECO database at 8.138 ns. |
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
