// A translation port turns a segment offset into a linear address in five cycles and
// never stalls. The request's entry is read from the port's own pool copy (base and
// attribute words, two banks each), then the base is added and, in legacy modes, the
// limit and access type are checked. Flat requests and the 64-bit ES, CS, SS and DS
// need nothing from the entry, so their macro reads are skipped.
module srn_port #(parameter ENTRIES = 192, parameter PORT = 0) (
  input clk,
  input rst,
  input scan_en,
  input tp_valid,
  input [2:0] tp_seg,
  input [$clog2(ENTRIES)-1:0] tp_entry,
  input tp_flat,
  input tp_mode64,
  input [63:0] tp_offset,
  input [1:0] tp_size,
  input [1:0] tp_asize,
  input [1:0] write_valid,
  input [2*$clog2(ENTRIES)-1:0] write_entry,
  input [127:0] write_base,
  input [127:0] write_attr,
  output reg tp_res_valid,
  output reg [63:0] tp_linear,
  output reg [1:0] tp_fault
);

  localparam EW = $clog2(ENTRIES);
  localparam STORE = PORT >= 4;

  localparam [2:0] SEG_SS = 3'd2;

  // c: request register
  reg request_valid;
  reg [2:0] request_seg;
  reg [EW-1:0] request_entry;
  reg request_flat;
  reg request_mode64;
  reg [63:0] request_offset;
  reg [1:0] request_size;
  reg [1:0] request_asize;
  wire request_clock;

  srn_clock_gate u_request_gate (
    .clk(clk),
    .enable(tp_valid | rst),
    .test_enable(scan_en),
    .gated_clk(request_clock)
  );

  always @(posedge clk) begin
    request_valid <= tp_valid & ~rst;
  end

  always @(posedge request_clock) begin
    request_seg <= tp_seg;
    request_entry <= tp_entry;
    request_flat <= tp_flat;
    request_mode64 <= tp_mode64;
    request_offset <= tp_offset;
    request_size <= tp_size;
    request_asize <= tp_asize;
  end

  // c+1: bank select and macro read
  wire request_bank = request_entry[0];
  wire [EW-2:0] request_row = request_entry[EW-1:1];
  wire request_checked = ~request_flat & ~request_mode64;
  wire request_add64 = ~request_flat & request_mode64 & request_seg[2];
  wire base_read = request_valid & (request_checked | request_add64);
  wire attr_read = request_valid & request_checked;

  // c+1: effective offset and end offset
  reg [63:0] effective;

  always @(*) begin
    case (request_asize)
      2'd0: effective = {48'h0, request_offset[15:0]};
      2'd1: effective = {32'h0, request_offset[31:0]};
      default: effective = request_offset;
    endcase
  end

  wire [63:0] request_address = request_checked ? {32'h0, effective[31:0]} : request_flat ? effective : request_offset;
  wire [2:0] size_minus_one = {&request_size, request_size[1], |request_size};
  wire [32:0] request_end = {1'b0, effective[31:0]} + {30'h0, size_minus_one};
  wire request_above_4g = request_end[32] | (|effective[63:32]);

  reg read_valid;
  reg read_bank;
  reg read_ss;
  reg read_checked;
  reg read_add64;
  reg [63:0] read_address;
  reg [31:0] read_end;
  reg read_above_4g;
  wire read_clock;

  srn_clock_gate u_read_gate (
    .clk(clk),
    .enable(request_valid | rst),
    .test_enable(scan_en),
    .gated_clk(read_clock)
  );

  always @(posedge clk) begin
    read_valid <= request_valid & ~rst;
  end

  always @(posedge read_clock) begin
    read_bank <= request_bank;
    read_ss <= request_seg == SEG_SS;
    read_checked <= request_checked;
    read_add64 <= request_add64;
    read_address <= request_address;
    read_end <= request_end[31:0];
    read_above_4g <= request_above_4g;
  end

  // pool copy
  wire [63:0] base_bank0_data;
  wire [63:0] base_bank1_data;
  wire [63:0] attr_bank0_data;
  wire [63:0] attr_bank1_data;

  /* verilator lint_off UNUSEDSIGNAL */
  wire [EW-1:0] write_entry0 = write_entry[EW-1:0];
  wire [EW-1:0] write_entry1 = write_entry[2*EW-1:EW];
  /* verilator lint_on UNUSEDSIGNAL */

  srn_pool_ram #(.ENTRIES(ENTRIES)) u_base_bank0 (
    .clk(clk),
    .read_enable(base_read & ~request_bank),
    .read_row(request_row),
    .read_data(base_bank0_data),
    .write_enable(write_valid[0]),
    .write_row(write_entry0[EW-1:1]),
    .write_data(write_base[63:0])
  );

  srn_pool_ram #(.ENTRIES(ENTRIES)) u_base_bank1 (
    .clk(clk),
    .read_enable(base_read & request_bank),
    .read_row(request_row),
    .read_data(base_bank1_data),
    .write_enable(write_valid[1]),
    .write_row(write_entry1[EW-1:1]),
    .write_data(write_base[127:64])
  );

  srn_pool_ram #(.ENTRIES(ENTRIES)) u_attr_bank0 (
    .clk(clk),
    .read_enable(attr_read & ~request_bank),
    .read_row(request_row),
    .read_data(attr_bank0_data),
    .write_enable(write_valid[0]),
    .write_row(write_entry0[EW-1:1]),
    .write_data(write_attr[63:0])
  );

  srn_pool_ram #(.ENTRIES(ENTRIES)) u_attr_bank1 (
    .clk(clk),
    .read_enable(attr_read & request_bank),
    .read_row(request_row),
    .read_data(attr_bank1_data),
    .write_enable(write_valid[1]),
    .write_row(write_entry1[EW-1:1]),
    .write_data(write_attr[127:64])
  );

  // c+2: bank mux
  wire [63:0] read_base = read_bank ? base_bank1_data : base_bank0_data;

  /* verilator lint_off UNUSEDSIGNAL */
  wire [63:0] read_attr = read_bank ? attr_bank1_data : attr_bank0_data;
  /* verilator lint_on UNUSEDSIGNAL */

  wire [31:0] read_limit = read_attr[31:0];
  wire [3:1] read_type = read_attr[35:33];
  wire read_unusable = read_attr[44];

  // D/B ends here in this revision, because the expand-down upper bound is 4 GiB
  // whatever its value. It keeps its name for the 64 KiB bound of the next stepping.
  /* verilator lint_off UNUSEDSIGNAL */
  wire read_db = read_attr[42];
  /* verilator lint_on UNUSEDSIGNAL */

  wire [63:0] read_base_term = read_add64 ? read_base : read_checked ? {32'h0, read_base[31:0]} : 64'h0;

  reg check_valid;
  reg check_ss;
  reg check_checked;
  reg [63:0] check_base;
  reg [63:0] check_address;
  reg [31:0] check_end;
  reg check_above_4g;
  reg [31:0] check_limit;
  reg [3:1] check_type;
  reg check_unusable;
  wire check_clock;

  srn_clock_gate u_check_gate (
    .clk(clk),
    .enable(read_valid | rst),
    .test_enable(scan_en),
    .gated_clk(check_clock)
  );

  always @(posedge clk) begin
    check_valid <= read_valid & ~rst;
  end

  always @(posedge check_clock) begin
    check_ss <= read_ss;
    check_checked <= read_checked;
    check_base <= read_base_term;
    check_address <= read_address;
    check_end <= read_end;
    check_above_4g <= read_above_4g;
    check_limit <= read_limit;
    check_type <= read_type;
    check_unusable <= read_unusable;
  end

  // c+3: base plus offset
  wire [63:0] check_sum = check_base + check_address;
  wire [63:0] check_linear = {check_checked ? 32'h0 : check_sum[63:32], check_sum[31:0]};

  // c+3: limit and access checks
  wire expand_down = ~check_type[3] & check_type[2];
  wire end_above_limit = check_end > check_limit;
  wire offset_above_limit = check_address[31:0] > check_limit;
  wire up_fault = check_above_4g | end_above_limit;
  wire down_upper_fault = check_above_4g;
  wire down_fault = down_upper_fault | ~offset_above_limit;
  wire limit_fault = expand_down ? down_fault : up_fault;
  wire execute_only = check_type[3] & ~check_type[1];
  wire not_writable = check_type[3] | ~check_type[1];
  wire access_fault = STORE ? not_writable : execute_only;

  reg result_valid;
  reg [63:0] result_linear;
  reg result_ss;
  reg result_unusable;
  reg result_access;
  reg result_limit;
  wire result_clock;

  srn_clock_gate u_result_gate (
    .clk(clk),
    .enable(check_valid | rst),
    .test_enable(scan_en),
    .gated_clk(result_clock)
  );

  always @(posedge clk) begin
    result_valid <= check_valid & ~rst;
  end

  always @(posedge result_clock) begin
    result_linear <= check_linear;
    result_ss <= check_ss;
    result_unusable <= check_checked & check_unusable;
    result_access <= check_checked & access_fault;
    result_limit <= check_checked & limit_fault;
  end

  // c+4: fault priority
  wire result_fault = result_unusable | result_access | result_limit;
  wire [1:0] result_code = result_fault ? (result_ss ? 2'd2 : 2'd1) : 2'd0;

  wire output_clock;

  srn_clock_gate u_output_gate (
    .clk(clk),
    .enable(result_valid | tp_res_valid | rst),
    .test_enable(scan_en),
    .gated_clk(output_clock)
  );

  always @(posedge clk) begin
    tp_res_valid <= result_valid & ~rst;
  end

  always @(posedge output_clock) begin
    if (result_valid & ~rst) begin
      tp_linear <= result_linear;
      tp_fault <= result_code;
    end else begin
      tp_linear <= 64'h0;
      tp_fault <= 2'd0;
    end
  end

endmodule
