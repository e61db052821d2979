# gate u_prefetch.u_probe_gate
# expect bench
/^  assign probe_clock_enable = /,/;/s/ | candidate_valid | / | /
