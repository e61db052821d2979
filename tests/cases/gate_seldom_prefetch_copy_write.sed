# gate u_prefetch_copy.g_write_clock.u_clock_gate
# file rtl/btb_regfile_64x64.sv
# when ^      .enable      (macro_write_enable),
# expect bench
s/^      .enable      (macro_write_enable),/      .enable      (macro_write_enable \& ~macro_write_address[0]),/
