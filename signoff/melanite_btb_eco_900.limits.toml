# Limits of the way disable ECO on layout F7 at 900 MHz: the 900 MHz grade's, unchanged.
# Melanite-BTB block limits at the 900 MHz speed grade, from the Melanite-BTB Block Implementation Specification.
# The core clock is one eighth of the DDR transfer rate in the chip's clock plan, here DDR5-7200. Every port
# budget keeps its share of the core clock period, because the back end and fetch run on the same clock;
# the ring and scan shift clocks, the uncertainties, the outline and every other limit are the specification's.

kind = "block"
kit = "asap7"

# about 21,000 cells at synthesis (29,000 as placed) with the full-target table at 32 entries, the largest
# accepted depth; the specification's 50,000 was an estimate. This is a ceiling at twice the measured size,
# since synthesis settings alone move the count by half
cells = 42000

[limits]
# static drop at most 3% per rail at 1.25 times full-load power, which is 2.4% at the full-load power that the workload gives
ir_drop_pct = 2.4

[timing]
# longest bound on a clock-domain crossing or an asynchronous input: one core clock period
max_delay_ns = 1.111

# clocks: core 900 MHz, ring 100 MHz asynchronous, scan shift 100 MHz on both clock ports
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# west edge, from the back end: 600, 500 and 550 ps of 1.25 ns scaled to 1.111 ns, rounded up
[[timing.port]]
name = "redir_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.534]
output_ns = [0.0, 0.534]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "upd_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ovr_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.489]
output_ns = [0.0, 0.489]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# east edge, to fetch and the instruction cache: 450 and 550 ps of 1.25 ns scaled to 1.111 ns, rounded up
[[timing.port]]
name = "fq_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.489]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "pf_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# north edge, register ring on ring_clk
[[timing.port]]
name = "ring_in_*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func", "mbist"]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_node_id*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# drivers and loads of every other port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[routing]
# M1 to M7 for signals, M8 and M9 for power only
top_layer = "M7"
top_supply_layer = "M9"

[power]
# SRAM power for IR analysis, each macro enabled every cycle at full load: the specification's 4 and 6 mW
# at 800 MHz, scaled to 900 MHz
macro_mw.fakeram7_256x32 = 4.5
macro_mw.fakeram_256x64 = 6.75
macro_mw.fakeregfile_64x64 = 6.75

# one prediction per cycle not taken by a table write, from the full-load run's FIGURE prediction_rate_pct
[[goal]]
figure = "bench_prediction_rate_pct"
min = 99.0

# outline fixed at RTL freeze: a 1.6:1 rectangle at 54% starting utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 15850
