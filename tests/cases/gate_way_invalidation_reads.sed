# file rtl/btb_lookup.sv
# when ^    write_reads_q <= write_reads;
# fault which is no lookup, victim write, invalidation or sweep
# runs update
# expect monitors
s/^    write_reads_q <= write_reads;/    write_reads_q <= 8'hff;/
