module dre_regs (
  input clk,
  input rst_n,

  input axil_awvalid,
  output reg axil_awready,
  input [11:0] axil_awaddr,
  input axil_wvalid,
  output reg axil_wready,
  input [31:0] axil_wdata,
  input [3:0] axil_wstrb,
  output reg axil_bvalid,
  input axil_bready,
  output reg [1:0] axil_bresp,
  input axil_arvalid,
  output reg axil_arready,
  input [11:0] axil_araddr,
  output reg axil_rvalid,
  input axil_rready,
  output reg [31:0] axil_rdata,
  output reg [1:0] axil_rresp,
  output reg cfg_irq,

  output reg ctrl_enable,
  output [63:0] reg_member_c,
  output [7:0] reg_member_p,
  output [255:0] reg_coef,
  output reg [2:0] irq_clear,

  input status_busy,
  input status_flush,
  input status_hold,
  input status_core_reset,
  input [4:0] status_slots,
  input [2:0] irq_status,
  input [31:0] sector_count,
  input [31:0] cpl_error_count,
  input [31:0] desc_error_count,
  input [31:0] stall_count
);

  localparam RESP_OKAY = 2'd0;
  localparam RESP_SLVERR = 2'd2;

  // register words, byte address bits [11:2]
  localparam WORD_CTRL = 10'h000;
  localparam WORD_STATUS = 10'h001;
  localparam WORD_IRQ_STATUS = 10'h002;
  localparam WORD_IRQ_ENABLE = 10'h003;
  localparam WORD_SECTOR_COUNT = 10'h004;
  localparam WORD_CPL_ERROR_COUNT = 10'h005;
  localparam WORD_DESC_ERROR_COUNT = 10'h006;
  localparam WORD_STALL_COUNT = 10'h007;

  function mapped;
    input [9:0] word;
    begin
      mapped = (word[9:3] == 7'h00) | (word[9:3] == 7'h02) | (word[9:4] == 6'h02);
    end
  endfunction

  // write address and data holding registers
  reg write_address_held;
  reg [9:0] write_word;
  reg write_data_held;
  reg [31:0] write_data;
  reg [3:0] write_strobe;

  wire write_go = write_address_held & write_data_held & ~axil_bvalid;

  wire take_write_address = axil_awvalid & axil_awready;
  wire take_write_data = axil_wvalid & axil_wready;

  wire write_address_held_next = write_go ? 1'b0 : (write_address_held | take_write_address);
  wire write_data_held_next = write_go ? 1'b0 : (write_data_held | take_write_data);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      axil_awready <= 1'b0;
      axil_wready <= 1'b0;
    end else begin
      write_address_held <= write_address_held_next;
      write_data_held <= write_data_held_next;
      axil_awready <= ~write_address_held_next;
      axil_wready <= ~write_data_held_next;
    end
  end

  always @(posedge clk) begin
    if (axil_awready) begin
      write_word <= axil_awaddr[11:2];
    end
  end

  always @(posedge clk) begin
    if (axil_wready) begin
      write_data <= axil_wdata;
      write_strobe <= axil_wstrb;
    end
  end

  // read address holding register
  reg read_address_held;
  reg [9:0] read_word;

  // a complete write goes first
  wire read_go = read_address_held & ~axil_rvalid & ~(write_address_held & write_data_held);

  wire take_read_address = axil_arvalid & axil_arready;
  wire read_address_held_next = read_go ? 1'b0 : (read_address_held | take_read_address);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address_held <= 1'b0;
      axil_arready <= 1'b0;
    end else begin
      read_address_held <= read_address_held_next;
      axil_arready <= ~read_address_held_next;
    end
  end

  always @(posedge clk) begin
    if (axil_arready) begin
      read_word <= axil_araddr[11:2];
    end
  end

  // writable registers
  reg [2:0] irq_enable;

  wire write_mapped = mapped(write_word);
  wire write_member = write_go & (write_word[9:3] == 7'h02);
  wire write_coef = write_go & (write_word[9:4] == 6'h02);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      irq_enable <= 3'd0;
      irq_clear <= 3'd0;
    end else begin
      irq_clear <= 3'd0;
      if (write_go & write_strobe[0]) begin
        if (write_word == WORD_CTRL) begin
          ctrl_enable <= write_data[0];
        end
        if (write_word == WORD_IRQ_ENABLE) begin
          irq_enable <= write_data[2:0];
        end
        if (write_word == WORD_IRQ_STATUS) begin
          irq_clear <= write_data[2:0];
        end
      end
    end
  end

  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : member
      reg [7:0] c;
      reg p;
      wire hit = write_member & (write_word[2:0] == i);

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          c <= (i == 6) ? 8'h00 : ((i == 7) ? 8'h01 : (8'h01 << i));
          p <= (i != 7);
        end else begin
          if (hit & write_strobe[0]) begin
            c <= write_data[7:0];
          end
          if (hit & write_strobe[1]) begin
            p <= write_data[8];
          end
        end
      end

      assign reg_member_c[8 * i +: 8] = c;
      assign reg_member_p[i] = p;
    end

    for (i = 0; i < 16; i = i + 1) begin : coef
      reg [7:0] a;
      reg [7:0] b;
      wire hit = write_coef & (write_word[3:0] == i);

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          a <= 8'h01;
          b <= 8'h00;
        end else begin
          if (hit & write_strobe[0]) begin
            a <= write_data[7:0];
          end
          if (hit & write_strobe[1]) begin
            b <= write_data[15:8];
          end
        end
      end

      assign reg_coef[16 * i +: 16] = {b, a};
    end
  endgenerate

  // write response
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axil_bvalid <= 1'b0;
      axil_bresp <= RESP_OKAY;
    end else if (write_go) begin
      axil_bvalid <= 1'b1;
      axil_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
    end else if (axil_bready) begin
      axil_bvalid <= 1'b0;
    end
  end

  // read data
  reg [31:0] read_value;

  always @(*) begin
    read_value = 32'd0;
    case (read_word[9:3])
      7'h00: begin
        case (read_word[2:0])
          WORD_CTRL[2:0]: read_value = {31'd0, ctrl_enable};
          WORD_STATUS[2:0]: read_value = {23'd0, status_slots, status_core_reset, status_hold, status_flush, status_busy};
          WORD_IRQ_STATUS[2:0]: read_value = {29'd0, irq_status};
          WORD_IRQ_ENABLE[2:0]: read_value = {29'd0, irq_enable};
          WORD_SECTOR_COUNT[2:0]: read_value = sector_count;
          WORD_CPL_ERROR_COUNT[2:0]: read_value = cpl_error_count;
          WORD_DESC_ERROR_COUNT[2:0]: read_value = desc_error_count;
          WORD_STALL_COUNT[2:0]: read_value = stall_count;
          default: read_value = 32'd0;
        endcase
      end
      7'h02: begin
        read_value = {23'd0, reg_member_p[read_word[2:0]], reg_member_c[8 * read_word[2:0] +: 8]};
      end
      7'h04,
      7'h05: begin
        read_value = {16'd0, reg_coef[16 * read_word[3:0] +: 16]};
      end
      default: begin
        read_value = 32'd0;
      end
    endcase
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axil_rvalid <= 1'b0;
      axil_rdata <= 32'd0;
      axil_rresp <= RESP_OKAY;
    end else if (read_go) begin
      axil_rvalid <= 1'b1;
      axil_rdata <= read_value;
      axil_rresp <= mapped(read_word) ? RESP_OKAY : RESP_SLVERR;
    end else if (axil_rready) begin
      axil_rvalid <= 1'b0;
    end
  end

  // interrupt
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_irq <= 1'b0;
    end else begin
      cfg_irq <= |(irq_status & irq_enable);
    end
  end

endmodule
