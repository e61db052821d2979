// Probes of the read position for the runs behind and resume, bound into the
// RTL only. The sign-off bench reaches no design state, so this file is given
// only to the project's RTL runs and to the sign-off configuration's extra bench.
module btb_prefetch_position_probe (
  input logic       running,
  input logic       prefetch_enable,
  input logic       rewind,
  input logic [6:0] rewind_count,
  input logic [6:0] oldest_count,
  input logic [6:0] scan_offset,
  input logic [6:0] window,
  input logic       pf_valid
);
  initial btb_read_position_pkg::bound = 1;
  always @* begin
    btb_read_position_pkg::running = running === 1'b1;
    btb_read_position_pkg::enabled = prefetch_enable === 1'b1;
    btb_read_position_pkg::rewind = rewind === 1'b1;
    btb_read_position_pkg::behind = scan_offset > window;
    btb_read_position_pkg::offered = pf_valid === 1'b1;
    btb_read_position_pkg::rewind_count = rewind_count;
    btb_read_position_pkg::oldest_count = oldest_count;
  end
endmodule

module btb_queue_position_probe (
  input logic       redirect,
  input logic       override_accept,
  input logic [6:0] send_count
);
  always @* begin
    btb_read_position_pkg::redirect = redirect === 1'b1;
    btb_read_position_pkg::override_accept = override_accept === 1'b1;
    btb_read_position_pkg::send_count = send_count;
  end
endmodule

// the first stage of the request synchronizer rises three core edges before
// a CONTROL write changes the enables
module btb_control_write_probe (
  input logic first_stage,
  input logic request_sync
);
  always @*
    btb_read_position_pkg::control_due = first_stage === 1'b1 && request_sync === 1'b0;
endmodule

bind btb_prefetch btb_prefetch_position_probe u_position_probe (
  .running         (running),
  .prefetch_enable (prefetch_enable),
  .rewind          (rewind),
  .rewind_count    (rewind_count),
  .oldest_count    (oldest_count),
  .scan_offset     (scan_offset),
  .window          (window),
  .pf_valid        (pf_valid)
);
bind btb_fetch_queue btb_queue_position_probe u_position_probe (
  .redirect        (redirect),
  .override_accept (override_accept),
  .send_count      (send_count)
);
bind btb_ring_node btb_control_write_probe u_control_probe (
  .first_stage  (u_request_sync.first_stage),
  .request_sync (request_sync)
);
