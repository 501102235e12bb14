// Harriero-SRN segment descriptor rename unit
module srn #(parameter ENTRIES = 192) (
  input clk,
  input rst_n,
  input scan_en,
  input [15:0] scan_in,
  output [15:0] scan_out,

  // rename channel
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
  input rn_cfg_write,
  input [2:0] rn_cfg_addr,
  input [5:0] rn_cfg_wdata,
  input [1:0] rn_alloc_wait,
  output [1:0] rn_ready,
  output [1:0] rn_alloc_ok,
  output rn_res_valid,
  output rn_res_thread,
  output [8*$clog2(ENTRIES)-1:0] rn_res_entry,
  output [7:0] rn_res_ready,
  output [7:0] rn_res_flat,
  output [8*$clog2(ENTRIES)-1:0] rn_res_new,
  output [8*$clog2(ENTRIES)-1:0] rn_res_prev,
  output rn_cfg_rvalid,
  output [31:0] rn_cfg_rdata,

  // translation ports
  input [6:0] tp_valid,
  input [20:0] tp_seg,
  input [7*$clog2(ENTRIES)-1:0] tp_entry,
  input [6:0] tp_flat,
  input [6:0] tp_mode64,
  input [447:0] tp_offset,
  input [13:0] tp_size,
  input [13:0] tp_asize,
  output reg tp_ready,
  output [6:0] tp_res_valid,
  output [447:0] tp_linear,
  output [13:0] tp_fault,

  // fill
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
  output fl_ready,
  output [1:0] fl_res_valid,
  output [2*$clog2(ENTRIES)-1:0] fl_res_entry,
  output [5:0] fl_res_fault,
  output [31:0] fl_res_error,

  // retire
  input rt_thread,
  input [7:0] rt_use_valid,
  input [8*$clog2(ENTRIES)-1:0] rt_use_entry,
  input [7:0] rt_load_valid,
  input [23:0] rt_load_seg,
  input [8*$clog2(ENTRIES)-1:0] rt_load_entry,
  input [8*$clog2(ENTRIES)-1:0] rt_load_prev,
  output reg rt_ready,

  // squash and restore
  input [7:0] sq_use_valid,
  input [8*$clog2(ENTRIES)-1:0] sq_use_entry,
  input [7:0] sq_load_valid,
  input [8*$clog2(ENTRIES)-1:0] sq_load_entry,
  input sq_restore,
  input sq_restore_thread,
  input sq_restore_src,
  input [5:0] sq_restore_ckpt,
  output reg sq_ready
);

  localparam EW = $clog2(ENTRIES);

  // size check
  // An illegal size instantiates a module that does not exist, which stops elaboration.
  generate
    if (ENTRIES < 96 || ENTRIES > 384 || ENTRIES % 2 != 0) begin : gen_size_check
      srn_entries_out_of_range u_size_check ();
    end
  endgenerate

  // scan chains are stitched after placement
  assign scan_out = 16'd0;

  // reset stages
  reg rst_sync;
  reg rst_west;
  reg rst_port;

  always @(posedge clk) begin
    rst_sync <= ~rst_n;
    rst_west <= rst_sync;
    rst_port <= rst_sync;
  end

  // ready registers: the pin stage drops them one cycle before the region reset
  // acts, so no transfer is taken in a cycle whose state the reset erases
  always @(posedge clk) begin
    rt_ready <= ~(rst_sync | rst_west);
    sq_ready <= ~(rst_sync | rst_west);
    tp_ready <= ~(rst_sync | rst_port);
  end

  // west region nets
  wire [1:0] ready_next;
  wire input_thread;
  wire group_load_one;
  wire group_load_two;
  wire [2*EW-1:0] new_entry;
  wire [8*EW-1:0] raise_entry;
  wire [31:0] raise_count;
  wire [7:0] raise_touched;
  wire [1:0] alloc_valid;
  wire [ENTRIES-1:0] entry_ready;
  wire [ENTRIES-1:0] entry_free;
  wire [ENTRIES-1:0] entry_allocated;
  wire [ENTRIES-1:0] entry_owner;
  wire [11:0] flat;
  wire [7:0] reserve;
  wire [1:0] marked;
  wire [EW:0] free_count;
  wire [2*EW+1:0] held_count;
  wire ckpt_valid;
  wire [5:0] ckpt_id;
  wire [6*EW-1:0] ckpt_map;
  wire restore_pending;
  wire restore_pending_thread;
  wire restore_valid;
  wire restore_thread;
  wire restore_source;
  wire [6*EW-1:0] restore_map;

  // fill nets
  wire [1:0] mark_valid;
  wire [2*EW-1:0] mark_entry;
  wire [1:0] mark_ready;
  wire [1:0] fault_pulse;
  wire [1:0] write_valid;
  wire [2*EW-1:0] write_entry;
  wire [127:0] write_base;
  wire [127:0] write_attr;

  // west region
  srn_rename #(.ENTRIES(ENTRIES)) u_rename (
    .clk(clk),
    .rst(rst_west),
    .rst_sync(rst_sync),
    .scan_en(scan_en),
    .rn_valid(rn_valid),
    .rn_thread(rn_thread),
    .rn_cfg(rn_cfg),
    .rn_use_valid(rn_use_valid),
    .rn_use_seg(rn_use_seg),
    .rn_load_valid(rn_load_valid),
    .rn_load_seg(rn_load_seg),
    .rn_ckpt_valid(rn_ckpt_valid),
    .rn_ckpt_id(rn_ckpt_id),
    .rn_ckpt_lane(rn_ckpt_lane),
    .rn_alloc_ok(rn_alloc_ok),
    .rn_ready(rn_ready),
    .rn_res_valid(rn_res_valid),
    .rn_res_thread(rn_res_thread),
    .rn_res_entry(rn_res_entry),
    .rn_res_ready(rn_res_ready),
    .rn_res_flat(rn_res_flat),
    .rn_res_new(rn_res_new),
    .rn_res_prev(rn_res_prev),
    .ready_next(ready_next),
    .input_thread(input_thread),
    .rt_ready(rt_ready),
    .rt_thread(rt_thread),
    .rt_load_valid(rt_load_valid),
    .rt_load_seg(rt_load_seg),
    .rt_load_entry(rt_load_entry),
    .sq_ready(sq_ready),
    .sq_restore(sq_restore),
    .sq_restore_thread(sq_restore_thread),
    .restore_pending(restore_pending),
    .restore_pending_thread(restore_pending_thread),
    .restore_valid(restore_valid),
    .restore_thread(restore_thread),
    .restore_source(restore_source),
    .restore_map(restore_map),
    .group_load_one(group_load_one),
    .group_load_two(group_load_two),
    .new_entry(new_entry),
    .raise_entry(raise_entry),
    .raise_count(raise_count),
    .raise_touched(raise_touched),
    .alloc_valid(alloc_valid),
    .entry_ready(entry_ready),
    .mark_valid(mark_valid),
    .mark_entry(mark_entry),
    .mark_ready(mark_ready),
    .flat(flat),
    .ckpt_valid(ckpt_valid),
    .ckpt_id(ckpt_id),
    .ckpt_map(ckpt_map)
  );

  srn_entry_state #(.ENTRIES(ENTRIES)) u_entry_state (
    .clk(clk),
    .rst(rst_west),
    .scan_en(scan_en),
    .rt_ready(rt_ready),
    .rt_use_valid(rt_use_valid),
    .rt_use_entry(rt_use_entry),
    .rt_load_valid(rt_load_valid),
    .rt_load_prev(rt_load_prev),
    .sq_ready(sq_ready),
    .sq_use_valid(sq_use_valid),
    .sq_use_entry(sq_use_entry),
    .sq_load_valid(sq_load_valid),
    .sq_load_entry(sq_load_entry),
    .raise_entry(raise_entry),
    .raise_count(raise_count),
    .raise_touched(raise_touched),
    .alloc_valid(alloc_valid),
    .alloc_thread(input_thread),
    .mark_valid(mark_valid),
    .mark_entry(mark_entry),
    .mark_ready(mark_ready),
    .ready(entry_ready),
    .free(entry_free),
    .allocated(entry_allocated),
    .owner(entry_owner)
  );

  srn_free_list #(.ENTRIES(ENTRIES)) u_free_list (
    .clk(clk),
    .rst(rst_west),
    .free(entry_free),
    .allocated(entry_allocated),
    .owner(entry_owner),
    .group_load_one(group_load_one),
    .group_load_two(group_load_two),
    .new_entry(new_entry),
    .rn_alloc_wait(rn_alloc_wait),
    .reserve(reserve),
    .ready_next(ready_next),
    .rn_alloc_ok(rn_alloc_ok),
    .marked(marked),
    .free_count(free_count),
    .held_count(held_count)
  );

  srn_checkpoint #(.ENTRIES(ENTRIES)) u_checkpoint (
    .clk(clk),
    .rst(rst_west),
    .ckpt_valid(ckpt_valid),
    .ckpt_thread(input_thread),
    .ckpt_id(ckpt_id),
    .ckpt_map(ckpt_map),
    .sq_ready(sq_ready),
    .sq_restore(sq_restore),
    .sq_restore_thread(sq_restore_thread),
    .sq_restore_src(sq_restore_src),
    .sq_restore_ckpt(sq_restore_ckpt),
    .restore_pending(restore_pending),
    .restore_pending_thread(restore_pending_thread),
    .restore_valid(restore_valid),
    .restore_thread(restore_thread),
    .restore_source(restore_source),
    .restore_map(restore_map)
  );

  srn_config #(.ENTRIES(ENTRIES)) u_config (
    .clk(clk),
    .rst(rst_west),
    .scan_en(scan_en),
    .rn_valid(rn_valid),
    .rn_cfg(rn_cfg),
    .rn_thread(rn_thread),
    .rn_ready(rn_ready),
    .rn_cfg_write(rn_cfg_write),
    .rn_cfg_addr(rn_cfg_addr),
    .rn_cfg_wdata(rn_cfg_wdata),
    .rn_cfg_rvalid(rn_cfg_rvalid),
    .rn_cfg_rdata(rn_cfg_rdata),
    .input_thread(input_thread),
    .reserve(reserve),
    .flat(flat),
    .group_load_one(group_load_one),
    .group_load_two(group_load_two),
    .marked(marked),
    .fault_pulse(fault_pulse),
    .restore_pending(restore_pending),
    .restore_pending_thread(restore_pending_thread),
    .free_count(free_count),
    .held_count(held_count)
  );

  // port region
  srn_fill #(.ENTRIES(ENTRIES)) u_fill (
    .clk(clk),
    .rst(rst_port),
    .rst_sync(rst_sync),
    .scan_en(scan_en),
    .fl_valid(fl_valid),
    .fl_cancel(fl_cancel),
    .fl_entry(fl_entry),
    .fl_desc(fl_desc),
    .fl_selector(fl_selector),
    .fl_seg(fl_seg),
    .fl_cpl(fl_cpl),
    .fl_mode(fl_mode),
    .fl_base_hi(fl_base_hi),
    .fl_task(fl_task),
    .fl_ready(fl_ready),
    .fl_res_valid(fl_res_valid),
    .fl_res_entry(fl_res_entry),
    .fl_res_fault(fl_res_fault),
    .fl_res_error(fl_res_error),
    .mark_valid(mark_valid),
    .mark_entry(mark_entry),
    .mark_ready(mark_ready),
    .fault_pulse(fault_pulse),
    .write_valid(write_valid),
    .write_entry(write_entry),
    .write_base(write_base),
    .write_attr(write_attr)
  );

  genvar p;
  generate
    for (p = 0; p < 7; p = p + 1) begin : gen_port
      srn_port #(.ENTRIES(ENTRIES), .PORT(p)) u_port (
        .clk(clk),
        .rst(rst_port),
        .scan_en(scan_en),
        .tp_valid(tp_valid[p] & tp_ready),
        .tp_seg(tp_seg[3*p +: 3]),
        .tp_entry(tp_entry[EW*p +: EW]),
        .tp_flat(tp_flat[p]),
        .tp_mode64(tp_mode64[p]),
        .tp_offset(tp_offset[64*p +: 64]),
        .tp_size(tp_size[2*p +: 2]),
        .tp_asize(tp_asize[2*p +: 2]),
        .write_valid(write_valid),
        .write_entry(write_entry),
        .write_base(write_base),
        .write_attr(write_attr),
        .tp_res_valid(tp_res_valid[p]),
        .tp_linear(tp_linear[64*p +: 64]),
        .tp_fault(tp_fault[2*p +: 2])
      );
    end
  endgenerate

endmodule
