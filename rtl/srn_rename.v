// Rename map: the speculative and committed maps of both threads and the group lookup.
// A group is registered at the pins and looked up the next cycle against its
// thread's six map registers, with bypass from earlier loads of the group. That
// cycle also gives the entry state a raise count per map register and per new entry,
// and the checkpoint unit the map after the checkpoint lane. A restore overwrites a
// thread's map two cycles after its pins.
module srn_rename #(parameter ENTRIES = 192) (
  input clk,
  input rst,
  input rst_sync,
  input scan_en,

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
  input [1:0] rn_alloc_ok,
  output reg [1:0] rn_ready,
  output reg rn_res_valid,
  output reg rn_res_thread,
  output reg [8*$clog2(ENTRIES)-1:0] rn_res_entry,
  output reg [7:0] rn_res_ready,
  output reg [7:0] rn_res_flat,
  output reg [8*$clog2(ENTRIES)-1:0] rn_res_new,
  output reg [8*$clog2(ENTRIES)-1:0] rn_res_prev,
  output [1:0] ready_next,
  output reg input_thread,

  // retire lanes for the committed map
  input rt_ready,
  input rt_thread,
  input [7:0] rt_load_valid,
  input [23:0] rt_load_seg,
  input [8*$clog2(ENTRIES)-1:0] rt_load_entry,

  // restore
  input sq_ready,
  input sq_restore,
  input sq_restore_thread,
  input restore_pending,
  input restore_pending_thread,
  input restore_valid,
  input restore_thread,
  input restore_source,
  input [6*$clog2(ENTRIES)-1:0] restore_map,

  // allocation
  output group_load_one,
  output group_load_two,
  input [2*$clog2(ENTRIES)-1:0] new_entry,

  // entry state
  output [8*$clog2(ENTRIES)-1:0] raise_entry,
  output [31:0] raise_count,
  output [7:0] raise_touched,
  output [1:0] alloc_valid,
  input [ENTRIES-1:0] entry_ready,
  input [1:0] mark_valid,
  input [2*$clog2(ENTRIES)-1:0] mark_entry,
  input [1:0] mark_ready,

  // configuration
  input [11:0] flat,

  // checkpoint write
  output ckpt_valid,
  output [5:0] ckpt_id,
  output [6*$clog2(ENTRIES)-1:0] ckpt_map
);

  localparam EW = $clog2(ENTRIES);

  // ready
  wire restore_now = sq_restore & sq_ready;

  genvar t;
  generate
    for (t = 0; t < 2; t = t + 1) begin : gen_ready
      assign ready_next[t] = ~rst_sync & ~rst & ~(restore_now & (sq_restore_thread == t)) & ~(restore_pending & (restore_pending_thread == t));
    end
  endgenerate

  always @(posedge clk) begin
    rn_ready <= ready_next;
  end

  // input register
  wire loads_any = |rn_load_valid;
  wire group_accept = rn_valid & ~rn_cfg & (loads_any ? rn_alloc_ok[rn_thread] : rn_ready[rn_thread]);

  reg input_valid;
  reg [7:0] use_valid;
  reg [23:0] use_seg;
  reg [7:0] load_valid;
  reg [23:0] load_seg;
  reg input_ckpt;
  reg [5:0] input_ckpt_id;
  reg [2:0] input_ckpt_lane;

  always @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= group_accept;
    end
    input_thread <= rn_thread;
    use_valid <= rn_use_valid;
    use_seg <= rn_use_seg;
    load_valid <= rn_load_valid;
    load_seg <= rn_load_seg;
    input_ckpt <= rn_ckpt_valid;
    input_ckpt_id <= rn_ckpt_id;
    input_ckpt_lane <= rn_ckpt_lane;
  end

  // maps, thread-major
  wire [12*EW-1:0] map;
  wire [11:0] map_ready;
  wire [12*EW-1:0] committed;

  // lookup
  wire active = input_valid;
  wire [EW-1:0] new_first = new_entry[EW-1:0];
  wire [EW-1:0] new_second = new_entry[2*EW-1:EW];

  wire [7:0] load_first;
  wire [7:0] load_second;
  wire [7:0] lane_use = use_valid & {8{active}};
  wire [7:0] lane_load = load_valid & {8{active}};

  wire [6*EW-1:0] thread_map;
  wire [5:0] thread_ready;
  wire [5:0] thread_flat = input_thread ? flat[11:6] : flat[5:0];

  genvar s;
  genvar i;
  genvar j;
  generate
    for (s = 0; s < 6; s = s + 1) begin : gen_thread_map
      assign thread_map[s*EW +: EW] = input_thread ? map[(6+s)*EW +: EW] : map[s*EW +: EW];
      assign thread_ready[s] = input_thread ? map_ready[6+s] : map_ready[s];
    end

    for (i = 0; i < 8; i = i + 1) begin : gen_order
      if (i == 0) begin : gen_lane0
        assign load_second[0] = 1'b0;
      end else begin : gen_lane
        assign load_second[i] = load_valid[i] & (|load_valid[i-1:0]);
      end
      assign load_first[i] = load_valid[i] & ~load_second[i];
    end
  endgenerate

  assign group_load_one = |lane_load;
  assign group_load_two = |load_second & active;

  // per lane: which earlier load of the group, if any, a lookup or a load sees
  wire [7:0] use_sees_first;
  wire [7:0] use_sees_second;
  wire [7:0] prev_sees_first;
  wire [7:0] prev_sees_second;
  wire [8*EW-1:0] lookup_entry;
  wire [8*EW-1:0] lookup_prev;
  wire [7:0] lookup_ready;
  wire [7:0] lookup_flat;

  generate
    for (i = 0; i < 8; i = i + 1) begin : gen_lane
      wire [2:0] lane_use_seg = use_seg[3*i +: 3];
      wire [2:0] lane_load_seg = load_seg[3*i +: 3];
      wire [7:0] use_hit;
      wire [7:0] prev_hit;
      for (j = 0; j < 8; j = j + 1) begin : gen_earlier
        if (j < i) begin : gen_before
          assign use_hit[j] = load_valid[j] & (load_seg[3*j +: 3] == lane_use_seg);
          assign prev_hit[j] = load_valid[j] & (load_seg[3*j +: 3] == lane_load_seg);
        end else begin : gen_after
          assign use_hit[j] = 1'b0;
          assign prev_hit[j] = 1'b0;
        end
      end
      assign use_sees_second[i] = |(use_hit & load_second);
      assign use_sees_first[i] = |(use_hit & load_first) & ~use_sees_second[i];
      assign prev_sees_second[i] = |(prev_hit & load_second);
      assign prev_sees_first[i] = |(prev_hit & load_first) & ~prev_sees_second[i];

      wire [EW-1:0] use_mapped = thread_map[lane_use_seg*EW +: EW];
      wire [EW-1:0] load_mapped = thread_map[lane_load_seg*EW +: EW];
      wire [EW-1:0] use_entry = use_sees_second[i] ? new_second : use_sees_first[i] ? new_first : use_mapped;
      wire [EW-1:0] prev_entry = prev_sees_second[i] ? new_second : prev_sees_first[i] ? new_first : load_mapped;

      assign lookup_entry[i*EW +: EW] = {EW{lane_use[i]}} & use_entry;
      assign lookup_prev[i*EW +: EW] = {EW{lane_load[i]}} & prev_entry;
      assign lookup_ready[i] = lane_use[i] & ~use_sees_first[i] & ~use_sees_second[i] & thread_ready[lane_use_seg];
      assign lookup_flat[i] = lane_use[i] & thread_flat[lane_use_seg];
    end
  endgenerate

  // new entry per loading lane
  wire [8*EW-1:0] lookup_new;

  generate
    for (i = 0; i < 8; i = i + 1) begin : gen_new
      assign lookup_new[i*EW +: EW] = {EW{lane_load[i]}} & (load_second[i] ? new_second : new_first);
    end
  endgenerate

  // result registers
  // The lane fields are clocked for a group and once more to clear them.
  wire result_clock;

  srn_clock_gate u_result_gate (
    .clk(clk),
    .enable(rst | active | rn_res_valid),
    .test_enable(scan_en),
    .gated_clk(result_clock)
  );

  always @(posedge clk) begin
    if (rst) begin
      rn_res_valid <= 1'b0;
    end else begin
      rn_res_valid <= active;
    end
  end

  always @(posedge result_clock) begin
    if (rst) begin
      rn_res_thread <= 1'b0;
      rn_res_entry <= {(8*EW){1'b0}};
      rn_res_ready <= 8'd0;
      rn_res_flat <= 8'd0;
      rn_res_new <= {(8*EW){1'b0}};
      rn_res_prev <= {(8*EW){1'b0}};
    end else begin
      rn_res_thread <= active & input_thread;
      rn_res_entry <= lookup_entry;
      rn_res_ready <= lookup_ready;
      rn_res_flat <= lookup_flat;
      rn_res_new <= lookup_new;
      rn_res_prev <= lookup_prev;
    end
  end

  // raise counts
  // Targets 0 to 5 are the thread's map registers and 6 and 7 the two new entries.
  // The counts depend only on the registered segment fields, so they are ready
  // beside the map read.
  reg [3:0] target_count [0:7];
  integer lane;
  integer target;

  always @(*) begin
    for (target = 0; target < 8; target = target + 1) begin
      target_count[target] = 4'd0;
    end
    for (lane = 0; lane < 8; lane = lane + 1) begin
      for (target = 0; target < 6; target = target + 1) begin
        if (lane_use[lane] & ~use_sees_first[lane] & ~use_sees_second[lane] & (use_seg[3*lane +: 3] == target[2:0])) begin
          target_count[target] = target_count[target] + 4'd1;
        end
      end
      if (lane_use[lane] & use_sees_first[lane]) begin
        target_count[6] = target_count[6] + 4'd1;
      end
      if (lane_use[lane] & use_sees_second[lane]) begin
        target_count[7] = target_count[7] + 4'd1;
      end
    end
  end

  generate
    for (s = 0; s < 8; s = s + 1) begin : gen_raise
      assign raise_count[4*s +: 4] = target_count[s];
    end
  endgenerate

  assign raise_entry = {new_second, new_first, thread_map};

  // targets that may get a raise, for the count clock gates
  // This is a superset of the targets with a nonzero count, taken straight from
  // the input register so that the gate enables settle early.
  generate
    for (s = 0; s < 6; s = s + 1) begin : gen_touched
      wire [7:0] seg_use;
      for (i = 0; i < 8; i = i + 1) begin : gen_lane
        assign seg_use[i] = use_valid[i] & (use_seg[3*i +: 3] == s);
      end
      assign raise_touched[s] = active & (|seg_use);
    end
  endgenerate

  assign raise_touched[7:6] = {2{active & (|use_valid) & (|load_valid)}};
  assign alloc_valid = {group_load_two, group_load_one};

  // map after the group and after the checkpoint lane
  wire [6*EW-1:0] group_map;
  wire [5:0] group_loaded;

  wire [7:0] ckpt_lanes = 8'hff >> (3'd7 - input_ckpt_lane);

  generate
    for (s = 0; s < 6; s = s + 1) begin : gen_segment
      wire [7:0] seg_load;
      for (i = 0; i < 8; i = i + 1) begin : gen_lane
        assign seg_load[i] = load_valid[i] & (load_seg[3*i +: 3] == s);
      end
      wire write_second = |(seg_load & load_second);
      wire write_first = |(seg_load & load_first);
      wire ckpt_second = |(seg_load & load_second & ckpt_lanes);
      wire ckpt_first = |(seg_load & load_first & ckpt_lanes);
      assign group_loaded[s] = write_first | write_second;
      assign group_map[s*EW +: EW] = write_second ? new_second : new_first;
      assign ckpt_map[s*EW +: EW] = ckpt_second ? new_second : ckpt_first ? new_first : thread_map[s*EW +: EW];
    end
  endgenerate

  assign ckpt_valid = active & input_ckpt;
  assign ckpt_id = input_ckpt_id;

  // retire input register
  reg retire_thread;
  reg [7:0] retire_load;
  reg [23:0] retire_seg;
  reg [8*EW-1:0] retire_entry;

  always @(posedge clk) begin
    if (rst) begin
      retire_load <= 8'd0;
    end else begin
      retire_load <= rt_load_valid & {8{rt_ready}};
    end
    retire_thread <= rt_thread;
    retire_seg <= rt_load_seg;
    retire_entry <= rt_load_entry;
  end

  // restored map
  wire [6*EW-1:0] restored;
  wire [5:0] restored_ready;

  generate
    for (s = 0; s < 6; s = s + 1) begin : gen_restore
      wire [EW-1:0] committed_entry = restore_thread ? committed[(6+s)*EW +: EW] : committed[s*EW +: EW];
      wire [EW-1:0] entry = restore_source ? committed_entry : restore_map[s*EW +: EW];
      wire [1:0] mark_hit;
      for (j = 0; j < 2; j = j + 1) begin : gen_mark
        assign mark_hit[j] = mark_valid[j] & mark_ready[j] & (mark_entry[j*EW +: EW] == entry);
      end
      assign restored[s*EW +: EW] = entry;
      assign restored_ready[s] = entry_ready[entry] | (|mark_hit);
    end
  endgenerate

  // map registers
  genvar m;
  generate
    for (m = 0; m < 12; m = m + 1) begin : gen_map
      localparam integer THREAD = m / 6;
      localparam integer SEGMENT = m % 6;
      localparam [EW-1:0] RESET_ENTRY = m;

      reg [EW-1:0] map_entry;
      reg map_entry_ready;
      reg [EW-1:0] committed_entry;

      assign map[m*EW +: EW] = map_entry;
      assign map_ready[m] = map_entry_ready;
      assign committed[m*EW +: EW] = committed_entry;

      wire restore_write = restore_valid & (restore_thread == THREAD[0]);
      wire group_write = active & (input_thread == THREAD[0]) & group_loaded[SEGMENT];
      wire [1:0] mark_hit;
      for (j = 0; j < 2; j = j + 1) begin : gen_mark
        assign mark_hit[j] = mark_valid[j] & (mark_entry[j*EW +: EW] == map_entry);
      end

      // retire lanes of one segment: the highest lane wins
      reg retire_write;
      reg [EW-1:0] retire_value;
      integer r;
      always @(*) begin
        retire_write = 1'b0;
        retire_value = committed_entry;
        for (r = 0; r < 8; r = r + 1) begin
          if (retire_load[r] & (retire_thread == THREAD[0]) & (retire_seg[3*r +: 3] == SEGMENT[2:0])) begin
            retire_write = 1'b1;
            retire_value = retire_entry[r*EW +: EW];
          end
        end
      end

      always @(posedge clk) begin
        if (rst) begin
          map_entry <= RESET_ENTRY;
          map_entry_ready <= 1'b0;
          committed_entry <= RESET_ENTRY;
        end else begin
          if (restore_write) begin
            map_entry <= restored[SEGMENT*EW +: EW];
            map_entry_ready <= restored_ready[SEGMENT];
          end else if (group_write) begin
            map_entry <= group_map[SEGMENT*EW +: EW];
            map_entry_ready <= 1'b0;
          end else if (|mark_hit) begin
            map_entry_ready <= |(mark_hit & mark_ready);
          end
          if (retire_write) begin
            committed_entry <= retire_value;
          end
        end
      end
    end
  endgenerate

endmodule
