include = ["signoff/melanite_btb_eco_900.limits.toml", "signoff/melanite_btb_block.toml"]
design = "eco/design_900.json"

# the way disable ECO on layout F7: the patched RTL synthesized, against which equiv proves the
# ECO's netlist, and the ECO's routed database. A trial is read with -D synth=FOLDER -D route=FOLDER
[vars]
synth = "build/eco/synth"
route = "build/eco/route"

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

# clock gating seen at the gate cells and macro pins, with the work rule, on the patched RTL only. the update
# run makes the duplicate invalidation writes that the way macro rule judges.
[[extra_bench]]
top = "melanite_btb_tb"
files = ["build/eco/src/sim/btb_macro_fault_pkg.sv", "build/eco/src/model/btb_ref_pkg.sv", "build/eco/src/tb/melanite_btb_tb.sv", "tests/clock_gating/clock_monitors.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=idle +clock_gating +gating_work", "+test=half +clock_gating +gating_work", "+test=update +clock_gating +gating_work"]

# the window and ring runs with the probes that confirm the read position's cases on the RTL; the
# design's bench makes the same runs without them, from the ports alone, on the RTL and the netlists
[[extra_bench]]
top = "melanite_btb_tb"
files = ["build/eco/src/sim/btb_macro_fault_pkg.sv", "build/eco/src/model/btb_ref_pkg.sv", "build/eco/src/tb/melanite_btb_tb.sv", "build/eco/src/tb/read_position_probes.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=window", "+test=ring"]

# Release 1.3's routed layout F7 as make rebuilds it; the ECO stage stops unless its routed DEF
# and netlist match the digests of release 1.3 that eco/ holds. The way disable is made in the
# metal layers alone with F7's spare cells, so the cells, their places and orientations, fill
# included, the ports, their pin shapes and order, and the outline stay as they are.
[frozen]
start = "build/route/final.def"
keep = ["ports", "base_layers", "placement", "pins", "pin_order", "outline"]
reason = "a metal-only ECO: every cell of F7 keeps its master, place and orientation, and the ports, pins and outline stay"

# release 1.4's 900 MHz setup target, +20 ps at SS, is missed and listed with layout E2's
# figure from release 1.4's sign-off (SO28: 0.008971 ns in func and mbist); an ECO on E2
# keeps at least that figure
[[goal]]
figure = "setup_slack_ns"
min = 0.008971

# no cell added, removed, resized or moved: only spares are wired, by metal
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# recorded
[[goal]]
figure = "nets_rerouted"
