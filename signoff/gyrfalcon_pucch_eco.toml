include = ["signoff/gyrfalcon_pucch.limits.toml", "signoff/gyrfalcon_pucch.sources.toml"]
design = "design.json"

[vars]
clk_period = "8.138"

# The workload runs clk at the ECO period, for its power and IR drop
[power]
workload = "test=workload +clk_period_ns=$clk_period"

[files]
synth = "build/gyrfalcon_pucch/synth/synth.v"
odb = "build/gyrfalcon_pucch/eco/eco.odb"
gds = "build/gyrfalcon_pucch/eco/eco.gds"

# The ECO rounds may resize, buffer and move standard cells. Function,
# ports, pins, outline and the clock trees stay as the base revision built
# them. No key holds the Metal1 to Metal5 grid without also holding the
# ECO's own signal routes on those layers, so make grid-compare checks every
# supply shape of the start against the ECO database, and make eco-touched
# checks the 3% limit and that no SRAM moved.
[frozen]
start = "build/gyrfalcon_pucch/final/final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the ECO revision is a timing ECO on the routed base database, whose netlist function, outline, pins, macros, power grid and clock trees are frozen; standard cells may be resized, added and moved"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { clk_period = "$clk_period" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The SDC's slew limit on every net (set_max_transition in both modes)
[timing]
max_slew_ns = 1.0

[[timing.port]]
name = "scan_in*"
input_pct = [0, 50]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_out*"
output_pct = [0, 50]
load_ff = 15

[[timing.port]]
name = "scan_mode"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "clk"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "pclk"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "presetn"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "re_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "job_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_2"
load_ff = 15

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through the two-flop reset synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the reset pins drive every clear directly, and the tester holds them inactive during the shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.config_request", "u_apb_regs.status_request"]
reason = "requests of the four-phase configuration and status copies, each into a two-flop synchronizer of the receiving clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.config_acknowledge", "u_apb_regs.status_acknowledge", "cfg_loaded"]
reason = "acknowledges of the configuration and status copies, and the core's loaded flag, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.config_held", "u_apb_regs.status_held"]
reason = "held copies, stable while a request is in flight, loaded by the receiver only on its synchronized request"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the flow after synthesis"

[[fault]]
name = "scan_link_cut"
build = "openroad -no_init -no_splash -exit tests/faults/cut_scan_link.tcl"
command = "make scan-check"
says = "breaks after"
needs = ["build/gyrfalcon_pucch/final/final.v"]

[[fault]]
name = "lost_reset"
patch = "tests/faults/lost_reset.patch"
command = "make xcheck"
says = "res_tvalid is x"

[[fault]]
name = "short_core_reset"
patch = "tests/faults/short_core_reset.patch"
command = "make bench-reset_core"
says = "status copy: load"

[[fault]]
name = "port_diode_removed"
build = "env FAULT_ODB=build/gyrfalcon_pucch/eco/eco.odb openroad -no_init -no_splash -exit tests/faults/remove_port_diode.tcl"
command = "env CHECK_ODB=build/gyrfalcon_pucch/eco/eco.odb make check-floorplan"
says = "FAIL input_diodes"
needs = ["build/gyrfalcon_pucch/eco/eco.odb", "build/gyrfalcon_pucch/eco/eco.def"]

[[fault]]
name = "macro_orientation"
build = "openroad -no_init -no_splash -exit tests/faults/flip_macro.tcl"
command = "make check-floorplan"
says = "FAIL orientation"
needs = ["build/gyrfalcon_pucch/place/place.odb"]

[[fault]]
name = "eco_over_budget"
build = "env FAULT_ODB=build/gyrfalcon_pucch/eco/eco.odb openroad -no_init -no_splash -exit tests/faults/move_cells.tcl"
command = "make eco-touched"
says = "is over the limit"
needs = ["build/gyrfalcon_pucch/final/final.odb", "build/gyrfalcon_pucch/eco/eco.odb"]

[[fault]]
name = "grid_strap_cut"
build = "env FAULT_ODB=build/gyrfalcon_pucch/eco/eco.odb openroad -no_init -no_splash -exit tests/faults/cut_strap.tcl"
command = "make grid-compare"
says = "grid differs from the start's"
needs = ["build/gyrfalcon_pucch/final/final.odb", "build/gyrfalcon_pucch/eco/eco.odb"]

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned and at most 16 bits wide, so the byte offset and the upper write-data half are ignored"

[[allow]]
what = "constant_output"
names = ["apb_prdata[16]", "apb_prdata[17]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "the upper read-data half is 0 for every register but ID, whose fixed value 0x4750_0100 sets the others"

# The ECO revision must run at 122.88 MHz, so it cannot pass at the base clock
[[goal]]
figure = "period_ns"
max = 8.138

# At most 3% of the start's instances touched over all rounds. The count is
# that of the final database, fill aside, as the ECO stage and make
# eco-touched count it (71,275 in run R39), and make eco-touched fails when
# the start holds another. Sign-off counts a cell both resized and moved
# twice, so this goal is the stricter of the two.
[[goal]]
figure = "eco_touched_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / 71275"
max = 3.0
