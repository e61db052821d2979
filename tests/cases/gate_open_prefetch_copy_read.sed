# gate u_prefetch_copy.u_clock_gate
# file rtl/btb_regfile_64x64.sv
# when ^    .enable      (macro_read_enable | (macro_write_enable & ~READ_CLOCK)),
# expect monitors
s/^    .enable      (macro_read_enable | (macro_write_enable & ~READ_CLOCK)),/    .enable      (macro_read_enable | macro_write_enable),/
