module melanite_btb (
  // clocks and resets
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // redirect
  input  logic        redir_valid,
  output logic        redir_ready,
  input  logic [45:0] redir_target,
  input  logic [5:0]  redir_id,

  // retire update
  input  logic        upd_valid,
  output logic        upd_ready,
  input  logic [45:0] upd_pc,
  input  logic [45:0] upd_target,
  input  logic [1:0]  upd_type,
  input  logic        upd_taken,

  // direction override
  input  logic        ovr_valid,
  output logic        ovr_ready,
  input  logic [5:0]  ovr_id,
  input  logic [2:0]  ovr_slot,
  input  logic        ovr_taken,

  // fetch target queue
  output logic        fq_valid,
  output logic [45:0] fq_start,
  output logic [2:0]  fq_end_slot,
  output logic        fq_taken,
  output logic [5:0]  fq_id,
  input  logic        fq_credit,

  // prefetch probe
  output logic        pf_valid,
  input  logic        pf_ready,
  output logic [39:0] pf_line,

  // register ring
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic        ring_in_write,
  input  logic        ring_in_status,
  input  logic [15:0] ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic        ring_out_write,
  output logic        ring_out_status,
  output logic [15:0] ring_out_addr,
  output logic [31:0] ring_out_data,
  input  logic [6:0]  ring_node_id,

  // scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out,

  // memory bist
  input  logic        mbist_mode,
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail
);

  import btb_pkg::*;

  localparam int FULL_TARGET_DEPTH = 32;

  // resets and mode
  logic rst_sync;
  logic ring_rst_sync;
  logic core_reset;
  logic ring_reset;
  logic bist_mode;
  logic bist_start_sync;

  btb_sync u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_sync)
  );

  btb_sync u_ring_reset_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_rst_sync)
  );

  btb_sync u_mbist_mode_sync (
    .clk (clk),
    .d   (mbist_mode),
    .q   (bist_mode)
  );

  btb_sync u_bist_start_sync (
    .clk (clk),
    .d   (bist_start),
    .q   (bist_start_sync)
  );

  assign core_reset = ~rst_sync;
  assign ring_reset = ~ring_rst_sync;

  // unit interconnect
  logic             running;
  logic             flush;
  logic             predict_enable;
  logic             prefetch_enable;

  logic             way_clk;
  logic [7:0]       way_enable;
  logic [7:0]       way_write;
  logic [7:0]       way_address;
  logic [42:0]      way_write_data;
  logic [5:0][31:0] narrow_read_data;
  logic [1:0][63:0] wide_read_data;

  logic [45:0]      lookup_pc;
  logic             lookup_valid;
  logic             target_match;
  logic [2:0]       target_slot;
  logic [1:0]       target_type;
  logic [45:0]      target_address;
  logic             lookup_reprobe;
  logic [45:0]      return_address;
  logic             return_empty;

  logic             redirect;
  logic [45:0]      redirect_target;
  logic             reprobe_start;
  logic [45:0]      reprobe_pc;
  logic [7:0]       reprobe_slots;
  logic             override_accept;
  logic             reprobe_done;
  logic             space;
  logic [1:0]       lookups_in_flight;

  logic             write_request;
  logic [7:0]       write_set;
  logic [7:0]       write_ways;
  logic [7:0]       write_reads;
  logic [42:0]      write_data;
  logic             write_take;
  logic             write_cancel;

  logic             pred_valid;
  logic             pred_reprobe;
  logic [45:0]      pred_start;
  logic [2:0]       pred_end_slot;
  logic             pred_taken;
  logic             pred_push;
  logic             pred_pop;
  logic [45:0]      pred_return;
  logic [7:0]       pred_hit_ways;

  logic             stack_apply;
  logic             stack_restore;
  logic [4:0]       restore_pointer;
  logic [5:0]       restore_depth;
  logic [4:0]       reprobe_pointer;
  logic [5:0]       reprobe_depth;
  logic [4:0]       stack_pointer;
  logic [5:0]       stack_depth;

  logic             lru_enable;
  logic             lru_write;
  logic [7:0]       lru_address;
  logic [31:0]      lru_write_data;
  logic [31:0]      lru_read_data;

  logic             target_write;
  logic [45:0]      target_write_pc;
  logic [45:0]      target_write_target;
  logic [1:0]       target_write_type;
  logic             target_clear;
  logic [7:0]       target_clear_set;
  logic [14:0]      target_clear_branch;

  logic             fetch_read_enable;
  logic [5:0]       fetch_read_address;
  logic [63:0]      fetch_read_data;
  logic             override_read;
  logic [5:0]       override_read_address;
  logic             scan_read_enable;
  logic [5:0]       scan_read_address;
  logic [63:0]      prefetch_read_data;
  logic             queue_write_enable;
  logic [5:0]       queue_write_address;
  logic [63:0]      queue_write_data;
  logic [6:0]       write_count;
  logic [6:0]       oldest_count;
  logic             rewind;
  logic [6:0]       rewind_count;

  logic             count_lookup;
  logic             count_hit;
  logic             count_table_write;
  logic             count_probe;
  logic             count_hit_recorded;

  logic             lookup_busy;
  logic             update_busy;
  logic             queue_busy;
  logic             restart_pending;
  logic             prefetch_busy;
  logic             scan_read_pending;

  logic             bist_active;
  logic             bist_ram_enable;
  logic             bist_regfile_enable;
  logic             bist_write;
  logic [7:0]       bist_address;
  logic             bist_data;
  logic             bist_expect;
  logic             bist_check;
  logic [10:0]      bist_mismatch;
  logic [10:0]      bist_macro_fail;

  assign flush = ~running;

  // input isolation
  // data and id inputs are forced low while their valid is low, so that a neighbour's
  // idle values stop at the port buffers and reach no hold buffer or register
  logic [45:0] gated_redir_target;
  logic [5:0]  gated_redir_id;
  logic [5:0]  gated_ovr_id;
  logic [2:0]  gated_ovr_slot;
  logic        gated_ovr_taken;
  logic [45:0] gated_upd_pc;
  logic [45:0] gated_upd_target;
  logic [1:0]  gated_upd_type;
  logic        gated_upd_taken;
  logic        gated_ring_in_write;
  logic        gated_ring_in_status;
  logic [15:0] gated_ring_in_addr;
  logic [31:0] gated_ring_in_data;

  btb_input_gate #(
    .WIDTH (46)
  ) u_redirect_target_gate (
    .valid (redir_valid),
    .data  (redir_target),
    .gated (gated_redir_target)
  );

  btb_input_gate #(
    .WIDTH (6)
  ) u_redirect_id_gate (
    .valid (redir_valid),
    .data  (redir_id),
    .gated (gated_redir_id)
  );

  btb_input_gate #(
    .WIDTH (6)
  ) u_override_id_gate (
    .valid (ovr_valid),
    .data  (ovr_id),
    .gated (gated_ovr_id)
  );

  btb_input_gate #(
    .WIDTH (3)
  ) u_override_slot_gate (
    .valid (ovr_valid),
    .data  (ovr_slot),
    .gated (gated_ovr_slot)
  );

  btb_input_gate #(
    .WIDTH (1)
  ) u_override_taken_gate (
    .valid (ovr_valid),
    .data  (ovr_taken),
    .gated (gated_ovr_taken)
  );

  btb_input_gate #(
    .WIDTH (46)
  ) u_update_pc_gate (
    .valid (upd_valid),
    .data  (upd_pc),
    .gated (gated_upd_pc)
  );

  btb_input_gate #(
    .WIDTH (46)
  ) u_update_target_gate (
    .valid (upd_valid),
    .data  (upd_target),
    .gated (gated_upd_target)
  );

  btb_input_gate #(
    .WIDTH (2)
  ) u_update_type_gate (
    .valid (upd_valid),
    .data  (upd_type),
    .gated (gated_upd_type)
  );

  btb_input_gate #(
    .WIDTH (1)
  ) u_update_taken_gate (
    .valid (upd_valid),
    .data  (upd_taken),
    .gated (gated_upd_taken)
  );

  btb_input_gate #(
    .WIDTH (1)
  ) u_ring_write_gate (
    .valid (ring_in_valid),
    .data  (ring_in_write),
    .gated (gated_ring_in_write)
  );

  btb_input_gate #(
    .WIDTH (1)
  ) u_ring_status_gate (
    .valid (ring_in_valid),
    .data  (ring_in_status),
    .gated (gated_ring_in_status)
  );

  btb_input_gate #(
    .WIDTH (16)
  ) u_ring_addr_gate (
    .valid (ring_in_valid),
    .data  (ring_in_addr),
    .gated (gated_ring_in_addr)
  );

  btb_input_gate #(
    .WIDTH (32)
  ) u_ring_data_gate (
    .valid (ring_in_valid),
    .data  (ring_in_data),
    .gated (gated_ring_in_data)
  );


  // root clock gates
  logic lookup_clk;
  logic update_clk;
  logic queue_clk;
  logic prefetch_clk;
  logic mbist_clk;
  logic force_clocks;
  logic lookup_clock_enable;
  logic update_clock_enable;
  logic queue_clock_enable;
  logic prefetch_clock_enable;
  logic mbist_clock_enable;

  // a request or credit at the ports opens its unit's gate for the edge that
  // takes it, so only the synchronizers and the ring node run ungated
  assign force_clocks = core_reset | bist_mode | flush;
  assign lookup_clock_enable = force_clocks | lookup_busy | update_busy | restart_pending;
  assign update_clock_enable = force_clocks | update_busy | upd_valid;
  assign queue_clock_enable = force_clocks | queue_busy | scan_read_enable | scan_read_pending | redir_valid | ovr_valid | fq_credit;
  assign prefetch_clock_enable = force_clocks | prefetch_busy;
  // the bist branch runs on after mbist mode ends until its controller has
  // stopped, so that a later start finds it idle
  assign mbist_clock_enable = core_reset | bist_mode | bist_ram_enable | bist_check;

  btb_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (lookup_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (lookup_clk)
  );

  btb_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (update_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (update_clk)
  );

  btb_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (queue_clk)
  );

  btb_clock_gate u_prefetch_gate (
    .clk         (clk),
    .enable      (prefetch_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (prefetch_clk)
  );

  btb_clock_gate u_mbist_gate (
    .clk         (clk),
    .enable      (mbist_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (mbist_clk)
  );

  // way macros
  for (genvar way = 0; way < 6; way++) begin : g_narrow_way
    localparam int USED = ENTRY_OFFSET + int'(OFFSET_WIDTH[way]);

    btb_sram_256x32 u_way (
      .clk           (way_clk),
      .test_enable   (test_mode),
      .enable        (way_enable[way]),
      .write         (way_write[way]),
      .address       (way_address),
      .write_data    (32'(way_write_data[USED-1:0])),
      .read_data     (narrow_read_data[way]),
      .bist_active   (bist_active),
      .bist_enable   (bist_ram_enable),
      .bist_write    (bist_write),
      .bist_address  (bist_address),
      .bist_data     (bist_data),
      .bist_expect   (bist_expect),
      .bist_check    (bist_check),
      .bist_mismatch (bist_mismatch[way])
    );
  end

  for (genvar way = 6; way < 8; way++) begin : g_wide_way
    localparam int USED = ENTRY_OFFSET + int'(OFFSET_WIDTH[way]);

    btb_sram_256x64 u_way (
      .clk           (way_clk),
      .test_enable   (test_mode),
      .enable        (way_enable[way]),
      .write         (way_write[way]),
      .address       (way_address),
      .write_data    (64'(way_write_data[USED-1:0])),
      .read_data     (wide_read_data[way-6]),
      .bist_active   (bist_active),
      .bist_enable   (bist_ram_enable),
      .bist_write    (bist_write),
      .bist_address  (bist_address),
      .bist_data     (bist_data),
      .bist_expect   (bist_expect),
      .bist_check    (bist_check),
      .bist_mismatch (bist_mismatch[way])
    );
  end

  // lru ages
  // only the update unit and the bist reach this macro, so it is clocked with the
  // update unit's registers
  btb_sram_256x32 u_lru (
    .clk           (update_clk),
    .test_enable   (test_mode),
    .enable        (lru_enable),
    .write         (lru_write),
    .address       (lru_address),
    .write_data    (lru_write_data),
    .read_data     (lru_read_data),
    .bist_active   (bist_active),
    .bist_enable   (bist_ram_enable),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_expect   (bist_expect),
    .bist_check    (bist_check),
    .bist_mismatch (bist_mismatch[8])
  );

  // queue start copies
  logic bist_regfile_read;
  logic bist_regfile_write;
  logic prefetch_copy_read;
  logic [5:0] prefetch_copy_address;

  assign bist_regfile_read = bist_regfile_enable & ~bist_write;
  assign bist_regfile_write = bist_regfile_enable & bist_write;
  assign prefetch_copy_read = override_read | scan_read_enable;
  assign prefetch_copy_address = override_read ? override_read_address : scan_read_address;

  btb_regfile_64x64 u_fetch_copy (
    .clk               (queue_clk),
    .test_enable       (test_mode),
    .read_enable       (fetch_read_enable),
    .read_address      (fetch_read_address),
    .read_data         (fetch_read_data),
    .write_enable      (queue_write_enable),
    .write_address     (queue_write_address),
    .write_data        (queue_write_data),
    .bist_active       (bist_active),
    .bist_read_enable  (bist_regfile_read),
    .bist_write_enable (bist_regfile_write),
    .bist_address      (bist_address[5:0]),
    .bist_data         (bist_data),
    .bist_expect       (bist_expect),
    .bist_check        (bist_check),
    .bist_mismatch     (bist_mismatch[9])
  );

  btb_regfile_64x64 #(
    .READ_CLOCK (1'b1)
  ) u_prefetch_copy (
    .clk               (queue_clk),
    .test_enable       (test_mode),
    .read_enable       (prefetch_copy_read),
    .read_address      (prefetch_copy_address),
    .read_data         (prefetch_read_data),
    .write_enable      (queue_write_enable),
    .write_address     (queue_write_address),
    .write_data        (queue_write_data),
    .bist_active       (bist_active),
    .bist_read_enable  (bist_regfile_read),
    .bist_write_enable (bist_regfile_write),
    .bist_address      (bist_address[5:0]),
    .bist_data         (bist_data),
    .bist_expect       (bist_expect),
    .bist_check        (bist_check),
    .bist_mismatch     (bist_mismatch[10])
  );

  // prediction units
  btb_lookup u_lookup (
    .clk               (lookup_clk),
    .test_enable       (test_mode),
    .flush             (flush),
    .bist_mode         (bist_mode),
    .predict_enable    (predict_enable),
    .way_clk           (way_clk),
    .way_enable        (way_enable),
    .way_write         (way_write),
    .way_address       (way_address),
    .way_write_data    (way_write_data),
    .narrow_read_data  (narrow_read_data),
    .wide_read_data    (wide_read_data),
    .lookup_pc         (lookup_pc),
    .target_match      (target_match),
    .target_slot       (target_slot),
    .target_type       (target_type),
    .target_address    (target_address),
    .lookup_valid      (lookup_valid),
    .lookup_reprobe    (lookup_reprobe),
    .return_address    (return_address),
    .return_empty      (return_empty),
    .redirect          (redirect),
    .redirect_target   (redirect_target),
    .reprobe_start     (reprobe_start),
    .reprobe_pc        (reprobe_pc),
    .reprobe_slots     (reprobe_slots),
    .override_accept   (override_accept),
    .reprobe_done      (reprobe_done),
    .space             (space),
    .lookups_in_flight (lookups_in_flight),
    .write_request     (write_request),
    .write_set         (write_set),
    .write_ways        (write_ways),
    .write_reads       (write_reads),
    .write_data        (write_data),
    .write_take        (write_take),
    .write_cancel      (write_cancel),
    .pred_valid        (pred_valid),
    .pred_reprobe      (pred_reprobe),
    .pred_start        (pred_start),
    .pred_end_slot     (pred_end_slot),
    .pred_taken        (pred_taken),
    .pred_push         (pred_push),
    .pred_pop          (pred_pop),
    .pred_return       (pred_return),
    .pred_hit_ways     (pred_hit_ways),
    .count_lookup      (count_lookup),
    .count_hit         (count_hit),
    .busy              (lookup_busy)
  );

  btb_full_target #(
    .FULL_TARGET_DEPTH (FULL_TARGET_DEPTH)
  ) u_full_target (
    .clk            (lookup_clk),
    .test_enable    (test_mode),
    .flush          (flush),
    .lookup_pc      (lookup_pc),
    .target_match   (target_match),
    .target_slot    (target_slot),
    .target_type    (target_type),
    .target_address (target_address),
    .write_valid    (target_write),
    .write_pc       (target_write_pc),
    .write_target   (target_write_target),
    .write_type     (target_write_type),
    .clear_valid    (target_clear),
    .clear_set      (target_clear_set),
    .clear_branch   (target_clear_branch)
  );

  // stage R forwards its push or pop only to a lookup in stage L, so that the
  // return address holds still in a cycle without one
  btb_return_stack u_return_stack (
    .clk             (lookup_clk),
    .test_enable     (test_mode),
    .flush           (flush),
    .pending         (pred_valid & ~pred_reprobe & lookup_valid),
    .apply           (stack_apply),
    .push            (pred_push),
    .pop             (pred_pop),
    .pred_return     (pred_return),
    .restore         (stack_restore),
    .restore_pointer (restore_pointer),
    .restore_depth   (restore_depth),
    .reprobe_load    (reprobe_start),
    .lookup_reprobe  (lookup_reprobe),
    .reprobe_pointer (reprobe_pointer),
    .reprobe_depth   (reprobe_depth),
    .return_address  (return_address),
    .return_empty    (return_empty),
    .pointer         (stack_pointer),
    .depth           (stack_depth)
  );

  btb_update u_update (
    .update_clk          (update_clk),
    .test_enable         (test_mode),
    .core_reset          (core_reset),
    .bist_mode           (bist_mode),
    .running             (running),
    .upd_valid           (upd_valid),
    .upd_ready           (upd_ready),
    .upd_pc              (gated_upd_pc),
    .upd_target          (gated_upd_target),
    .upd_type            (gated_upd_type),
    .upd_taken           (gated_upd_taken),
    .write_request       (write_request),
    .write_set           (write_set),
    .write_ways          (write_ways),
    .write_reads         (write_reads),
    .write_data          (write_data),
    .write_take          (write_take),
    .write_cancel        (write_cancel),
    .narrow_read_data    (narrow_read_data),
    .wide_read_data      (wide_read_data),
    .lru_enable          (lru_enable),
    .lru_write           (lru_write),
    .lru_address         (lru_address),
    .lru_write_data      (lru_write_data),
    .lru_read_data       (lru_read_data),
    .target_write        (target_write),
    .target_write_pc     (target_write_pc),
    .target_write_target (target_write_target),
    .target_write_type   (target_write_type),
    .target_clear        (target_clear),
    .target_clear_set    (target_clear_set),
    .target_clear_branch (target_clear_branch),
    .hit_ways            (pred_hit_ways),
    .hit_set             (pred_start[10:3]),
    .count_table_write   (count_table_write),
    .count_hit_recorded  (count_hit_recorded),
    .busy                (update_busy)
  );

  btb_fetch_queue u_fetch_queue (
    .queue_clk             (queue_clk),
    .test_enable           (test_mode),
    .core_reset            (core_reset),
    .running               (running),
    .redir_valid           (redir_valid),
    .redir_ready           (redir_ready),
    .redir_target          (gated_redir_target),
    .redir_id              (gated_redir_id),
    .ovr_valid             (ovr_valid),
    .ovr_ready             (ovr_ready),
    .ovr_id                (gated_ovr_id),
    .ovr_slot              (gated_ovr_slot),
    .ovr_taken             (gated_ovr_taken),
    .fq_valid              (fq_valid),
    .fq_start              (fq_start),
    .fq_end_slot           (fq_end_slot),
    .fq_taken              (fq_taken),
    .fq_id                 (fq_id),
    .fq_credit             (fq_credit),
    .redirect              (redirect),
    .redirect_target       (redirect_target),
    .reprobe_start         (reprobe_start),
    .reprobe_pc            (reprobe_pc),
    .reprobe_slots         (reprobe_slots),
    .override_accept       (override_accept),
    .reprobe_done          (reprobe_done),
    .space                 (space),
    .lookups_in_flight     (lookups_in_flight),
    .pred_valid            (pred_valid),
    .pred_reprobe          (pred_reprobe),
    .pred_start            (pred_start),
    .pred_end_slot         (pred_end_slot),
    .pred_taken            (pred_taken),
    .stack_apply           (stack_apply),
    .stack_restore         (stack_restore),
    .restore_pointer       (restore_pointer),
    .restore_depth         (restore_depth),
    .reprobe_pointer       (reprobe_pointer),
    .reprobe_depth         (reprobe_depth),
    .stack_pointer         (stack_pointer),
    .stack_depth           (stack_depth),
    .fetch_read_enable     (fetch_read_enable),
    .fetch_read_address    (fetch_read_address),
    .fetch_read_data       (fetch_read_data),
    .override_read         (override_read),
    .override_read_address (override_read_address),
    .prefetch_read_data    (prefetch_read_data),
    .queue_write_enable    (queue_write_enable),
    .queue_write_address   (queue_write_address),
    .queue_write_data      (queue_write_data),
    .write_count           (write_count),
    .oldest_count          (oldest_count),
    .rewind                (rewind),
    .rewind_count          (rewind_count),
    .restart_pending       (restart_pending),
    .busy                  (queue_busy)
  );

  btb_prefetch u_prefetch (
    .clk             (prefetch_clk),
    .queue_clk       (queue_clk),
    .test_enable     (test_mode),
    .running         (running),
    .prefetch_enable (prefetch_enable),
    .write_count     (write_count),
    .oldest_count    (oldest_count),
    .rewind          (rewind),
    .rewind_count    (rewind_count),
    .override_read   (override_read),
    .read_enable     (scan_read_enable),
    .read_address    (scan_read_address),
    .read_data       (prefetch_read_data),
    .pf_valid        (pf_valid),
    .pf_ready        (pf_ready),
    .pf_line         (pf_line),
    .count_probe     (count_probe),
    .read_pending    (scan_read_pending),
    .busy            (prefetch_busy)
  );

  // register ring and memory bist
  btb_ring_node u_ring_node (
    .clk                (clk),
    .core_reset         (core_reset),
    .ring_clk           (ring_clk),
    .ring_reset         (ring_reset),
    .ring_in_valid      (ring_in_valid),
    .ring_in_ready      (ring_in_ready),
    .ring_in_write      (gated_ring_in_write),
    .ring_in_status     (gated_ring_in_status),
    .ring_in_addr       (gated_ring_in_addr),
    .ring_in_data       (gated_ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_ready     (ring_out_ready),
    .ring_out_write     (ring_out_write),
    .ring_out_status    (ring_out_status),
    .ring_out_addr      (ring_out_addr),
    .ring_out_data      (ring_out_data),
    .ring_node_id       (ring_node_id),
    .predict_enable     (predict_enable),
    .prefetch_enable    (prefetch_enable),
    .count_lookup       (count_lookup),
    .count_hit          (count_hit),
    .count_table_write  (count_table_write),
    .count_probe        (count_probe),
    .count_hit_recorded (count_hit_recorded),
    .bist_macro_fail    (bist_macro_fail),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail)
  );

  btb_mbist u_mbist (
    .clk                 (mbist_clk),
    .core_reset          (core_reset),
    .bist_mode           (bist_mode),
    .bist_start_sync     (bist_start_sync),
    .bist_active         (bist_active),
    .bist_ram_enable     (bist_ram_enable),
    .bist_regfile_enable (bist_regfile_enable),
    .bist_write          (bist_write),
    .bist_address        (bist_address),
    .bist_data           (bist_data),
    .bist_expect         (bist_expect),
    .bist_check          (bist_check),
    .bist_mismatch       (bist_mismatch),
    .bist_done           (bist_done),
    .bist_fail           (bist_fail),
    .bist_macro_fail     (bist_macro_fail)
  );

  // chains are stitched in the layout flow
  assign scan_out = 9'd0;

endmodule
