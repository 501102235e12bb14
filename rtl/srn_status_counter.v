// Wrapping 32-bit status counter, clocked only when it counts
module srn_status_counter (
  input clk,
  input rst,
  input scan_en,
  input [1:0] step,
  output [31:0] count_next
);

  reg [31:0] count;
  wire count_clk;

  assign count_next = count + {30'd0, step};

  srn_clock_gate u_gate (
    .clk(clk),
    .enable(rst | (|step)),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always @(posedge count_clk) begin
    if (rst) begin
      count <= 32'd0;
    end else begin
      count <= count_next;
    end
  end

endmodule
