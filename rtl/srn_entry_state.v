// Entry state: one srn_entry per pool entry.
// We predecode every entry number that reaches the entries (retire and squash
// pointers at the pin, raise targets and fill marks before the broadcast) into
// one-hot fields of four index bits, so an entry matches any of them with one AND
// gate. The count registers are clock gated per 16 entries.
module srn_entry_state #(parameter ENTRIES = 192) (
  input clk,
  input rst,
  input scan_en,
  input rt_ready,
  input [7:0] rt_use_valid,
  input [8*$clog2(ENTRIES)-1:0] rt_use_entry,
  input [7:0] rt_load_valid,
  input [8*$clog2(ENTRIES)-1:0] rt_load_prev,
  input sq_ready,
  input [7:0] sq_use_valid,
  input [8*$clog2(ENTRIES)-1:0] sq_use_entry,
  input [7:0] sq_load_valid,
  input [8*$clog2(ENTRIES)-1:0] sq_load_entry,
  input [8*$clog2(ENTRIES)-1:0] raise_entry,
  input [31:0] raise_count,
  input [7:0] raise_touched,
  input [1:0] alloc_valid,
  input alloc_thread,
  input [1:0] mark_valid,
  input [2*$clog2(ENTRIES)-1:0] mark_entry,
  input [1:0] mark_ready,
  output [ENTRIES-1:0] ready,
  output [ENTRIES-1:0] free,
  output [ENTRIES-1:0] allocated,
  output [ENTRIES-1:0] owner
);

  localparam EW = $clog2(ENTRIES);
  localparam FIELDS = (EW + 3) / 4;
  localparam TOP_LINES = ((ENTRIES - 1) >> (4 * (FIELDS - 1))) + 1;
  localparam LINES = 16 * (FIELDS - 1) + TOP_LINES;
  localparam GROUPS = (ENTRIES + 15) / 16;

  // pointers in lane order, retire lanes first
  wire [15:0] lower_valid = {sq_use_valid & {8{sq_ready}}, rt_use_valid & {8{rt_ready}}};
  wire [16*EW-1:0] lower_entry = {sq_use_entry, rt_use_entry};
  wire [15:0] release_valid = {sq_load_valid & {8{sq_ready}}, rt_load_valid & {8{rt_ready}}};
  wire [16*EW-1:0] release_entry = {sq_load_entry, rt_load_prev};

  // predecode at the pin
  // Each field of four index bits becomes 16 one-hot lines (fewer for the top
  // field), all zero when the lane is not valid.
  wire [16*LINES-1:0] lower_decoded;
  wire [16*LINES-1:0] release_decoded;

  genvar p;
  genvar f;
  genvar v;
  generate
    for (p = 0; p < 16; p = p + 1) begin : gen_decode
      for (f = 0; f < FIELDS; f = f + 1) begin : gen_field
        localparam FIELD_LINES = (f == FIELDS - 1) ? TOP_LINES : 16;
        localparam FIELD_LOW = 4 * f;
        localparam FIELD_HIGH = (4 * f + 3 < EW) ? 4 * f + 3 : EW - 1;
        wire [FIELD_HIGH-FIELD_LOW:0] lower_field = lower_entry[p*EW+FIELD_LOW +: FIELD_HIGH-FIELD_LOW+1];
        wire [FIELD_HIGH-FIELD_LOW:0] release_field = release_entry[p*EW+FIELD_LOW +: FIELD_HIGH-FIELD_LOW+1];
        for (v = 0; v < FIELD_LINES; v = v + 1) begin : gen_line
          assign lower_decoded[p*LINES+16*f+v] = lower_valid[p] & (lower_field == v);
          assign release_decoded[p*LINES+16*f+v] = release_valid[p] & (release_field == v);
        end
      end
    end
  endgenerate

  // pointer registers, gated per source
  // A source's lines are clocked while its lanes carry anything and once more to
  // clear them.
  wire retire_any = |{lower_valid[7:0], release_valid[7:0]};
  wire squash_any = |{lower_valid[15:8], release_valid[15:8]};
  reg retire_busy;
  reg squash_busy;
  wire retire_clock;
  wire squash_clock;

  always @(posedge clk) begin
    if (rst) begin
      retire_busy <= 1'b0;
      squash_busy <= 1'b0;
    end else begin
      retire_busy <= retire_any;
      squash_busy <= squash_any;
    end
  end

  srn_clock_gate u_retire_gate (
    .clk(clk),
    .enable(rst | retire_any | retire_busy),
    .test_enable(scan_en),
    .gated_clk(retire_clock)
  );

  srn_clock_gate u_squash_gate (
    .clk(clk),
    .enable(rst | squash_any | squash_busy),
    .test_enable(scan_en),
    .gated_clk(squash_clock)
  );

  reg [8*LINES-1:0] retire_lower_lines;
  reg [8*LINES-1:0] retire_release_lines;
  reg [8*LINES-1:0] squash_lower_lines;
  reg [8*LINES-1:0] squash_release_lines;

  // No reset here: lanes taken before rt_ready and sq_ready fall are consumed while
  // the state is still in reset, and the low ready outputs clear the lines after that.
  always @(posedge retire_clock) begin
    retire_lower_lines <= lower_decoded[8*LINES-1:0];
    retire_release_lines <= release_decoded[8*LINES-1:0];
  end

  always @(posedge squash_clock) begin
    squash_lower_lines <= lower_decoded[16*LINES-1:8*LINES];
    squash_release_lines <= release_decoded[16*LINES-1:8*LINES];
  end

  wire [16*LINES-1:0] lower_lines = {squash_lower_lines, retire_lower_lines};
  wire [16*LINES-1:0] release_lines = {squash_release_lines, retire_release_lines};

  // raise targets and fill marks, predecoded the same way
  // The raise counts are 0 for an unused target, so only the marks carry a valid.
  wire [8*LINES-1:0] raise_lines;
  wire [2*LINES-1:0] mark_lines;

  generate
    for (p = 0; p < 8; p = p + 1) begin : gen_target
      for (f = 0; f < FIELDS; f = f + 1) begin : gen_field
        localparam FIELD_LINES = (f == FIELDS - 1) ? TOP_LINES : 16;
        localparam FIELD_LOW = 4 * f;
        localparam FIELD_HIGH = (4 * f + 3 < EW) ? 4 * f + 3 : EW - 1;
        wire [FIELD_HIGH-FIELD_LOW:0] field = raise_entry[p*EW+FIELD_LOW +: FIELD_HIGH-FIELD_LOW+1];
        for (v = 0; v < FIELD_LINES; v = v + 1) begin : gen_line
          assign raise_lines[p*LINES+16*f+v] = field == v;
        end
      end
    end

    for (p = 0; p < 2; p = p + 1) begin : gen_mark
      for (f = 0; f < FIELDS; f = f + 1) begin : gen_field
        localparam FIELD_LINES = (f == FIELDS - 1) ? TOP_LINES : 16;
        localparam FIELD_LOW = 4 * f;
        localparam FIELD_HIGH = (4 * f + 3 < EW) ? 4 * f + 3 : EW - 1;
        wire [FIELD_HIGH-FIELD_LOW:0] field = mark_entry[p*EW+FIELD_LOW +: FIELD_HIGH-FIELD_LOW+1];
        for (v = 0; v < FIELD_LINES; v = v + 1) begin : gen_line
          assign mark_lines[p*LINES+16*f+v] = mark_valid[p] & (field == v);
        end
      end
    end
  endgenerate

  // count clock gates
  // A group's counts are clocked when a raise target or a lowering pointer falls
  // in its 16 entries. The upper fields of a pointer name the group directly.
  wire [GROUPS-1:0] group_clock;

  genvar g;
  genvar t;
  generate
    for (g = 0; g < GROUPS; g = g + 1) begin : gen_group
      wire [15:0] lower_in_group;
      wire [7:0] raise_in_group;
      for (p = 0; p < 16; p = p + 1) begin : gen_pointer
        wire [FIELDS-2:0] field_hit;
        for (f = 1; f < FIELDS; f = f + 1) begin : gen_field
          assign field_hit[f-1] = lower_lines[p*LINES+16*f+(((16*g) >> (4*f)) & 15)];
        end
        assign lower_in_group[p] = &field_hit;
      end
      for (t = 0; t < 8; t = t + 1) begin : gen_target
        wire [FIELDS-2:0] target_field_hit;
        for (f = 1; f < FIELDS; f = f + 1) begin : gen_field
          assign target_field_hit[f-1] = raise_lines[t*LINES+16*f+(((16*g) >> (4*f)) & 15)];
        end
        assign raise_in_group[t] = (&target_field_hit) & raise_touched[t];
      end
      srn_clock_gate u_count_gate (
        .clk(clk),
        .enable(rst | (|lower_in_group) | (|raise_in_group)),
        .test_enable(scan_en),
        .gated_clk(group_clock[g])
      );
    end
  endgenerate

  // entries
  genvar e;
  generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : gen_entry
      srn_entry #(.ENTRIES(ENTRIES), .INDEX(e), .LINES(LINES)) u_entry (
        .clk(clk),
        .count_clk(group_clock[e/16]),
        .rst(rst),
        .lower_lines(lower_lines),
        .release_lines(release_lines),
        .raise_lines(raise_lines),
        .raise_count(raise_count),
        .alloc_valid(alloc_valid),
        .alloc_thread(alloc_thread),
        .mark_lines(mark_lines[(e%2)*LINES +: LINES]),
        .mark_ready(mark_ready[e%2]),
        .ready(ready[e]),
        .free(free[e]),
        .allocated(allocated[e]),
        .owner(owner[e])
      );
    end
  endgenerate

endmodule
