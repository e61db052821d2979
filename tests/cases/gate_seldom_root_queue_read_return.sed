# file rtl/melanite_btb.sv
# when ^  assign queue_clock_enable = .* | scan_read_pending |
# fault prefetch read flag
# expect monitors
s/^\(  assign queue_clock_enable = .*\) | scan_read_pending |/\1 |/
