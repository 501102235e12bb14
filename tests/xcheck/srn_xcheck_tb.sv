// Four-state reset check of srn from an unknown start state
`timescale 1ns/1ps

module srn_xcheck_tb;

  localparam int ENTRIES = 192;
  localparam int EW = $clog2(ENTRIES);

  // run options
  int reset_cycles;
  int judge_from;
  int reset_start;
  real period_ns;

  logic clk = 1'b0;
  logic rst_n;

  // rename channel
  logic            rn_valid, rn_thread, rn_cfg;
  logic [7:0]      rn_use_valid, rn_load_valid;
  logic [8*3-1:0]  rn_use_seg, rn_load_seg;
  logic            rn_ckpt_valid;
  logic [5:0]      rn_ckpt_id;
  logic [2:0]      rn_ckpt_lane;
  logic            rn_cfg_write;
  logic [2:0]      rn_cfg_addr;
  logic [5:0]      rn_cfg_wdata;
  logic [1:0]      rn_alloc_wait;
  wire  [1:0]      rn_ready, rn_alloc_ok;
  wire             rn_res_valid, rn_res_thread;
  wire  [8*EW-1:0] rn_res_entry, rn_res_new, rn_res_prev;
  wire  [7:0]      rn_res_ready, rn_res_flat;
  wire             rn_cfg_rvalid;
  wire  [31:0]     rn_cfg_rdata;

  // translation ports
  logic [6:0]      tp_valid, tp_flat, tp_mode64;
  logic [7*3-1:0]  tp_seg;
  logic [7*EW-1:0] tp_entry;
  logic [7*64-1:0] tp_offset;
  logic [7*2-1:0]  tp_size, tp_asize;
  wire             tp_ready;
  wire  [6:0]      tp_res_valid;
  wire  [7*64-1:0] tp_linear;
  wire  [7*2-1:0]  tp_fault;

  // fill
  logic [1:0]      fl_valid, fl_cancel, fl_task;
  logic [2*EW-1:0] fl_entry;
  logic [2*64-1:0] fl_desc;
  logic [2*16-1:0] fl_selector;
  logic [2*3-1:0]  fl_seg, fl_mode;
  logic [2*2-1:0]  fl_cpl;
  logic [2*32-1:0] fl_base_hi;
  wire             fl_ready;
  wire  [1:0]      fl_res_valid;
  wire  [2*EW-1:0] fl_res_entry;
  wire  [2*3-1:0]  fl_res_fault;
  wire  [2*16-1:0] fl_res_error;

  // retire, squash and restore
  logic            rt_thread;
  logic [7:0]      rt_use_valid, rt_load_valid;
  logic [8*EW-1:0] rt_use_entry, rt_load_entry, rt_load_prev;
  logic [8*3-1:0]  rt_load_seg;
  wire             rt_ready;
  logic [7:0]      sq_use_valid, sq_load_valid;
  logic [8*EW-1:0] sq_use_entry, sq_load_entry;
  logic            sq_restore, sq_restore_thread, sq_restore_src;
  logic [5:0]      sq_restore_ckpt;
  wire             sq_ready;

  logic            scan_en;
  logic [15:0]     scan_in;
  wire  [15:0]     scan_out;

  srn dut (.*);

  // clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.952;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Cycle n runs from rising edge n to rising edge n+1. Pins change and outputs are read at its
  // falling edge.
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int errors = 0;

  task automatic fail(string what);
    errors++;
    $display("XCHECK cycle %0d: %s", cycle, what);
  endtask

  // idle inputs, with the data pins of idle interfaces unknown
  task automatic idle_inputs();
    rn_valid = 1'b0;  rn_thread = 'x;  rn_cfg = 'x;
    rn_use_valid = '0;  rn_load_valid = '0;  rn_use_seg = 'x;  rn_load_seg = 'x;
    rn_ckpt_valid = 1'b0;  rn_ckpt_id = 'x;  rn_ckpt_lane = 'x;
    rn_cfg_write = 'x;  rn_cfg_addr = 'x;  rn_cfg_wdata = 'x;
    rn_alloc_wait = '0;
    tp_valid = '0;  tp_flat = 'x;  tp_mode64 = 'x;  tp_seg = 'x;  tp_entry = 'x;
    tp_offset = 'x;  tp_size = 'x;  tp_asize = 'x;
    fl_valid = '0;  fl_cancel = 'x;  fl_task = 'x;  fl_entry = 'x;  fl_desc = 'x;
    fl_selector = 'x;  fl_seg = 'x;  fl_mode = 'x;  fl_cpl = 'x;  fl_base_hi = 'x;
    rt_thread = 'x;  rt_use_valid = '0;  rt_load_valid = '0;  rt_use_entry = 'x;
    rt_load_entry = 'x;  rt_load_prev = 'x;  rt_load_seg = 'x;
    sq_use_valid = '0;  sq_load_valid = '0;  sq_use_entry = 'x;  sq_load_entry = 'x;
    sq_restore = 1'b0;  sq_restore_thread = 'x;  sq_restore_src = 'x;  sq_restore_ckpt = 'x;
    scan_en = 1'b0;
    scan_in = '0;
  endtask

  task automatic next_cycle();
    @(negedge clk);
    idle_inputs();
  endtask

  // control outputs known, and quiet groups all zero, from the cycle that reset has acted on
  always @(negedge clk) begin
    if (cycle >= reset_start + judge_from) begin
      if ($isunknown({rn_ready, rn_alloc_ok, tp_ready, fl_ready, rt_ready, sq_ready}))
        fail($sformatf("ready output unknown: rn_ready %b rn_alloc_ok %b tp %b fl %b rt %b sq %b",
                       rn_ready, rn_alloc_ok, tp_ready, fl_ready, rt_ready, sq_ready));
      if ($isunknown({rn_res_valid, rn_cfg_rvalid, tp_res_valid, fl_res_valid}))
        fail($sformatf("valid output unknown: rn_res %b rn_cfg_rvalid %b tp_res %b fl_res %b",
                       rn_res_valid, rn_cfg_rvalid, tp_res_valid, fl_res_valid));
      if ($isunknown({rn_res_ready, tp_fault, fl_res_fault}))
        fail($sformatf("result flag unknown: rn_res_ready %b tp_fault %b fl_res_fault %b",
                       rn_res_ready, tp_fault, fl_res_fault));
      if (rn_res_valid !== 1'b1 &&
          {rn_res_thread, rn_res_entry, rn_res_ready, rn_res_flat, rn_res_new, rn_res_prev} !== '0)
        fail("rename result fields not zero while rn_res_valid is low");
      if (rn_cfg_rvalid !== 1'b1 && rn_cfg_rdata !== '0)
        fail("rn_cfg_rdata not zero while rn_cfg_rvalid is low");
      if (scan_out !== '0)
        fail($sformatf("scan_out %h", scan_out));
      for (int p = 0; p < 7; p++)
        if (tp_res_valid[p] !== 1'b1 && {tp_linear[64*p +: 64], tp_fault[2*p +: 2]} !== '0)
          fail($sformatf("port %0d result not zero while tp_res_valid is low", p));
      for (int b = 0; b < 2; b++)
        if (fl_res_valid[b] !== 1'b1 &&
            {fl_res_entry[EW*b +: EW], fl_res_fault[3*b +: 3], fl_res_error[16*b +: 16]} !== '0)
          fail($sformatf("fill lane %0d result not zero while fl_res_valid is low", b));
    end
  end

  // ready outputs through and after reset: the pin stage drives them low from a+2, a cycle
  // before the state has reset, so they are judged from then whatever judge_from says
  int last_low;
  always @(negedge clk) begin
    last_low = reset_start + reset_cycles - 1;
    if (cycle >= reset_start + 2 && cycle <= last_low + 3 &&
        {rn_ready, rn_alloc_ok, tp_ready, fl_ready, rt_ready, sq_ready} !== '0)
      fail($sformatf("a ready output is not low during reset: rn_ready %b rn_alloc_ok %b tp %b fl %b rt %b sq %b",
                     rn_ready, rn_alloc_ok, tp_ready, fl_ready, rt_ready, sq_ready));
    if (cycle >= last_low + 4 && {rn_ready, tp_ready, fl_ready, rt_ready, sq_ready} !== 6'b11_1111)
      fail($sformatf("ready outputs after reset: rn %b tp %b fl %b rt %b sq %b", rn_ready,
                     tp_ready, fl_ready, rt_ready, sq_ready));
    if (cycle == last_low + 6 && rn_alloc_ok !== 2'b11)
      fail($sformatf("rn_alloc_ok %b in the third cycle after reset", rn_alloc_ok));
  end

  // valid outputs stay low until a result is due
  int first_result = 1 << 30;
  always @(negedge clk) begin
    if (cycle >= reset_start + judge_from && cycle < first_result &&
        {rn_res_valid, rn_cfg_rvalid, tp_res_valid, fl_res_valid} !== '0)
      fail("valid output high before any transfer was accepted");
  end

  // a group's result in the current cycle
  task automatic expect_group(logic thread, logic [7:0] used, logic [7:0] loaded,
                              logic [8*EW-1:0] entry, logic [7:0] ready,
                              logic [8*EW-1:0] prev, output logic [EW-1:0] new_entry [2]);
    int n;
    new_entry[0] = 'x;
    new_entry[1] = 'x;
    if (rn_res_valid !== 1'b1 || rn_res_thread !== thread) begin
      fail($sformatf("no group result: rn_res_valid %b thread %b", rn_res_valid, rn_res_thread));
      return;
    end
    n = 0;
    for (int i = 0; i < 8; i++) begin
      if (used[i] && ((!$isunknown(entry[EW*i +: EW]) && rn_res_entry[EW*i +: EW] !== entry[EW*i +: EW]) ||
                      rn_res_ready[i] !== ready[i] || rn_res_flat[i] !== 1'b0))
        fail($sformatf("lane %0d lookup: entry %0d ready %b flat %b, expected entry %0d ready %b",
                       i, rn_res_entry[EW*i +: EW], rn_res_ready[i], rn_res_flat[i],
                       entry[EW*i +: EW], ready[i]));
      if (!used[i] && {rn_res_entry[EW*i +: EW], rn_res_ready[i], rn_res_flat[i]} !== '0)
        fail($sformatf("lane %0d has no lookup but its fields are not zero", i));
      if (loaded[i]) begin
        if (rn_res_prev[EW*i +: EW] !== prev[EW*i +: EW])
          fail($sformatf("lane %0d prev %0d, expected %0d", i, rn_res_prev[EW*i +: EW],
                         prev[EW*i +: EW]));
        new_entry[n] = rn_res_new[EW*i +: EW];
        if ($isunknown(new_entry[n]) || new_entry[n] < 12)
          fail($sformatf("lane %0d new entry %0d was not free", i, new_entry[n]));
        n++;
      end else if ({rn_res_new[EW*i +: EW], rn_res_prev[EW*i +: EW]} !== '0) begin
        fail($sformatf("lane %0d has no load but its new/prev fields are not zero", i));
      end
    end
    if (n == 2 && new_entry[0] === new_entry[1])
      fail($sformatf("both loads got entry %0d", new_entry[0]));
  endtask

  // entries per lane, where -1 is not compared
  function automatic logic [8*EW-1:0] lanes(int e0, int e1 = 0, int e2 = 0);
    logic [8*EW-1:0] word = '0;
    word[0 +: EW]    = (e0 < 0) ? 'x : EW'(e0);
    word[EW +: EW]   = (e1 < 0) ? 'x : EW'(e1);
    word[2*EW +: EW] = (e2 < 0) ? 'x : EW'(e2);
    return word;
  endfunction

  task automatic send_group(logic thread, logic [7:0] used, logic [8*3-1:0] use_seg,
                            logic [7:0] loaded, logic [8*3-1:0] load_seg);
    rn_valid      = 1'b1;
    rn_thread     = thread;
    rn_cfg        = 1'b0;
    rn_use_valid  = used;
    rn_use_seg    = use_seg;
    rn_load_valid = loaded;
    rn_load_seg   = load_seg;
    rn_ckpt_valid = 1'b0;
  endtask

  function automatic logic [8*3-1:0] segs(int s0, int s1 = 0, int s2 = 0);
    return {15'd0, 3'(s2), 3'(s1), 3'(s0)};
  endfunction

  task automatic send_fill(logic [EW-1:0] entry, logic [63:0] desc, logic [15:0] selector,
                           logic [2:0] seg);
    int b = entry[0];
    fl_valid[b]             = 1'b1;
    fl_cancel[b]            = 1'b0;
    fl_task[b]              = 1'b0;
    fl_entry[EW*b +: EW]    = entry;
    fl_desc[64*b +: 64]     = desc;
    fl_selector[16*b +: 16] = selector;
    fl_seg[3*b +: 3]        = seg;
    fl_mode[3*b +: 3]       = 3'd2;
    fl_cpl[2*b +: 2]        = 2'd0;
    fl_base_hi[32*b +: 32]  = '0;
  endtask

  logic [EW-1:0] new0 [2];
  logic [EW-1:0] new1 [2];
  logic [EW-1:0] unused [2];

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 4;
    if (!$value$plusargs("judge_from=%d", judge_from))
      judge_from = 3;
    reset_start = 3;

    // unknown pins before reset
    rst_n = 1'bx;
    idle_inputs();
    rn_valid = 'x;  tp_valid = 'x;  fl_valid = 'x;  rt_use_valid = 'x;  rt_load_valid = 'x;
    sq_use_valid = 'x;  sq_load_valid = 'x;  sq_restore = 'x;  rn_alloc_wait = 'x;
    while (cycle < reset_start)
      @(negedge clk);

    // shortest reset pulse
    idle_inputs();
    rst_n = 1'b0;
    repeat (reset_cycles) next_cycle();
    rst_n = 1'b1;

    // two-load group of thread 0 as soon as rn_alloc_ok allows it
    while (rn_alloc_ok[0] !== 1'b1 && cycle < reset_start + reset_cycles + 12)
      next_cycle();
    if (rn_alloc_ok[0] !== 1'b1) begin
      fail("rn_alloc_ok[0] never rose");
    end else begin
      $display("XCHECK cycle %0d: rn_alloc_ok %b, two-load group of thread 0", cycle, rn_alloc_ok);
      first_result = cycle + 2;
      send_group(1'b0, 8'b0000_0111, segs(3, 3, 0), 8'b0000_0011, segs(3, 0));
      next_cycle();
      next_cycle();

      // lane 0 looks up DS (entry 3) before its load, lanes 1 and 2 see the group's new entries
      expect_group(1'b0, 8'b0000_0111, 8'b0000_0011, lanes(3, -1, -1), 8'b0, lanes(3, 0), new0);
      if (rn_res_entry[EW +: EW] !== new0[0] || rn_res_entry[2*EW +: EW] !== new0[1])
        fail($sformatf("in-group lookups %0d %0d, expected the new entries %0d %0d",
                       rn_res_entry[EW +: EW], rn_res_entry[2*EW +: EW], new0[0], new0[1]));

      // thread 1 loads FS and GS
      while (rn_alloc_ok[1] !== 1'b1 && cycle < first_result + 8)
        next_cycle();
      if (rn_alloc_ok[1] !== 1'b1)
        fail("rn_alloc_ok[1] low after one group of thread 0");
      send_group(1'b1, 8'b0000_0001, segs(4), 8'b0000_0011, segs(4, 5));
      next_cycle();
      next_cycle();
      expect_group(1'b1, 8'b0000_0001, 8'b0000_0011, lanes(10), 8'b0, lanes(10, 11), new1);
      if (new1[0] === new0[0] || new1[0] === new0[1] || new1[1] === new0[0] || new1[1] === new0[1])
        fail($sformatf("thread 1 new entries %0d %0d, thread 0 holds %0d %0d", new1[0], new1[1],
                       new0[0], new0[1]));

      // fill thread 0's new DS entry in cycle f, look it up from f+1, translate from f+3
      if (fl_ready !== 1'b1)
        fail("fl_ready low");
      send_fill(new0[0], 64'h0040_9301_0000_FFFF, 16'h0010, 3'd3);
      next_cycle();
      if (rn_ready[0] !== 1'b1)
        fail("rn_ready[0] low after the fill");
      send_group(1'b0, 8'b0000_0001, segs(3), 8'b0, '0);
      next_cycle();
      if (fl_res_valid[new0[0][0]] !== 1'b1 || fl_res_entry[EW*new0[0][0] +: EW] !== new0[0] ||
          fl_res_fault[3*new0[0][0] +: 3] !== 3'd0 || fl_res_error[16*new0[0][0] +: 16] !== 16'd0)
        fail($sformatf("fill result: valid %b entry %0d fault %0d", fl_res_valid[new0[0][0]],
                       fl_res_entry[EW*new0[0][0] +: EW], fl_res_fault[3*new0[0][0] +: 3]));
      next_cycle();
      expect_group(1'b0, 8'b0000_0001, 8'b0, lanes(new0[0]), 8'b0000_0001, '0, unused);
      if (tp_ready !== 1'b1)
        fail("tp_ready low");
      tp_valid[0]        = 1'b1;
      tp_seg[0 +: 3]     = 3'd3;
      tp_entry[0 +: EW]  = new0[0];
      tp_flat[0]         = 1'b0;
      tp_mode64[0]       = 1'b0;
      tp_offset[0 +: 64] = 64'h0000_0000_0000_0100;
      tp_size[0 +: 2]    = 2'd2;
      tp_asize[0 +: 2]   = 2'd1;
      repeat (5) next_cycle();
      if (tp_res_valid !== 7'b000_0001 || tp_linear[0 +: 64] !== 64'h0001_0100 ||
          tp_fault[0 +: 2] !== 2'd0)
        fail($sformatf("translation: valid %b linear %h fault %0d", tp_res_valid,
                       tp_linear[0 +: 64], tp_fault[0 +: 2]));

      // four entries allocated since reset, none released
      repeat (4) next_cycle();
      rn_valid     = 1'b1;
      rn_thread    = 1'b1;
      rn_cfg       = 1'b1;
      rn_cfg_write = 1'b0;
      rn_cfg_addr  = 3'd2;
      next_cycle();
      next_cycle();
      if (rn_cfg_rvalid !== 1'b1 || rn_cfg_rdata !== 32'(ENTRIES - 16))
        fail($sformatf("FREE read: valid %b value %0d, expected %0d", rn_cfg_rvalid,
                       rn_cfg_rdata, ENTRIES - 16));

      // fill or cancel the other new entries, one lane a cycle
      send_fill(new0[1], 64'h0040_9301_0000_FFFF, 16'h0010, 3'd0);
      next_cycle();
      send_fill(new1[0], 64'd0, 16'h0000, 3'd4);
      fl_cancel[new1[0][0]] = 1'b1;
      next_cycle();
      send_fill(new1[1], 64'd0, 16'h0000, 3'd5);
      fl_cancel[new1[1][0]] = 1'b1;
      next_cycle();

      // retire both groups, releasing entries 3, 0, 10 and 11 with a count of zero
      if (rt_ready !== 1'b1)
        fail("rt_ready low");
      rt_thread                = 1'b0;
      rt_use_valid             = 8'b0000_1111;
      rt_use_entry             = '0;
      rt_use_entry[0 +: EW]    = EW'(3);
      rt_use_entry[EW +: EW]   = new0[0];
      rt_use_entry[2*EW +: EW] = new0[1];
      rt_use_entry[3*EW +: EW] = new0[0];
      rt_load_valid            = 8'b0000_0011;
      rt_load_seg              = segs(3, 0);
      rt_load_entry            = '0;
      rt_load_entry[0 +: EW]   = new0[0];
      rt_load_entry[EW +: EW]  = new0[1];
      rt_load_prev             = lanes(3, 0);
      next_cycle();
      rt_thread                = 1'b1;
      rt_use_valid             = 8'b0000_0001;
      rt_use_entry             = lanes(10);
      rt_load_valid            = 8'b0000_0011;
      rt_load_seg              = segs(4, 5);
      rt_load_entry            = '0;
      rt_load_entry[0 +: EW]   = new1[0];
      rt_load_entry[EW +: EW]  = new1[1];
      rt_load_prev             = lanes(10, 11);
      next_cycle();

      // reset entries whose counts were never reset would not free here
      repeat (8) next_cycle();
      rn_valid     = 1'b1;
      rn_thread    = 1'b0;
      rn_cfg       = 1'b1;
      rn_cfg_write = 1'b0;
      rn_cfg_addr  = 3'd2;
      next_cycle();
      next_cycle();
      if (rn_cfg_rvalid !== 1'b1 || rn_cfg_rdata !== 32'(ENTRIES - 12))
        fail($sformatf("FREE read after retiring: valid %b value %0d, expected %0d",
                       rn_cfg_rvalid, rn_cfg_rdata, ENTRIES - 12));
    end

    repeat (4) next_cycle();
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $error("XCHECK FAIL: %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #(period_ns * 400.0);
    $error("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
