// Checkpoints: one 64x64 memory per thread, holding six entry numbers per checkpoint.
// A group's checkpoint is registered after the lookup and written the cycle after.
// A restore is registered at the pins, reads its memory in the next cycle and hands
// the map to the rename map the cycle after that, which writes it at that cycle's end.
module srn_checkpoint #(parameter ENTRIES = 192) (
  input clk,
  input rst,
  input ckpt_valid,
  input ckpt_thread,
  input [5:0] ckpt_id,
  input [6*$clog2(ENTRIES)-1:0] ckpt_map,
  input sq_ready,
  input sq_restore,
  input sq_restore_thread,
  input sq_restore_src,
  input [5:0] sq_restore_ckpt,
  output reg restore_pending,
  output reg restore_pending_thread,
  output reg restore_valid,
  output reg restore_thread,
  output reg restore_source,
  output [6*$clog2(ENTRIES)-1:0] restore_map
);

  localparam EW = $clog2(ENTRIES);
  localparam MAP_BITS = 6 * EW;

  // write stage
  reg [1:0] write_valid;
  reg [5:0] write_address;
  reg [MAP_BITS-1:0] write_map;

  always @(posedge clk) begin
    if (rst) begin
      write_valid <= 2'b00;
    end else begin
      write_valid <= {ckpt_valid & ckpt_thread, ckpt_valid & ~ckpt_thread};
    end
    write_address <= ckpt_id;
    write_map <= ckpt_map;
  end

  // restore input register
  reg pending_source;
  reg [5:0] pending_ckpt;

  always @(posedge clk) begin
    if (rst) begin
      restore_pending <= 1'b0;
      restore_valid <= 1'b0;
    end else begin
      restore_pending <= sq_restore & sq_ready;
      restore_valid <= restore_pending;
    end
    restore_pending_thread <= sq_restore_thread;
    pending_source <= sq_restore_src;
    pending_ckpt <= sq_restore_ckpt;
    restore_thread <= restore_pending_thread;
    restore_source <= pending_source;
  end

  // memories
  wire [63:0] read_data [0:1];

  genvar t;
  generate
    for (t = 0; t < 2; t = t + 1) begin : gen_thread
      srn_ckpt_ram u_ram (
        .clk(clk),
        .read_enable(restore_pending & ~pending_source & (restore_pending_thread == t)),
        .read_address(pending_ckpt),
        .read_data(read_data[t]),
        .write_enable(write_valid[t]),
        .write_address(write_address),
        .write_data({{(64-MAP_BITS){1'b0}}, write_map})
      );
    end
  endgenerate

  assign restore_map = restore_thread ? read_data[1][MAP_BITS-1:0] : read_data[0][MAP_BITS-1:0];

endmodule
