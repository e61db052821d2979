include = ["signoff/melanite_btb_eco.limits.toml", "signoff/melanite_btb_block.toml"]
design = "eco/design.json"

# the patched RTL resynthesized, so that equiv proves the ECO's netlist against it
[files]
synth = "build/eco/synth/melanite_btb.v"
def = "build/eco/route/final.def"
gds = "build/eco/route/final.gds"

# clock gating seen at the gate cells and macro pins, with the work rule, on the patched RTL
[[extra_bench]]
top = "melanite_btb_tb"
files = ["sim/btb_macro_fault_pkg.sv", "build/eco/src/model/btb_ref_pkg.sv", "build/eco/src/tb/melanite_btb_tb.sv", "tests/clock_gating/clock_monitors.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=idle +clock_gating +gating_work", "+test=half +clock_gating +gating_work", "+test=update +clock_gating +gating_work"]

# the window and ring runs with the probes that confirm the read position's cases on the RTL; the
# design's bench makes the same runs without them, from the ports alone, on the RTL and the netlists
[[extra_bench]]
top = "melanite_btb_tb"
files = ["sim/btb_macro_fault_pkg.sv", "build/eco/src/model/btb_ref_pkg.sv", "build/eco/src/tb/melanite_btb_tb.sv", "build/eco/src/tb/read_position_probes.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=window", "+test=ring"]

# release 1.1's routed database, as the ECO starts from it
[frozen]
start = "build/route/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_32235_", "_32243_", "_32244_", "_32245_", "_32246_", "_32247_", "_32250_", "_32251_", "_32252_",
  "_32255_", "_32256_", "_32257_", "_32260_", "_32261_", "_32262_", "_32266_", "_32267_", "_32268_", "_32270_",
  "_32272_", "_32273_", "_32274_", "_32280_", "_32281_", "_32282_", "remap8080", "remap8081"]
reason = "the 27 cells of u_prefetch.scan_count's next-state logic that the ECO replaces, as the patch of build/eco/patch.tcl lists them"

# the ECO's own bounds: no start cell moved, and at most twice the 45 cells of the plan
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 90

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"
