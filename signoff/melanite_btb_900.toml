include = ["signoff/melanite_btb_900.limits.toml", "signoff/melanite_btb_block.toml"]
design = "design_900.json"

# where a trial layout is read from: -D synth=FOLDER -D route=FOLDER
[vars]
synth = "build/synth"
route = "build/route"

[files]
synth = "$synth/melanite_btb.v"
def = "$route/final.def"
gds = "$route/final.gds"

# the modes at the 900 MHz grade: the constraints take the core period and budgets of the grade
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SPEED_GRADE = "900" }

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]
vars = { SPEED_GRADE = "900" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { SPEED_GRADE = "900" }

# scan ports in the functional modes, where scan_en is 0: 40% of the core period, as in the flow
[[timing.port]]
name = "scan_in*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# clock gating seen at the gate cells and macro pins, with the work rule, on the RTL only. the update
# run makes the duplicate invalidation writes that the way macro rule judges.
[[extra_bench]]
top = "melanite_btb_tb"
files = ["sim/btb_macro_fault_pkg.sv", "model/btb_ref_pkg.sv", "tb/melanite_btb_tb.sv", "tests/clock_gating/clock_monitors.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=idle +clock_gating +gating_work", "+test=half +clock_gating +gating_work", "+test=update +clock_gating +gating_work"]

# the window and ring runs with the probes that confirm the read position's cases on the RTL; the
# design's bench makes the same runs without them, from the ports alone, on the RTL and the netlists
[[extra_bench]]
top = "melanite_btb_tb"
files = ["sim/btb_macro_fault_pkg.sv", "model/btb_ref_pkg.sv", "tb/melanite_btb_tb.sv", "tb/read_position_probes.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=window", "+test=ring"]
