// One bank of one pool word (base or attribute) in one port's copy of the pool
module srn_pool_ram #(parameter ENTRIES = 192) (
  input clk,
  input read_enable,
  input [$clog2(ENTRIES)-2:0] read_row,
  output [63:0] read_data,
  input write_enable,
  input [$clog2(ENTRIES)-2:0] write_row,
  input [63:0] write_data
);

  localparam EW = $clog2(ENTRIES);
  localparam RW = EW - 1;
  localparam ROWS = ENTRIES / 2;
  localparam SMALL = ENTRIES <= 128;
  localparam MACRO_ROWS = SMALL ? 64 : 128;
  localparam AW = SMALL ? 6 : 7;
  localparam MACROS = (ROWS + MACRO_ROWS - 1) / MACRO_ROWS;
  localparam SW = RW > AW ? RW - AW : 1;
  localparam FITS = RW >= AW && MACROS <= (1 << (RW - AW)) && MACROS * MACRO_ROWS >= ROWS;

  // Elaboration stops here when a row index cannot reach every row of the bank.
  generate
    if (!FITS) begin : gen_row_check
      srn_pool_row_does_not_fit u_stop ();
    end
  endgenerate

  wire [AW-1:0] read_address = read_row[AW-1:0];
  wire [AW-1:0] write_address = write_row[AW-1:0];
  wire [63:0] macro_data [0:MACROS-1];

  // macro select
  wire [SW-1:0] read_select;
  wire [SW-1:0] write_select;

  generate
    if (MACROS > 1) begin : gen_select
      assign read_select = read_row[RW-1:AW];
      assign write_select = write_row[RW-1:AW];
    end else begin : gen_single
      assign read_select = {SW{1'b0}};
      assign write_select = {SW{1'b0}};
    end
  endgenerate

  // macros
  genvar m;
  generate
    for (m = 0; m < MACROS; m = m + 1) begin : gen_macro
      wire macro_read = read_enable & (read_select == m);
      wire macro_write = write_enable & (write_select == m);

      if (SMALL) begin : gen_64
        fakeregfile_64x64 u_macro (
          .rdata_out(macro_data[m]),
          .raddr_in(read_address),
          .rclk(clk),
          .ren_in(macro_read),
          .waddr_in(write_address),
          .wclk(clk),
          .wdata_in(write_data),
          .wen_in(macro_write),
          .wmask_in({64{1'b1}})
        );
      end else begin : gen_128
        fakeregfile_128x64 u_macro (
          .rdata_out(macro_data[m]),
          .raddr_in(read_address),
          .rclk(clk),
          .ren_in(macro_read),
          .waddr_in(write_address),
          .wclk(clk),
          .wdata_in(write_data),
          .wen_in(macro_write),
          .wmask_in({64{1'b1}})
        );
      end
    end
  endgenerate

  // read data select
  generate
    if (MACROS > 1) begin : gen_read_mux
      reg [SW-1:0] data_select;

      always @(posedge clk) begin
        data_select <= read_select;
      end

      assign read_data = macro_data[data_select];
    end else begin : gen_read_direct
      assign read_data = macro_data[0];
    end
  endgenerate

endmodule
