include = ["signoff/melanite_btb.limits.toml", "signoff/melanite_btb_block.toml"]
design = "design.json"

[files]
synth = "build/synth/melanite_btb.v"
def = "build/route/final.def"
gds = "build/route/final.gds"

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
