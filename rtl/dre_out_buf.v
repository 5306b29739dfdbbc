module dre_out_buf (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         ob_valid,
  input  wire [127:0] ob_data,
  input  wire [7:0]   ob_tag,
  input  wire         ob_last,
  input  wire         ob_err,

  output wire         recon_tvalid,
  input  wire         recon_tready,
  output wire [127:0] recon_tdata,
  output wire         recon_tlast,
  output wire [8:0]   recon_tuser,
  output wire         recon_pop
);

  // entry layout {err, last, tag, data}
  localparam WIDTH = 138;
  localparam DEPTH = 6;

  // entry 0 is the head and drives recon_* directly, the others shift down behind it
  reg  [DEPTH*WIDTH-1:0] entries;
  reg  [DEPTH-1:0]       occupied;

  wire [WIDTH-1:0]       incoming;
  wire [DEPTH-1:0]       kept;
  wire [DEPTH-1:0]       load;

  assign incoming = {ob_err, ob_last, ob_tag, ob_data};
  assign recon_pop = occupied[0] & recon_tready;

  // occupancy is a thermometer code and a new word goes just above the kept entries
  assign kept = recon_pop ? {1'b0, occupied[DEPTH-1:1]} : occupied;
  assign load = {DEPTH{ob_valid}} & ~kept & {kept[DEPTH-2:0], 1'b1};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied <= {DEPTH{1'b0}};
    end else begin
      occupied <= kept | load;
    end
  end

  genvar index;
  generate
    for (index = 0; index < DEPTH; index = index + 1) begin : entry
      wire [WIDTH-1:0] above;

      if (index == DEPTH - 1) begin : top
        assign above = entries[WIDTH*index +: WIDTH];
      end else begin : below_top
        assign above = entries[WIDTH*(index+1) +: WIDTH];
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          entries[WIDTH*index +: WIDTH] <= {WIDTH{1'b0}};
        end else if (load[index]) begin
          entries[WIDTH*index +: WIDTH] <= incoming;
        end else if (recon_pop) begin
          entries[WIDTH*index +: WIDTH] <= above;
        end
      end
    end
  endgenerate

  assign recon_tvalid = occupied[0];
  assign recon_tdata = entries[127:0];
  assign recon_tuser = {entries[137], entries[135:128]};
  assign recon_tlast = entries[136];

endmodule
