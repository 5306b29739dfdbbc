`timescale 1ns/1ps

module fourstate_tb;

  localparam real FULL_PERIOD = 8.51;
  localparam real HOLD_PERIOD = 20.0;
  localparam real FAB_PERIOD = 10.0;
  localparam real SCAN_PERIOD = 40.0;
  localparam real CORE_RESET = 200.0;
  localparam real CFG_RESET = 260.0;
  localparam real FAB_RESET = 30.0;
  localparam real WATCH = 2400.0;

  // ports
  reg clk_full = 1'b0;
  reg clk_hold = 1'b0;
  reg clk_fab = 1'b0;
  reg clk_scan = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_cfg_n = 1'b0;
  reg rst_fab_n = 1'b0;
  reg hold_req = 1'b0;
  wire hold_ack;
  wire clk_core_out;
  wire cfg_phase;
  wire desc_ready;
  wire recon_tvalid;
  wire [127:0] recon_tdata;
  wire recon_tlast;
  wire [8:0] recon_tuser;
  wire cmd_valid;
  wire [63:0] cmd_data;
  wire cmd_flush;
  wire cpl_tready;
  wire axil_awready;
  wire axil_wready;
  wire axil_bvalid;
  wire [1:0] axil_bresp;
  wire axil_arready;
  wire axil_rvalid;
  wire [31:0] axil_rdata;
  wire [1:0] axil_rresp;
  wire cfg_irq;
  wire [143:0] fab_out_data;
  wire [7:0] scan_out;

  crocus_dre dut (
    .clk_full       (clk_full),
    .clk_hold       (clk_hold),
    .clk_fab        (clk_fab),
    .clk_scan       (clk_scan),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .rst_fab_n      (rst_fab_n),
    .hold_req       (hold_req),
    .hold_ack       (hold_ack),
    .clk_core_out   (clk_core_out),
    .cfg_phase      (cfg_phase),
    .desc_valid     (1'b0),
    .desc_ready     (desc_ready),
    .desc_data      (64'd0),
    .recon_tvalid   (recon_tvalid),
    .recon_tready   (1'b1),
    .recon_tdata    (recon_tdata),
    .recon_tlast    (recon_tlast),
    .recon_tuser    (recon_tuser),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (1'b1),
    .cmd_data       (cmd_data),
    .cmd_flush      (cmd_flush),
    .cpl_flush_done (1'b0),
    .cpl_tvalid     (1'b0),
    .cpl_tready     (cpl_tready),
    .cpl_tdata      (128'd0),
    .cpl_tid        (4'd0),
    .cpl_tdest      (3'd0),
    .cpl_tlast      (1'b0),
    .axil_awvalid   (1'b0),
    .axil_awready   (axil_awready),
    .axil_awaddr    (12'd0),
    .axil_wvalid    (1'b0),
    .axil_wready    (axil_wready),
    .axil_wdata     (32'd0),
    .axil_wstrb     (4'd0),
    .axil_bvalid    (axil_bvalid),
    .axil_bready    (1'b1),
    .axil_bresp     (axil_bresp),
    .axil_arvalid   (1'b0),
    .axil_arready   (axil_arready),
    .axil_araddr    (12'd0),
    .axil_rvalid    (axil_rvalid),
    .axil_rready    (1'b1),
    .axil_rdata     (axil_rdata),
    .axil_rresp     (axil_rresp),
    .cfg_irq        (cfg_irq),
    .fab_in_data    (144'd0),
    .fab_out_data   (fab_out_data),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // every output but the four data buses
  wire [35:0] control = {
    hold_ack, clk_core_out, cfg_phase, desc_ready, recon_tvalid, recon_tlast,
    recon_tuser, cmd_valid, cmd_flush, cpl_tready, axil_awready, axil_wready,
    axil_bvalid, axil_bresp, axil_arready, axil_rvalid, axil_rresp, cfg_irq,
    scan_out
  };

  integer seed;
  real full_phase;
  real hold_phase;
  real fab_phase;
  reg started = 1'b0;

  function real random_ns;
    input real limit;
    begin
      random_ns = ($urandom % $rtoi(limit * 1000.0 + 1.0)) / 1000.0;
    end
  endfunction

  // oscillators at random phases
  initial begin
    wait (started);
    #(full_phase);
    forever begin
      clk_full = 1'b1;
      #(FULL_PERIOD / 2.0);
      clk_full = 1'b0;
      #(FULL_PERIOD / 2.0);
    end
  end

  initial begin
    wait (started);
    #(hold_phase);
    forever begin
      clk_hold = 1'b1;
      #(HOLD_PERIOD / 2.0);
      clk_hold = 1'b0;
      #(HOLD_PERIOD / 2.0);
    end
  end

  initial begin
    wait (started);
    #(fab_phase);
    forever begin
      clk_fab = 1'b1;
      #(FAB_PERIOD / 2.0);
      clk_fab = 1'b0;
      #(FAB_PERIOD / 2.0);
    end
  end

  always begin
    #(SCAN_PERIOD / 2.0);
    clk_scan = ~clk_scan;
  end

  // unknown outputs, each reported once
  reg watching = 1'b0;
  reg [35:0] reported = 36'd0;
  integer errors = 0;
  integer bit_index;

  function [8*16-1:0] output_name;
    input integer index;
    begin
      if (index == 35) output_name = "hold_ack";
      else if (index == 34) output_name = "clk_core_out";
      else if (index == 33) output_name = "cfg_phase";
      else if (index == 32) output_name = "desc_ready";
      else if (index == 31) output_name = "recon_tvalid";
      else if (index == 30) output_name = "recon_tlast";
      else if (index >= 21) output_name = "recon_tuser";
      else if (index == 20) output_name = "cmd_valid";
      else if (index == 19) output_name = "cmd_flush";
      else if (index == 18) output_name = "cpl_tready";
      else if (index == 17) output_name = "axil_awready";
      else if (index == 16) output_name = "axil_wready";
      else if (index == 15) output_name = "axil_bvalid";
      else if (index >= 13) output_name = "axil_bresp";
      else if (index == 12) output_name = "axil_arready";
      else if (index == 11) output_name = "axil_rvalid";
      else if (index >= 9) output_name = "axil_rresp";
      else if (index == 8) output_name = "cfg_irq";
      else output_name = "scan_out";
    end
  endfunction

  always @(control or watching) begin
    if (watching) begin
      for (bit_index = 0; bit_index < 36; bit_index = bit_index + 1) begin
        if (control[bit_index] !== 1'b0 && control[bit_index] !== 1'b1 && !reported[bit_index]) begin
          reported[bit_index] = 1'b1;
          errors = errors + 1;
          $display("ERROR %0.3f ns: %0s (bit %0d of the control vector) is %b",
                   $realtime, output_name(bit_index), bit_index, control[bit_index]);
        end
      end
    end
  end

  // the core clock has to run for the check to mean anything
  integer core_edges = 0;
  integer unknown_at_start = 0;
  integer start_index;

  // four-state start, so some outputs are unknown before the resets act
  initial begin
    #(0.1);
    for (start_index = 0; start_index < 36; start_index = start_index + 1) begin
      if (control[start_index] !== 1'b0 && control[start_index] !== 1'b1) begin
        unknown_at_start = unknown_at_start + 1;
      end
    end
    $display("%0d control output bits unknown at power-up", unknown_at_start);
  end

  always @(posedge clk_core_out) begin
    if (watching) begin
      core_edges = core_edges + 1;
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $display("seed %0d", seed);
    full_phase = $urandom(seed);
    full_phase = random_ns(FULL_PERIOD);
    hold_phase = random_ns(HOLD_PERIOD);
    fab_phase = random_ns(FAB_PERIOD);
    $display("clk_full phase %0.3f ns, clk_hold phase %0.3f ns, clk_fab phase %0.3f ns",
             full_phase, hold_phase, fab_phase);
    started = 1'b1;

    // every reset at its minimum length from power-up
    fork
      #(FAB_RESET) rst_fab_n = 1'b1;
      #(CFG_RESET) rst_cfg_n = 1'b1;
      #(CORE_RESET) rst_core_n = 1'b1;
    join
    watching = 1'b1;

    // the outputs stay known through a switch to clk_hold and back
    #(WATCH / 3.0);
    hold_req = 1'b1;
    #(WATCH / 3.0);
    hold_req = 1'b0;
    #(WATCH / 3.0);

    $display("checked %0d control output bits for %0.0f ns after the resets, %0d core clock edges",
             36, WATCH, core_edges);
    $display("FIGURE fourstate_unknown_outputs %0d", errors);
    if (core_edges < 100) begin
      $display("ERROR: the core clock gave only %0d edges", core_edges);
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
