`timescale 1ns/1ps

module scan_tb;

  // chain_length() and CHAIN_INVERSION, traced from the netlist by the run script
  `include "scan_chains.vh"

  localparam real SCAN_PERIOD = 40.0;
  localparam real FULL_PERIOD = 8.51;
  localparam real HOLD_PERIOD = 20.0;
  localparam real FAB_PERIOD = 10.0;
  localparam real RESET = 400.0;
  localparam integer CHAINS = 8;
  localparam integer PATTERN = 64;
  localparam integer SETTLE_CYCLES = 10;

  // ports
  reg clk_full = 1'b0;
  reg clk_hold = 1'b0;
  reg clk_fab = 1'b0;
  reg clk_scan = 1'b0;
  reg rst_n = 1'b0;
  reg scan_en = 1'b0;
  reg [7:0] scan_in = 8'd0;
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
    .rst_core_n     (rst_n),
    .rst_cfg_n      (rst_n),
    .rst_fab_n      (rst_n),
    .hold_req       (1'b0),
    .hold_ack       (hold_ack),
    .clk_core_out   (clk_core_out),
    .cfg_phase      (cfg_phase),
    .desc_valid     (1'b0),
    .desc_ready     (desc_ready),
    .desc_data      (64'd0),
    .recon_tvalid   (recon_tvalid),
    .recon_tready   (1'b0),
    .recon_tdata    (recon_tdata),
    .recon_tlast    (recon_tlast),
    .recon_tuser    (recon_tuser),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (1'b0),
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
    .axil_bready    (1'b0),
    .axil_bresp     (axil_bresp),
    .axil_arvalid   (1'b0),
    .axil_arready   (axil_arready),
    .axil_araddr    (12'd0),
    .axil_rvalid    (axil_rvalid),
    .axil_rready    (1'b0),
    .axil_rdata     (axil_rdata),
    .axil_rresp     (axil_rresp),
    .cfg_irq        (cfg_irq),
    .fab_in_data    (144'd0),
    .fab_out_data   (fab_out_data),
    .test_mode      (1'b1),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // every functional clock runs, though test mode puts clk_scan on each tree
  always begin
    #(SCAN_PERIOD / 2.0);
    clk_scan = ~clk_scan;
  end

  always begin
    #(FULL_PERIOD / 2.0);
    clk_full = ~clk_full;
  end

  always begin
    #(HOLD_PERIOD / 2.0);
    clk_hold = ~clk_hold;
  end

  always begin
    #(FAB_PERIOD / 2.0);
    clk_fab = ~clk_fab;
  end

  integer seed;
  integer errors = 0;
  integer chain;
  integer cycle;
  integer cycles;
  integer longest;
  integer offset;
  reg [PATTERN-1:0] pattern [0:CHAINS-1];
  integer matched [0:CHAINS-1];
  reg expected;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $display("seed %0d", seed);
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      pattern[chain] = {$urandom(seed), $urandom(seed)};
      matched[chain] = 0;
      if (chain_length(chain) > longest) begin
        longest = chain_length(chain);
      end
      $display("chain %0d: %0d registers, %0s", chain, chain_length(chain),
               CHAIN_INVERSION[chain] ? "inverting" : "not inverting");
    end
    cycles = longest + PATTERN;

    // resets with the scan clock running, then shift
    #(RESET);
    @(negedge clk_scan);
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) begin
      @(negedge clk_scan);
    end
    scan_en = 1'b1;

    // The bit in front of rising edge k leaves a chain of length L after
    // edge k + L - 1, so the pattern must appear after exactly L edges.
    for (cycle = 0; cycle <= cycles; cycle = cycle + 1) begin
      if (cycle > 0) begin
        @(negedge clk_scan);
      end
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        offset = cycle - chain_length(chain);
        if (offset >= 0 && offset < PATTERN) begin
          expected = pattern[chain][offset] ^ CHAIN_INVERSION[chain];
          if (scan_out[chain] === expected) begin
            matched[chain] = matched[chain] + 1;
          end else begin
            errors = errors + 1;
            if (errors <= 20) begin
              $display("ERROR %0.1f ns: scan_out[%0d] is %b after %0d shifts, expected bit %0d of the pattern, %b",
                       $realtime, chain, scan_out[chain], cycle, offset, expected);
            end
          end
        end
        scan_in[chain] = cycle < PATTERN ? pattern[chain][cycle] : 1'b0;
      end
    end

    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %0d: %0d of %0d pattern bits out after %0d shifts",
               chain, matched[chain], PATTERN, chain_length(chain));
      if (matched[chain] != PATTERN) begin
        errors = errors + 1;
      end
    end
    $display("FIGURE scan_shift_errors %0d", errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
