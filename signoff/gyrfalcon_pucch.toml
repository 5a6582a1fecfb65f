include = ["signoff/gyrfalcon_pucch.limits.toml", "signoff/gyrfalcon_pucch.sources.toml"]
design = "design.json"

# -D clk_period=8.138 times the base database at the ECO clock (the IR check of make signoff)
[vars]
clk_period = "8.4005"

[files]
synth = "build/gyrfalcon_pucch/synth/synth.v"
odb = "build/gyrfalcon_pucch/final/final.odb"
gds = "build/gyrfalcon_pucch/final/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The workload runs clk at the signed-off period, so that -D clk_period=8.138
# gives the power and IR drop at the ECO clock
[power]
workload = "test=workload +clk_period_ns=$clk_period"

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
build = "openroad -no_init -no_splash -exit tests/faults/remove_port_diode.tcl"
command = "env CHECK_ODB=build/gyrfalcon_pucch/final/final.odb make check-floorplan"
says = "FAIL input_diodes"
needs = ["build/gyrfalcon_pucch/final/final.odb", "build/gyrfalcon_pucch/final/final.def"]

[[fault]]
name = "macro_orientation"
build = "openroad -no_init -no_splash -exit tests/faults/flip_macro.tcl"
command = "make check-floorplan"
says = "FAIL orientation"
needs = ["build/gyrfalcon_pucch/place/place.odb"]

# The base is held to 2.7% so that the ECO clock (3.2% more current) and the ECO's
# added cells still fit under the specification's 3% on a frozen grid.
[[goal]]
figure = "ir_drop_pct"
max = 2.7

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned and at most 16 bits wide, so the byte offset and the upper write-data half are ignored"

[[allow]]
what = "constant_output"
names = ["apb_prdata[16]", "apb_prdata[17]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "the upper read-data half is 0 for every register but ID, whose fixed value 0x4750_0100 sets the others"
