module crocus_dre #(
  parameter RECON_COLUMNS = 16
) (
  // clocks and resets
  input  wire         clk_full,
  input  wire         clk_hold,
  input  wire         clk_fab,
  input  wire         clk_scan,
  input  wire         rst_core_n,
  input  wire         rst_cfg_n,
  input  wire         rst_fab_n,

  // clock switch
  input  wire         hold_req,
  output wire         hold_ack,
  output wire         clk_core_out,
  output wire         cfg_phase,

  // host descriptors
  input  wire         desc_valid,
  output wire         desc_ready,
  input  wire [63:0]  desc_data,

  // reconstructed stream
  output wire         recon_tvalid,
  input  wire         recon_tready,
  output wire [127:0] recon_tdata,
  output wire         recon_tlast,
  output wire [8:0]   recon_tuser,

  // member commands
  output wire         cmd_valid,
  input  wire         cmd_ready,
  output wire [63:0]  cmd_data,
  output wire         cmd_flush,

  // completions
  input  wire         cpl_flush_done,
  input  wire         cpl_tvalid,
  output wire         cpl_tready,
  input  wire [127:0] cpl_tdata,
  input  wire [3:0]   cpl_tid,
  input  wire [2:0]   cpl_tdest,
  input  wire         cpl_tlast,

  // register bus
  input  wire         axil_awvalid,
  output wire         axil_awready,
  input  wire [11:0]  axil_awaddr,
  input  wire         axil_wvalid,
  output wire         axil_wready,
  input  wire [31:0]  axil_wdata,
  input  wire [3:0]   axil_wstrb,
  output wire         axil_bvalid,
  input  wire         axil_bready,
  output wire [1:0]   axil_bresp,
  input  wire         axil_arvalid,
  output wire         axil_arready,
  input  wire [11:0]  axil_araddr,
  output wire         axil_rvalid,
  input  wire         axil_rready,
  output wire [31:0]  axil_rdata,
  output wire [1:0]   axil_rresp,
  output wire         cfg_irq,

  // fabric bus
  input  wire [143:0] fab_in_data,
  output wire [143:0] fab_out_data,

  // test
  input  wire         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire         scan_en,
  input  wire [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [7:0]   scan_out
);

  // clock switch and test muxes
  wire clk_switched;
  wire clk_core;
  wire clk_fab_tree;
  wire clk_cfg;

  dre_clock_switch u_switch (
    .clk_full   (clk_full),
    .clk_hold   (clk_hold),
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .hold_req   (hold_req),
    .clk_out    (clk_switched),
    .hold_ack   (hold_ack)
  );

  dre_clock_mux u_core_mux (
    .clk0    (clk_switched),
    .clk1    (clk_scan),
    .select  (test_mode),
    .clk_out (clk_core)
  );

  dre_clock_mux u_fab_mux (
    .clk0    (clk_fab),
    .clk1    (clk_scan),
    .select  (test_mode),
    .clk_out (clk_fab_tree)
  );

  dre_clock_buf u_core_out (
    .clk     (clk_core),
    .clk_out (clk_core_out)
  );

  // core reset
  wire core_rst_n;

  dre_reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .sync_rst_n (core_rst_n)
  );

  // STATUS.CORE_RESET follows rst_core_n through a synchronizer of its own.
  wire core_running;

  dre_sync u_core_status (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (rst_core_n),
    .q     (core_running)
  );

  // register block reset
  // clk_cfg stops before the register reset asserts and restarts one core
  // cycle after it releases, so no clk_cfg edge meets either reset edge
  wire cfg_req_n;
  reg  cfg_hold;
  reg  cfg_rst_n_int;
  reg  cfg_toggle;

  dre_sync u_cfg_reset (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (rst_cfg_n),
    .q     (cfg_req_n)
  );

  always @(posedge clk_core) begin
    cfg_hold <= !cfg_req_n;
  end

  always @(posedge clk_core) begin
    cfg_rst_n_int <= !cfg_hold;
  end

  // clk_cfg gate
  always @(posedge clk_core) begin
    cfg_toggle <= cfg_req_n && !cfg_hold && !cfg_toggle;
  end

  dre_clock_gate u_cfg_gate (
    .clk         (clk_core),
    .enable      (cfg_toggle),
    .test_enable (test_mode),
    .gated_clk   (clk_cfg)
  );

  assign cfg_phase = cfg_toggle;

  // fabric stages
  wire         fab_rst_n;
  wire [143:0] fab_stage1;

  dre_reset_sync u_fab_reset (
    .clk        (clk_fab_tree),
    .rst_n      (rst_fab_n),
    .sync_rst_n (fab_rst_n)
  );

  dre_fabric_stage u_fab_stage1 (
    .clk   (clk_fab_tree),
    .rst_n (fab_rst_n),
    .d     (fab_in_data),
    .q     (fab_stage1)
  );

  dre_fabric_stage u_fab_stage2 (
    .clk   (clk_fab_tree),
    .rst_n (fab_rst_n),
    .d     (fab_stage1),
    .q     (fab_out_data)
  );

  // descriptor input
  wire        dq_valid;
  wire [31:0] dq_sector;
  wire [7:0]  dq_mask;
  wire [3:0]  dq_set;
  wire [7:0]  dq_tag;
  wire        dq_pop;
  wire        desc_error;

  dre_desc_in u_desc_in (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .dq_valid   (dq_valid),
    .dq_sector  (dq_sector),
    .dq_mask    (dq_mask),
    .dq_set     (dq_set),
    .dq_tag     (dq_tag),
    .dq_pop     (dq_pop),
    .desc_error (desc_error)
  );

  // sequencer
  wire         ctrl_enable;
  wire [63:0]  reg_member_c;
  wire [7:0]   reg_member_p;
  wire [255:0] reg_coef;
  wire         flush_busy;
  wire [63:0]  core_member_c;
  wire [7:0]   core_member_p;
  wire         alloc_valid;
  wire [3:0]   alloc_slot;
  wire [7:0]   alloc_mask;
  wire         head_valid;
  wire [3:0]   head_slot;
  wire [7:0]   head_a;
  wire [7:0]   head_b;
  wire [7:0]   head_tag;
  wire         head_pop;
  wire         busy;
  wire [4:0]   slots_used;
  wire         free_valid;
  wire [3:0]   free_slot;

  dre_sequencer u_sequencer (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .dq_valid       (dq_valid),
    .dq_sector      (dq_sector),
    .dq_mask        (dq_mask),
    .dq_set         (dq_set),
    .dq_tag         (dq_tag),
    .dq_pop         (dq_pop),
    .ctrl_enable    (ctrl_enable),
    .cfg_hold       (cfg_hold),
    .reg_member_c   (reg_member_c),
    .reg_member_p   (reg_member_p),
    .reg_coef       (reg_coef),
    .cpl_flush_done (cpl_flush_done),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .cmd_flush      (cmd_flush),
    .flush_busy     (flush_busy),
    .core_member_c  (core_member_c),
    .core_member_p  (core_member_p),
    .alloc_valid    (alloc_valid),
    .alloc_slot     (alloc_slot),
    .alloc_mask     (alloc_mask),
    .free_valid     (free_valid),
    .free_slot      (free_slot),
    .head_valid     (head_valid),
    .head_slot      (head_slot),
    .head_a         (head_a),
    .head_b         (head_b),
    .head_tag       (head_tag),
    .head_pop       (head_pop),
    .busy           (busy),
    .slots_used     (slots_used)
  );

  // completion front
  wire         ro_issue;
  wire [3:0]   ro_slot;
  wire [4:0]   ro_word;
  wire [7:0]   ro_a;
  wire [7:0]   ro_b;
  wire         ro_half;
  wire [15:0]  slot_complete;
  wire [15:0]  slot_completing;
  wire [15:0]  slot_error;
  wire         cpl_error;
  wire         op_valid;
  wire         op_write;
  wire [8:0]   op_addr;
  wire [7:0]   op_c;
  wire         op_p;
  wire [127:0] op_data;
  wire         op_use_old;
  wire         op_use_w;
  wire         op_use_w2;
  wire         op_use_w3;

  dre_cpl_in u_cpl_in (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .cpl_tvalid         (cpl_tvalid),
    .cpl_tready         (cpl_tready),
    .cpl_tdata          (cpl_tdata),
    .cpl_tid            (cpl_tid),
    .cpl_tdest          (cpl_tdest),
    .cpl_tlast          (cpl_tlast),
    .flush_busy         (flush_busy),
    .alloc_valid        (alloc_valid),
    .alloc_slot         (alloc_slot),
    .alloc_mask         (alloc_mask),
    .free_valid         (free_valid),
    .free_slot          (free_slot),
    .core_member_c      (core_member_c),
    .core_member_p      (core_member_p),
    .ro_issue           (ro_issue),
    .ro_slot            (ro_slot),
    .ro_word            (ro_word),
    .slot_complete      (slot_complete),
    .slot_completing    (slot_completing),
    .slot_error         (slot_error),
    .cpl_error          (cpl_error),
    .op_valid           (op_valid),
    .op_write           (op_write),
    .op_addr            (op_addr),
    .op_c               (op_c),
    .op_p               (op_p),
    .op_data            (op_data),
    .op_use_old         (op_use_old),
    .op_use_w           (op_use_w),
    .op_use_w2          (op_use_w2),
    .op_use_w3          (op_use_w3)
  );

  // bank slices, bytes 4k to 4k+3 each
  wire [127:0] recon_data;

  dre_slice #(
    .K             (0),
    .RECON_COLUMNS (RECON_COLUMNS)
  ) u_slice0 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .op_valid   (op_valid),
    .op_write   (op_write),
    .op_addr    (op_addr),
    .op_c       (op_c),
    .op_p       (op_p),
    .op_data    (op_data),
    .op_a       (ro_a),
    .op_b       (ro_b),
    .op_half    (ro_half),
    .op_use_old (op_use_old),
    .op_use_w   (op_use_w),
    .op_use_w2  (op_use_w2),
    .op_use_w3  (op_use_w3),
    .recon_data (recon_data[31:0])
  );

  dre_slice #(
    .K             (1),
    .RECON_COLUMNS (RECON_COLUMNS)
  ) u_slice1 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .op_valid   (op_valid),
    .op_write   (op_write),
    .op_addr    (op_addr),
    .op_c       (op_c),
    .op_p       (op_p),
    .op_data    (op_data),
    .op_a       (ro_a),
    .op_b       (ro_b),
    .op_half    (ro_half),
    .op_use_old (op_use_old),
    .op_use_w   (op_use_w),
    .op_use_w2  (op_use_w2),
    .op_use_w3  (op_use_w3),
    .recon_data (recon_data[63:32])
  );

  dre_slice #(
    .K             (2),
    .RECON_COLUMNS (RECON_COLUMNS)
  ) u_slice2 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .op_valid   (op_valid),
    .op_write   (op_write),
    .op_addr    (op_addr),
    .op_c       (op_c),
    .op_p       (op_p),
    .op_data    (op_data),
    .op_a       (ro_a),
    .op_b       (ro_b),
    .op_half    (ro_half),
    .op_use_old (op_use_old),
    .op_use_w   (op_use_w),
    .op_use_w2  (op_use_w2),
    .op_use_w3  (op_use_w3),
    .recon_data (recon_data[95:64])
  );

  dre_slice #(
    .K             (3),
    .RECON_COLUMNS (RECON_COLUMNS)
  ) u_slice3 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .op_valid   (op_valid),
    .op_write   (op_write),
    .op_addr    (op_addr),
    .op_c       (op_c),
    .op_p       (op_p),
    .op_data    (op_data),
    .op_a       (ro_a),
    .op_b       (ro_b),
    .op_half    (ro_half),
    .op_use_old (op_use_old),
    .op_use_w   (op_use_w),
    .op_use_w2  (op_use_w2),
    .op_use_w3  (op_use_w3),
    .recon_data (recon_data[127:96])
  );

  // readout
  wire       recon_pop;
  wire       ob_valid;
  wire [7:0] ob_tag;
  wire       ob_last;
  wire       ob_err;
  wire       sector_done;

  dre_readout #(
    .RECON_COLUMNS (RECON_COLUMNS)
  ) u_readout (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .head_valid         (head_valid),
    .head_slot          (head_slot),
    .head_a             (head_a),
    .head_b             (head_b),
    .head_tag           (head_tag),
    .head_pop           (head_pop),
    .slot_complete      (slot_complete),
    .slot_completing    (slot_completing),
    .slot_error         (slot_error),
    .recon_pop          (recon_pop),
    .ro_issue           (ro_issue),
    .ro_slot            (ro_slot),
    .ro_word            (ro_word),
    .ro_a               (ro_a),
    .ro_b               (ro_b),
    .ro_half            (ro_half),
    .ob_valid           (ob_valid),
    .ob_tag             (ob_tag),
    .ob_last            (ob_last),
    .ob_err             (ob_err),
    .free_valid         (free_valid),
    .free_slot          (free_slot),
    .sector_done        (sector_done)
  );

  // output buffer
  dre_out_buf u_out_buf (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .ob_valid     (ob_valid),
    .ob_data      (recon_data),
    .ob_tag       (ob_tag),
    .ob_last      (ob_last),
    .ob_err       (ob_err),
    .recon_tvalid (recon_tvalid),
    .recon_tready (recon_tready),
    .recon_tdata  (recon_tdata),
    .recon_tlast  (recon_tlast),
    .recon_tuser  (recon_tuser),
    .recon_pop    (recon_pop)
  );

  // events
  wire [2:0]  irq_clear;
  wire [2:0]  irq_status;
  wire [31:0] sector_count;
  wire [31:0] cpl_error_count;
  wire [31:0] desc_error_count;
  wire [31:0] stall_count;

  dre_events u_events (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .cfg_phase        (cfg_phase),
    .sector_done      (sector_done),
    .cpl_error        (cpl_error),
    .desc_error       (desc_error),
    .recon_tvalid     (recon_tvalid),
    .recon_tready     (recon_tready),
    .irq_clear        (irq_clear),
    .irq_status       (irq_status),
    .sector_count     (sector_count),
    .cpl_error_count  (cpl_error_count),
    .desc_error_count (desc_error_count),
    .stall_count      (stall_count)
  );

  // registers
  dre_regs u_regs (
    .clk               (clk_cfg),
    .rst_n             (cfg_rst_n_int),
    .axil_awvalid      (axil_awvalid),
    .axil_awready      (axil_awready),
    .axil_awaddr       (axil_awaddr),
    .axil_wvalid       (axil_wvalid),
    .axil_wready       (axil_wready),
    .axil_wdata        (axil_wdata),
    .axil_wstrb        (axil_wstrb),
    .axil_bvalid       (axil_bvalid),
    .axil_bready       (axil_bready),
    .axil_bresp        (axil_bresp),
    .axil_arvalid      (axil_arvalid),
    .axil_arready      (axil_arready),
    .axil_araddr       (axil_araddr),
    .axil_rvalid       (axil_rvalid),
    .axil_rready       (axil_rready),
    .axil_rdata        (axil_rdata),
    .axil_rresp        (axil_rresp),
    .cfg_irq           (cfg_irq),
    .ctrl_enable       (ctrl_enable),
    .status_busy       (busy),
    .status_flush      (cmd_flush),
    .status_hold       (hold_ack),
    .status_core_reset (!core_running),
    .status_slots      (slots_used),
    .irq_status        (irq_status),
    .irq_clear         (irq_clear),
    .sector_count      (sector_count),
    .cpl_error_count   (cpl_error_count),
    .desc_error_count  (desc_error_count),
    .stall_count       (stall_count),
    .reg_member_c      (reg_member_c),
    .reg_member_p      (reg_member_p),
    .reg_coef          (reg_coef)
  );

  // scan chains are stitched later in the flow
  assign scan_out = 8'd0;

endmodule
