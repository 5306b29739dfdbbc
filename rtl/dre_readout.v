module dre_readout #(
  parameter RECON_COLUMNS = 16
) (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        head_valid,
  input  wire [3:0]  head_slot,
  input  wire [7:0]  head_a,
  input  wire [7:0]  head_b,
  input  wire [7:0]  head_tag,
  output wire        head_pop,

  input  wire [15:0] slot_complete,
  input  wire [15:0] slot_completing,
  input  wire [15:0] slot_error,

  input  wire        recon_pop,

  output reg         ro_issue,
  output reg  [3:0]  ro_slot,
  output reg  [4:0]  ro_word,
  output reg  [7:0]  ro_a,
  output reg  [7:0]  ro_b,
  output reg         ro_half,

  output wire        ob_valid,
  output wire [7:0]  ob_tag,
  output wire        ob_last,
  output wire        ob_err,

  output wire        free_valid,
  output wire [3:0]  free_slot,
  output wire        sector_done
);

  // at 8 columns every word is read twice, once for each half of its bytes
  localparam TWO_HALVES = (RECON_COLUMNS == 8);

  generate
    if (RECON_COLUMNS != 8 && RECON_COLUMNS != 16) begin : columns_illegal
      recon_columns_must_be_8_or_16 illegal_recon_columns ();
    end
  endgenerate

  reg        active;
  reg [4:0]  next_word;
  reg        next_half;
  reg [2:0]  credits;

  reg        ro_final;
  reg        ro_last;
  reg [7:0]  ro_tag;

  // head slot selection
  wire head_complete;
  wire credit_ready;
  wire start;
  wire proceed;
  wire issue;
  wire take_credit;

  // The completion front flags the slot whose last beat is in T whether or not T fires, so that
  // ro_issue gates it here and no path runs from the issue register across the die and back.
  assign head_complete = slot_complete[head_slot] | (slot_completing[head_slot] & ~ro_issue);

  // a credit returned by recon_tready is spent in the same cycle, which lets six credits cover the six-cycle loop
  assign credit_ready = (credits != 3'd0) | recon_pop;

  assign start = ~active & head_valid & head_complete & credit_ready;
  assign proceed = active & (next_half | credit_ready);
  assign issue = start | proceed;
  assign take_credit = issue & ~(active & next_half);
  assign head_pop = start;

  // word and half of the read to issue
  wire [4:0] issue_word;
  wire       issue_half;
  wire       issue_final;
  wire       issue_last;

  assign issue_word = active ? next_word : 5'd0;
  assign issue_half = TWO_HALVES ? (active & next_half) : 1'b0;
  assign issue_final = TWO_HALVES ? issue_half : 1'b1;
  assign issue_last = issue_final & (issue_word == 5'd31);

  // word counter and credits
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      next_word <= 5'd0;
      next_half <= 1'b0;
      credits <= 3'd6;
    end else begin
      if (issue) begin
        active <= ~issue_last;
        next_word <= issue_final ? issue_word + 5'd1 : issue_word;
        next_half <= ~issue_final;
      end
      credits <= credits - {2'd0, take_credit} + {2'd0, recon_pop};
    end
  end

  // issue registers, the T stage of a readout read
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ro_issue <= 1'b0;
      ro_slot <= 4'd0;
      ro_word <= 5'd0;
      ro_half <= 1'b0;
      ro_final <= 1'b0;
      ro_last <= 1'b0;
      ro_a <= 8'd0;
      ro_b <= 8'd0;
      ro_tag <= 8'd0;
    end else begin
      ro_issue <= issue;
      if (start) begin
        ro_slot <= head_slot;
        ro_a <= head_a;
        ro_b <= head_b;
        ro_tag <= head_tag;
      end
      if (issue) begin
        ro_word <= issue_word;
        ro_half <= issue_half;
        ro_final <= issue_final;
        ro_last <= issue_last;
      end
    end
  end

  // R, A and X copies of the word's context, a and b travel in the slices
  reg        r_valid;
  reg [3:0]  r_slot;
  reg        r_final;
  reg        r_last;
  reg        r_err;
  reg [7:0]  r_tag;

  reg        a_valid;
  reg [3:0]  a_slot;
  reg        a_final;
  reg        a_last;
  reg        a_err;
  reg [7:0]  a_tag;

  reg        x_valid;
  reg [3:0]  x_slot;
  reg        x_final;
  reg        x_last;
  reg        x_err;
  reg [7:0]  x_tag;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      r_slot <= 4'd0;
      r_final <= 1'b0;
      r_last <= 1'b0;
      r_err <= 1'b0;
      r_tag <= 8'd0;
      a_valid <= 1'b0;
      a_slot <= 4'd0;
      a_final <= 1'b0;
      a_last <= 1'b0;
      a_err <= 1'b0;
      a_tag <= 8'd0;
      x_valid <= 1'b0;
      x_slot <= 4'd0;
      x_final <= 1'b0;
      x_last <= 1'b0;
      x_err <= 1'b0;
      x_tag <= 8'd0;
    end else begin
      r_valid <= ro_issue;
      r_slot <= ro_slot;
      r_final <= ro_final;
      r_last <= ro_last;
      r_err <= slot_error[ro_slot];
      r_tag <= ro_tag;
      a_valid <= r_valid;
      a_slot <= r_slot;
      a_final <= r_final;
      a_last <= r_last;
      a_err <= r_err;
      a_tag <= r_tag;
      x_valid <= a_valid;
      x_slot <= a_slot;
      x_final <= a_final;
      x_last <= a_last;
      x_err <= a_err;
      x_tag <= a_tag;
    end
  end

  // W stage, aligned with the slices' W registers
  reg        w_output;
  reg        w_free;
  reg [3:0]  w_slot;
  reg        w_last;
  reg        w_err;
  reg [7:0]  w_tag;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_output <= 1'b0;
      w_free <= 1'b0;
      w_slot <= 4'd0;
      w_last <= 1'b0;
      w_err <= 1'b0;
      w_tag <= 8'd0;
    end else begin
      w_output <= x_valid & x_final;
      w_free <= x_valid & x_last;
      w_slot <= x_slot;
      w_last <= x_last;
      w_err <= x_err;
      w_tag <= x_tag;
    end
  end

  assign ob_valid = w_output;
  assign ob_tag = w_tag;
  assign ob_last = w_last;
  assign ob_err = w_err;

  // the slot is freed as its last word enters the output buffer
  assign free_valid = w_free;
  assign free_slot = w_slot;
  assign sector_done = w_free;

endmodule
