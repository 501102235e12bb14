// Trial top: entry state and rename map alone, with the neighbours' registers as ports
module srn_trial #(parameter ENTRIES = 192) (
  input clk,
  input rst_n,
  input scan_en,
  input rn_valid,
  input rn_thread,
  input rn_cfg,
  input [7:0] rn_use_valid,
  input [23:0] rn_use_seg,
  input [7:0] rn_load_valid,
  input [23:0] rn_load_seg,
  input rn_ckpt_valid,
  input [5:0] rn_ckpt_id,
  input [2:0] rn_ckpt_lane,
  input [1:0] rn_alloc_ok,
  input [2*$clog2(ENTRIES)-1:0] rn_new_entry,
  input [11:0] rn_flat,
  output [1:0] rn_ready,
  output rn_res_valid,
  output rn_res_thread,
  output [8*$clog2(ENTRIES)-1:0] rn_res_entry,
  output [7:0] rn_res_ready,
  output [7:0] rn_res_flat,
  output [8*$clog2(ENTRIES)-1:0] rn_res_new,
  output [8*$clog2(ENTRIES)-1:0] rn_res_prev,
  output reg rn_ckpt_out_valid,
  output reg [5:0] rn_ckpt_out_id,
  output reg [6*$clog2(ENTRIES)-1:0] rn_ckpt_out_map,
  output reg [1:0] rn_group_out,
  output reg [1:0] rn_ready_next,
  input rt_ready,
  input rt_thread,
  input [7:0] rt_use_valid,
  input [8*$clog2(ENTRIES)-1:0] rt_use_entry,
  input [7:0] rt_load_valid,
  input [23:0] rt_load_seg,
  input [8*$clog2(ENTRIES)-1:0] rt_load_entry,
  input [8*$clog2(ENTRIES)-1:0] rt_load_prev,
  input sq_ready,
  input sq_restore,
  input sq_restore_thread,
  input [7:0] sq_use_valid,
  input [8*$clog2(ENTRIES)-1:0] sq_use_entry,
  input [7:0] sq_load_valid,
  input [8*$clog2(ENTRIES)-1:0] sq_load_entry,
  input sq_pending,
  input sq_pending_thread,
  input sq_restore_valid,
  input sq_restore_in_thread,
  input sq_restore_source,
  input [6*$clog2(ENTRIES)-1:0] sq_restore_map,
  input [1:0] fl_mark_valid,
  input [2*$clog2(ENTRIES)-1:0] fl_mark_entry,
  input [1:0] fl_mark_ready,
  output reg [ENTRIES-1:0] rt_entry_ready,
  output reg [ENTRIES-1:0] rt_entry_free,
  output reg [ENTRIES-1:0] rt_entry_allocated,
  output reg [ENTRIES-1:0] rt_entry_owner
);

  localparam EW = $clog2(ENTRIES);

  reg rst;
  reg [2*EW-1:0] new_entry;
  reg [11:0] flat;
  reg restore_pending;
  reg restore_pending_thread;
  reg restore_valid;
  reg restore_thread;
  reg restore_source;
  reg [6*EW-1:0] restore_map;
  reg [1:0] mark_valid;
  reg [2*EW-1:0] mark_entry;
  reg [1:0] mark_ready;

  always @(posedge clk) begin
    rst <= ~rst_n;
    new_entry <= rn_new_entry;
    flat <= rn_flat;
    restore_pending <= sq_pending;
    restore_pending_thread <= sq_pending_thread;
    restore_valid <= sq_restore_valid;
    restore_thread <= sq_restore_in_thread;
    restore_source <= sq_restore_source;
    restore_map <= sq_restore_map;
    mark_valid <= fl_mark_valid;
    mark_entry <= fl_mark_entry;
    mark_ready <= fl_mark_ready;
  end

  wire [8*EW-1:0] raise_entry;
  wire [31:0] raise_count;
  wire [7:0] raise_touched;
  wire [1:0] alloc_valid;
  wire [ENTRIES-1:0] ready;
  wire [ENTRIES-1:0] free;
  wire [ENTRIES-1:0] allocated;
  wire [ENTRIES-1:0] owner;
  wire input_thread;
  wire group_load_one;
  wire group_load_two;
  wire ckpt_valid;
  wire [5:0] ckpt_id;
  wire [6*EW-1:0] ckpt_map;
  wire [1:0] ready_next;

  srn_rename #(.ENTRIES(ENTRIES)) u_rename (
    .clk(clk), .rst(rst), .scan_en(scan_en),
    .rn_valid(rn_valid), .rn_thread(rn_thread), .rn_cfg(rn_cfg), .rn_use_valid(rn_use_valid), .rn_use_seg(rn_use_seg),
    .rn_load_valid(rn_load_valid), .rn_load_seg(rn_load_seg), .rn_ckpt_valid(rn_ckpt_valid), .rn_ckpt_id(rn_ckpt_id),
    .rn_ckpt_lane(rn_ckpt_lane), .rn_alloc_ok(rn_alloc_ok), .rn_ready(rn_ready), .rn_res_valid(rn_res_valid),
    .rn_res_thread(rn_res_thread), .rn_res_entry(rn_res_entry), .rn_res_ready(rn_res_ready), .rn_res_flat(rn_res_flat),
    .rn_res_new(rn_res_new), .rn_res_prev(rn_res_prev), .ready_next(ready_next), .input_thread(input_thread),
    .rt_ready(rt_ready), .rt_thread(rt_thread), .rt_load_valid(rt_load_valid), .rt_load_seg(rt_load_seg),
    .rt_load_entry(rt_load_entry),
    .sq_ready(sq_ready), .sq_restore(sq_restore), .sq_restore_thread(sq_restore_thread),
    .restore_pending(restore_pending), .restore_pending_thread(restore_pending_thread), .restore_valid(restore_valid),
    .restore_thread(restore_thread), .restore_source(restore_source), .restore_map(restore_map),
    .group_load_one(group_load_one), .group_load_two(group_load_two), .new_entry(new_entry),
    .raise_entry(raise_entry), .raise_count(raise_count), .raise_touched(raise_touched),
    .alloc_valid(alloc_valid), .entry_ready(ready),
    .mark_valid(mark_valid), .mark_entry(mark_entry), .mark_ready(mark_ready), .flat(flat),
    .ckpt_valid(ckpt_valid), .ckpt_id(ckpt_id), .ckpt_map(ckpt_map));

  srn_entry_state #(.ENTRIES(ENTRIES)) u_entry_state (
    .clk(clk), .rst(rst), .scan_en(scan_en),
    .rt_ready(rt_ready), .rt_use_valid(rt_use_valid), .rt_use_entry(rt_use_entry), .rt_load_valid(rt_load_valid),
    .rt_load_prev(rt_load_prev), .sq_ready(sq_ready), .sq_use_valid(sq_use_valid), .sq_use_entry(sq_use_entry),
    .sq_load_valid(sq_load_valid), .sq_load_entry(sq_load_entry),
    .raise_entry(raise_entry), .raise_count(raise_count), .raise_touched(raise_touched), .alloc_valid(alloc_valid),
    .alloc_thread(input_thread),
    .mark_valid(mark_valid), .mark_entry(mark_entry), .mark_ready(mark_ready),
    .ready(ready), .free(free), .allocated(allocated), .owner(owner));

  always @(posedge clk) begin
    rn_ckpt_out_valid <= ckpt_valid;
    rn_ckpt_out_id <= ckpt_id;
    rn_ckpt_out_map <= ckpt_map;
    rn_group_out <= {group_load_one, group_load_two};
    rn_ready_next <= ready_next;
    rt_entry_ready <= ready;
    rt_entry_free <= free;
    rt_entry_allocated <= allocated;
    rt_entry_owner <= owner;
  end

endmodule
