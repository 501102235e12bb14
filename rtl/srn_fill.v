// The fill unpacks and checks returned descriptors on two lanes, lane b carrying the
// entries of bank b. Each lane is registered, then checked in the next cycle, which
// loads the result registers and the write bus to every pool copy. Real and
// virtual-8086 loads take selector * 16 as base without checks. A faulting fill is
// still written with the unusable mark, while a cancel writes nothing and only reaches
// the entry state.
//
// Attribute word of a pool entry
//   [31:0]  limit, scaled by G
//   [35:32] type
//   [36]    S
//   [38:37] DPL
//   [39]    P
//   [40]    AVL
//   [41]    L
//   [42]    D/B
//   [43]    G
//   [44]    unusable
//   [47:45] zero
//   [63:48] selector
module srn_fill #(parameter ENTRIES = 192) (
  input clk,
  input rst,
  input rst_sync,
  input scan_en,
  input [1:0] fl_valid,
  input [1:0] fl_cancel,
  input [2*$clog2(ENTRIES)-1:0] fl_entry,
  input [127:0] fl_desc,
  input [31:0] fl_selector,
  input [5:0] fl_seg,
  input [3:0] fl_cpl,
  input [5:0] fl_mode,
  input [63:0] fl_base_hi,
  input [1:0] fl_task,
  output reg fl_ready,
  output [1:0] fl_res_valid,
  output [2*$clog2(ENTRIES)-1:0] fl_res_entry,
  output [5:0] fl_res_fault,
  output [31:0] fl_res_error,
  output [1:0] mark_valid,
  output [2*$clog2(ENTRIES)-1:0] mark_entry,
  output [1:0] mark_ready,
  output [1:0] fault_pulse,
  output [1:0] write_valid,
  output [2*$clog2(ENTRIES)-1:0] write_entry,
  output [127:0] write_base,
  output [127:0] write_attr
);

  localparam EW = $clog2(ENTRIES);

  localparam [2:0] SEG_CS = 3'd1;
  localparam [2:0] SEG_SS = 3'd2;

  localparam [2:0] MODE_REAL = 3'd0;
  localparam [2:0] MODE_V86 = 3'd1;
  localparam [2:0] MODE_64 = 3'd4;

  localparam [2:0] FAULT_NONE = 3'd0;
  localparam [2:0] FAULT_GP = 3'd1;
  localparam [2:0] FAULT_NP = 3'd2;
  localparam [2:0] FAULT_SS = 3'd3;
  localparam [2:0] FAULT_TS = 3'd4;

  always @(posedge clk) begin
    fl_ready <= ~(rst_sync | rst);
  end

  genvar b;
  generate
    for (b = 0; b < 2; b = b + 1) begin : gen_lane

      // input register
      wire accept = fl_valid[b] & fl_ready;
      wire input_clock;
      reg input_valid;
      reg input_cancel;
      reg [EW-1:0] input_entry;
      reg [63:0] input_desc;
      reg [15:0] input_selector;
      reg [2:0] input_seg;
      reg [1:0] input_cpl;
      reg [2:0] input_mode;
      reg [31:0] input_base_hi;
      reg input_task;

      srn_clock_gate u_input_gate (
        .clk(clk),
        .enable(accept | rst),
        .test_enable(scan_en),
        .gated_clk(input_clock)
      );

      always @(posedge clk) begin
        input_valid <= accept & ~rst;
      end

      always @(posedge input_clock) begin
        input_cancel <= fl_cancel[b];
        input_entry <= fl_entry[b*EW +: EW];
        input_desc <= fl_desc[b*64 +: 64];
        input_selector <= fl_selector[b*16 +: 16];
        input_seg <= fl_seg[b*3 +: 3];
        input_cpl <= fl_cpl[b*2 +: 2];
        input_mode <= fl_mode[b*3 +: 3];
        input_base_hi <= fl_base_hi[b*32 +: 32];
        input_task <= fl_task[b];
      end

      assign mark_valid[b] = input_valid;
      assign mark_entry[b*EW +: EW] = input_entry;
      assign mark_ready[b] = ~input_cancel;

      // descriptor fields
      wire [15:0] limit_low = input_desc[15:0];
      wire [23:0] base_low = input_desc[39:16];
      wire [3:0] desc_type = input_desc[43:40];
      wire desc_s = input_desc[44];
      wire [1:0] desc_dpl = input_desc[46:45];
      wire desc_p = input_desc[47];
      wire [3:0] limit_high = input_desc[51:48];
      wire desc_avl = input_desc[52];
      wire desc_l = input_desc[53];
      wire desc_db = input_desc[54];
      wire desc_g = input_desc[55];
      wire [7:0] base_high = input_desc[63:56];

      wire [19:0] limit_raw = {limit_high, limit_low};
      wire [31:0] desc_limit = desc_g ? {limit_raw, 12'hFFF} : {12'h000, limit_raw};
      wire [31:0] desc_base = {base_high, base_low};

      // segment and mode classes
      wire [1:0] rpl = input_selector[1:0];
      wire null_selector = input_selector[15:2] == 14'd0;
      wire is_cs = input_seg == SEG_CS;
      wire is_ss = input_seg == SEG_SS;
      wire is_data_seg = ~is_cs & ~is_ss;
      wire is_fs_gs = input_seg[2];
      wire real_like = input_mode == MODE_REAL || input_mode == MODE_V86;
      wire long_mode = input_mode == MODE_64;

      wire is_code = desc_type[3];
      wire conforming = desc_type[2];
      wire readable_or_writable = desc_type[1];
      wire writable_data = ~is_code & readable_or_writable;
      wire execute_only = is_code & ~readable_or_writable;

      wire dpl_below_cpl = desc_dpl < input_cpl;
      wire dpl_below_rpl = desc_dpl < rpl;
      wire dpl_above_cpl = desc_dpl > input_cpl;
      wire dpl_is_cpl = desc_dpl == input_cpl;
      wire rpl_is_cpl = rpl == input_cpl;
      wire rpl_above_cpl = rpl > input_cpl;

      // A null selector skips the descriptor checks. CS faults, SS faults unless it is
      // loaded in 64-bit mode below CPL 3 with RPL equal to CPL, and the other segments
      // load an unusable entry.
      wire null_ss_allowed = long_mode & (input_cpl != 2'd3) & rpl_is_cpl;
      wire null_fault = null_selector & (is_cs | (is_ss & ~null_ss_allowed));
      wire system_fault = ~desc_s;
      wire ss_type_fault = is_ss & (~writable_data | ~rpl_is_cpl | ~dpl_is_cpl);
      wire data_type_fault = is_data_seg & (execute_only | ((~is_code | ~conforming) & (dpl_below_cpl | dpl_below_rpl)));
      wire cs_type_fault = is_cs & (~is_code | (conforming & dpl_above_cpl) | (~conforming & (~dpl_is_cpl | rpl_above_cpl)));
      wire protection_fault = system_fault | ss_type_fault | data_type_fault | cs_type_fault;
      wire present_fault = ~desc_p;

      reg [2:0] check_fault;

      always @(*) begin
        if (real_like) begin
          check_fault = FAULT_NONE;
        end else if (null_selector) begin
          check_fault = null_fault ? (input_task ? FAULT_TS : FAULT_GP) : FAULT_NONE;
        end else if (protection_fault) begin
          check_fault = input_task ? FAULT_TS : FAULT_GP;
        end else if (present_fault) begin
          check_fault = is_ss ? FAULT_SS : FAULT_NP;
        end else begin
          check_fault = FAULT_NONE;
        end
      end

      wire faulted = check_fault != FAULT_NONE;
      wire unusable = ~real_like & (faulted | (null_selector & is_data_seg));

      // A null selector has bits 15:2 clear, so the selector error code is also the
      // zero error code of the null faults.
      wire [15:0] check_error = faulted ? {input_selector[15:2], 2'b00} : 16'h0000;

      // unpacked entry
      wire [63:0] entry_base = real_like ? {44'h0, input_selector, 4'h0} : {long_mode & is_fs_gs ? input_base_hi : 32'h0, desc_base};
      wire [31:0] entry_limit = real_like ? 32'h0000_FFFF : desc_limit;
      wire [3:0] entry_type = real_like ? 4'd3 : desc_type;
      wire entry_s = real_like | desc_s;
      wire [1:0] entry_dpl = real_like ? {2{input_mode == MODE_V86}} : desc_dpl;
      wire entry_p = real_like | desc_p;
      wire entry_avl = ~real_like & desc_avl;
      wire entry_l = ~real_like & desc_l;
      wire entry_db = ~real_like & desc_db;
      wire entry_g = ~real_like & desc_g;

      wire [44:0] entry_attr = {unusable, entry_g, entry_db, entry_l, entry_avl, entry_p, entry_dpl, entry_s, entry_type, entry_limit};

      // result register
      wire fill_done = input_valid & ~input_cancel;
      reg result_valid;
      reg [EW-1:0] result_entry;
      reg [2:0] result_fault;
      reg [15:0] result_error;
      wire result_clock;

      srn_clock_gate u_result_gate (
        .clk(clk),
        .enable(input_valid | result_valid | rst),
        .test_enable(scan_en),
        .gated_clk(result_clock)
      );

      always @(posedge clk) begin
        result_valid <= fill_done & ~rst;
      end

      always @(posedge result_clock) begin
        if (fill_done & ~rst) begin
          result_entry <= input_entry;
          result_fault <= check_fault;
          result_error <= check_error;
        end else begin
          result_entry <= {EW{1'b0}};
          result_fault <= FAULT_NONE;
          result_error <= 16'h0000;
        end
      end

      assign fl_res_valid[b] = result_valid;
      assign fl_res_entry[b*EW +: EW] = result_entry;
      assign fl_res_fault[b*3 +: 3] = result_fault;
      assign fl_res_error[b*16 +: 16] = result_error;
      assign fault_pulse[b] = |result_fault;

      // write bus to the pool copies
      reg pool_write;
      reg [EW-1:0] pool_entry;
      reg [63:0] pool_base;
      reg [44:0] pool_attr;
      reg [15:0] pool_selector;
      wire pool_clock;

      srn_clock_gate u_write_gate (
        .clk(clk),
        .enable(fill_done | rst),
        .test_enable(scan_en),
        .gated_clk(pool_clock)
      );

      always @(posedge clk) begin
        pool_write <= fill_done & ~rst;
      end

      always @(posedge pool_clock) begin
        pool_entry <= input_entry;
        pool_base <= entry_base;
        pool_attr <= entry_attr;
        pool_selector <= input_selector;
      end

      assign write_valid[b] = pool_write;
      assign write_entry[b*EW +: EW] = pool_entry;
      assign write_base[b*64 +: 64] = pool_base;
      assign write_attr[b*64 +: 64] = {pool_selector, 3'b000, pool_attr};
    end
  endgenerate

endmodule
