module dre_events (
  input clk,
  input rst_n,

  input cfg_phase,
  input [2:0] irq_clear,

  input sector_done,
  input cpl_error,
  input desc_error,
  input recon_tvalid,
  input recon_tready,

  output reg [31:0] sector_count,
  output reg [31:0] cpl_error_count,
  output reg [31:0] desc_error_count,
  output reg [31:0] stall_count,
  output reg [2:0] irq_status
);

  // output stall, sampled first because recon_tready is a port
  reg stall;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall <= 1'b0;
    end else begin
      stall <= recon_tvalid & ~recon_tready;
    end
  end

  // counters
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sector_count <= 32'd0;
      cpl_error_count <= 32'd0;
      desc_error_count <= 32'd0;
      stall_count <= 32'd0;
    end else begin
      if (sector_done) begin
        sector_count <= sector_count + 32'd1;
      end
      if (cpl_error) begin
        cpl_error_count <= cpl_error_count + 32'd1;
      end
      if (desc_error) begin
        desc_error_count <= desc_error_count + 32'd1;
      end
      if (stall) begin
        stall_count <= stall_count + 32'd1;
      end
    end
  end

  // interrupt causes
  // irq_clear is held for a whole clk_cfg cycle, so it is taken only in the first core cycle
  // after the clk_cfg edge that launched it. An event in that cycle stays set.
  wire [2:0] cause_event = {desc_error, cpl_error, sector_done};
  wire [2:0] cause_clear = cfg_phase ? 3'd0 : irq_clear;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 3'd0;
    end else begin
      irq_status <= (irq_status & ~cause_clear) | cause_event;
    end
  end

endmodule
