// Checkpoint memory, one 64x64 register file macro
module srn_ckpt_ram (
  input clk,
  input read_enable,
  input [5:0] read_address,
  output [63:0] read_data,
  input write_enable,
  input [5:0] write_address,
  input [63:0] write_data
);

  fakeregfile_64x64 u_macro (
    .rdata_out(read_data),
    .raddr_in(read_address),
    .rclk(clk),
    .ren_in(read_enable),
    .waddr_in(write_address),
    .wclk(clk),
    .wdata_in(write_data),
    .wen_in(write_enable),
    .wmask_in({64{1'b1}})
  );

endmodule
