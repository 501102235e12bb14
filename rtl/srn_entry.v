// One pool entry: its use count, fill state and allocation state.
// The count is kept in carry-save form (a sum and a carry word), so an update is
// four full-adder levels with no carry chain, and its zero test runs the next cycle.
// Raises come as up to eight predecoded entry numbers with their lane counts, of
// which at most one names this entry.
module srn_entry #(
  parameter ENTRIES = 192,
  parameter INDEX = 0,
  parameter LINES = 32
) (
  input clk,
  input count_clk,
  input rst,
  input [16*LINES-1:0] lower_lines,
  input [16*LINES-1:0] release_lines,
  input [8*LINES-1:0] raise_lines,
  input [31:0] raise_count,
  input [1:0] alloc_valid,
  input alloc_thread,
  input [LINES-1:0] mark_lines,
  input mark_ready,
  output reg ready,
  output free,
  output reg allocated,
  output reg owner
);

  localparam EW = $clog2(ENTRIES);
  localparam FIELDS = (EW + 3) / 4;
  localparam RESET_ALLOCATED = INDEX < 12;
  localparam RESET_OWNER = INDEX >= 6 && INDEX < 12;

  // pointer matches
  wire [15:0] lower_match;
  wire [15:0] release_match;
  wire [7:0] target_hit;
  wire [FIELDS-1:0] mark_field;
  wire mark_hit;

  genvar j;
  genvar f;
  generate
    for (j = 0; j < 16; j = j + 1) begin : gen_pointer
      wire [FIELDS-1:0] lower_field;
      wire [FIELDS-1:0] release_field;
      for (f = 0; f < FIELDS; f = f + 1) begin : gen_field
        localparam integer LINE = j * LINES + 16 * f + ((INDEX >> (4 * f)) & 15);
        assign lower_field[f] = lower_lines[LINE];
        assign release_field[f] = release_lines[LINE];
      end
      assign lower_match[j] = &lower_field;
      assign release_match[j] = &release_field;
    end

    for (j = 0; j < 8; j = j + 1) begin : gen_target
      wire [FIELDS-1:0] target_field;
      for (f = 0; f < FIELDS; f = f + 1) begin : gen_field
        assign target_field[f] = raise_lines[j*LINES + 16*f + ((INDEX >> (4 * f)) & 15)];
      end
      assign target_hit[j] = &target_field;
    end

    for (f = 0; f < FIELDS; f = f + 1) begin : gen_mark_field
      assign mark_field[f] = mark_lines[16*f + ((INDEX >> (4 * f)) & 15)];
    end
  endgenerate

  assign mark_hit = &mark_field;

  // raise from the one target that names this entry
  reg [3:0] raise;
  integer target;

  always @(*) begin
    raise = 4'd0;
    for (target = 0; target < 8; target = target + 1) begin
      raise = raise | ({4{target_hit[target]}} & raise_count[4*target +: 4]);
    end
  end

  // lowerings per source
  reg [3:0] retire_lowered;
  reg [3:0] squash_lowered;
  integer lane;

  always @(*) begin
    retire_lowered = 4'd0;
    squash_lowered = 4'd0;
    for (lane = 0; lane < 8; lane = lane + 1) begin
      retire_lowered = retire_lowered + {3'd0, lower_match[lane]};
      squash_lowered = squash_lowered + {3'd0, lower_match[8+lane]};
    end
  end

  // carry-save update
  // We add raise + ~retire + ~squash + 2, which is raise - retire - squash modulo 512.
  // The constant enters with the stored words and the raise, which comes from the
  // rename map and arrives last, in the last level.
  reg [8:0] count_sum;
  reg [8:1] count_carry;

  wire [8:0] carry_word = {count_carry, 1'b0};
  wire [8:0] two = 9'd2;
  wire [8:0] raise_word = {5'd0, raise};
  wire [8:0] retire_word = {5'b11111, ~retire_lowered};
  wire [8:0] squash_word = {5'b11111, ~squash_lowered};

  wire [8:0] level1_sum = count_sum ^ carry_word ^ two;
  wire [7:0] level1_majority = (count_sum[7:0] & carry_word[7:0]) | (count_sum[7:0] & two[7:0]) | (carry_word[7:0] & two[7:0]);
  wire [8:0] level1_carry = {level1_majority, 1'b0};

  wire [8:0] level2_sum = level1_sum ^ level1_carry ^ retire_word;
  wire [7:0] level2_majority = (level1_sum[7:0] & level1_carry[7:0]) | (level1_sum[7:0] & retire_word[7:0]) | (level1_carry[7:0] & retire_word[7:0]);
  wire [8:0] level2_carry = {level2_majority, 1'b0};

  wire [8:0] level3_sum = level2_sum ^ level2_carry ^ squash_word;
  wire [7:0] level3_majority = (level2_sum[7:0] & level2_carry[7:0]) | (level2_sum[7:0] & squash_word[7:0]) | (level2_carry[7:0] & squash_word[7:0]);
  wire [8:0] level3_carry = {level3_majority, 1'b0};

  wire [8:0] level4_sum = level3_sum ^ level3_carry ^ raise_word;
  wire [7:0] level4_majority = (level3_sum[7:0] & level3_carry[7:0]) | (level3_sum[7:0] & raise_word[7:0]) | (level3_carry[7:0] & raise_word[7:0]);

  always @(posedge count_clk) begin
    if (rst) begin
      count_sum <= 9'd0;
      count_carry <= 8'd0;
    end else begin
      count_sum <= level4_sum;
      count_carry <= level4_majority;
    end
  end

  // zero test without carries
  // sum + carry is 0 modulo 512 exactly when every bit of sum ^ carry equals the
  // carry that bit would need from below, which is (sum | carry) one bit lower.
  wire [8:0] zero_terms = count_sum ^ carry_word ^ {count_sum[7:0] | carry_word[7:0], 1'b0};
  wire count_zero = ~|zero_terms;

  // allocation, release and fill
  reg released;
  reg filled;

  wire alloc_hit = (alloc_valid[0] & target_hit[6]) | (alloc_valid[1] & target_hit[7]);

  assign free = allocated & released & filled & count_zero;

  always @(posedge clk) begin
    if (rst) begin
      allocated <= RESET_ALLOCATED;
      owner <= RESET_OWNER;
      released <= 1'b0;
      filled <= RESET_ALLOCATED;
      ready <= 1'b0;
    end else if (free) begin
      allocated <= 1'b0;
      released <= 1'b0;
      filled <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (alloc_hit) begin
        allocated <= 1'b1;
        owner <= alloc_thread;
      end
      if (|release_match) begin
        released <= 1'b1;
      end
      if (mark_hit) begin
        filled <= 1'b1;
        ready <= mark_ready;
      end
    end
  end

endmodule
