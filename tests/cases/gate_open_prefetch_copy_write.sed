# gate u_prefetch_copy.g_write_clock.u_clock_gate
# file rtl/btb_regfile_64x64.sv
# when ^      .enable      (macro_write_enable),
# expect monitors
s/^      .enable      (macro_write_enable),/      .enable      (1'b1),/
