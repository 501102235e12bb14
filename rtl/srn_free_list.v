// Free list: free vectors, allocation candidates and the allocation flow control.
// Each bank keeps a vector of its free entries and two candidate registers, loaded
// a cycle ahead with the lowest and the highest free entry, so a group can take two
// entries from either bank in any cycle while the taken candidates are refilled.
// rn_alloc_ok compares a pipelined count of free entries, less every allocation that
// the count cannot have seen yet, with two entries plus the marked thread's reserve.
module srn_free_list #(parameter ENTRIES = 192) (
  input clk,
  input rst,
  input [ENTRIES-1:0] free,
  input [ENTRIES-1:0] allocated,
  input [ENTRIES-1:0] owner,
  input group_load_one,
  input group_load_two,
  output [2*$clog2(ENTRIES)-1:0] new_entry,
  input [1:0] rn_alloc_wait,
  input [7:0] reserve,
  input [1:0] ready_next,
  output reg [1:0] rn_alloc_ok,
  output reg [1:0] marked,
  output [$clog2(ENTRIES):0] free_count,
  output [2*$clog2(ENTRIES)+1:0] held_count
);

  localparam EW = $clog2(ENTRIES);
  localparam ROWS = ENTRIES / 2;
  localparam RW = EW - 1;
  localparam CHUNKS = (ENTRIES + 15) / 16;

  // candidate registers, two per bank, held in gen_bank
  wire [1:0] slot_valid [0:1];
  wire [RW-1:0] slot_row [0:1][0:1];
  reg toggle;

  wire [1:0] offer;
  wire [RW-1:0] first_row [0:1];
  wire [1:0] first_slot;

  genvar b;
  generate
    for (b = 0; b < 2; b = b + 1) begin : gen_offer
      assign offer[b] = |slot_valid[b];
      assign first_slot[b] = ~slot_valid[b][0];
      assign first_row[b] = slot_valid[b][0] ? slot_row[b][0] : slot_row[b][1];
    end
  endgenerate

  // bank choice
  // Two loads take one entry from each bank when both offer one, else both
  // candidates of one bank. One load takes the toggle's bank when it offers one.
  wire split = offer[0] & offer[1];
  wire pair_bank = ~&slot_valid[0];
  wire single_bank = offer[toggle] ? toggle : ~toggle;

  reg [RW-1:0] first_new_row;
  reg first_new_bank;
  reg [RW-1:0] second_new_row;
  reg second_new_bank;
  reg [3:0] consume;

  always @(*) begin
    consume = 4'b0000;
    first_new_row = first_row[single_bank];
    first_new_bank = single_bank;
    second_new_row = first_row[1];
    second_new_bank = 1'b1;
    if (group_load_two) begin
      if (split) begin
        first_new_row = first_row[0];
        first_new_bank = 1'b0;
        consume[{1'b0, first_slot[0]}] = 1'b1;
        consume[{1'b1, first_slot[1]}] = 1'b1;
      end else begin
        first_new_row = slot_row[pair_bank][0];
        first_new_bank = pair_bank;
        second_new_row = slot_row[pair_bank][1];
        second_new_bank = pair_bank;
        consume[{pair_bank, 1'b0}] = 1'b1;
        consume[{pair_bank, 1'b1}] = 1'b1;
      end
    end else if (group_load_one) begin
      consume[{single_bank, first_slot[single_bank]}] = 1'b1;
    end
  end

  assign new_entry = {second_new_row, second_new_bank, first_new_row, first_new_bank};

  always @(posedge clk) begin
    if (rst) begin
      toggle <= 1'b0;
    end else if (group_load_one & ~group_load_two) begin
      toggle <= ~single_bank;
    end
  end

  // free vectors and refill
  generate
    for (b = 0; b < 2; b = b + 1) begin : gen_bank
      reg [ROWS-1:0] vector;
      reg [1:0] candidate_valid;
      reg [RW-1:0] candidate_row [0:1];
      wire [ROWS-1:0] bank_free;

      assign slot_valid[b] = candidate_valid;
      assign slot_row[b][0] = candidate_row[0];
      assign slot_row[b][1] = candidate_row[1];

      genvar r;
      for (r = 0; r < ROWS; r = r + 1) begin : gen_row
        assign bank_free[r] = free[2*r+b];
      end

      // lowest and highest free row
      reg [ROWS-1:0] below;
      reg [ROWS-1:0] above;
      integer d;
      always @(*) begin
        below = vector;
        above = vector;
        for (d = 1; d < ROWS; d = d * 2) begin
          below = below | (below << d);
          above = above | (above >> d);
        end
      end
      wire [ROWS-1:0] low_onehot = vector & ~(below << 1);
      wire [ROWS-1:0] high_onehot = vector & ~(above >> 1);

      reg [RW-1:0] low_row;
      reg [RW-1:0] high_row;
      integer row;
      always @(*) begin
        low_row = {RW{1'b0}};
        high_row = {RW{1'b0}};
        for (row = 0; row < ROWS; row = row + 1) begin
          low_row = low_row | ({RW{low_onehot[row]}} & row[RW-1:0]);
          high_row = high_row | ({RW{high_onehot[row]}} & row[RW-1:0]);
        end
      end

      wire found = |vector;
      wire found_two = found & (low_row != high_row);

      // slot 0 takes the lowest row and slot 1 the highest
      wire [1:0] need = ~candidate_valid | consume[2*b +: 2];
      wire take_low = need[0] & found;
      wire take_high = need[1] & (need[0] ? found_two : found);

      always @(posedge clk) begin
        if (rst) begin
          vector <= {{(ROWS-6){1'b1}}, 6'b000000};
          candidate_valid <= 2'b00;
        end else begin
          vector <= (vector & ~({ROWS{take_low}} & low_onehot) & ~({ROWS{take_high}} & high_onehot)) | bank_free;
          if (need[0]) begin
            candidate_valid[0] <= take_low;
            candidate_row[0] <= low_row;
          end
          if (need[1]) begin
            candidate_valid[1] <= take_high;
            candidate_row[1] <= high_row;
          end
        end
      end
    end
  endgenerate

  // entry counts
  // Chunks of 16 entries are counted per thread from the state after this cycle's
  // frees and before its allocations, and the chunk counts are added the next cycle.
  // The sums go to the status read as they are and to the flow control through a
  // register.
  wire [ENTRIES-1:0] staying = allocated & ~free;
  wire [16*CHUNKS-1:0] padded_held0 = {{(16*CHUNKS-ENTRIES){1'b0}}, staying & ~owner};
  wire [16*CHUNKS-1:0] padded_held1 = {{(16*CHUNKS-ENTRIES){1'b0}}, staying & owner};

  wire [5*CHUNKS-1:0] chunk_held0;
  wire [5*CHUNKS-1:0] chunk_held1;

  genvar c;
  generate
    for (c = 0; c < CHUNKS; c = c + 1) begin : gen_chunk
      reg [4:0] held0_sum;
      reg [4:0] held1_sum;
      reg [4:0] held0_count;
      reg [4:0] held1_count;
      integer n;

      assign chunk_held0[5*c +: 5] = held0_count;
      assign chunk_held1[5*c +: 5] = held1_count;

      always @(*) begin
        held0_sum = 5'd0;
        held1_sum = 5'd0;
        for (n = 0; n < 16; n = n + 1) begin
          held0_sum = held0_sum + {4'd0, padded_held0[16*c+n]};
          held1_sum = held1_sum + {4'd0, padded_held1[16*c+n]};
        end
      end
      always @(posedge clk) begin
        if (rst) begin
          held0_count <= 5'd0;
          held1_count <= 5'd0;
        end else begin
          held0_count <= held0_sum;
          held1_count <= held1_sum;
        end
      end
    end
  endgenerate

  reg [EW:0] free_total;
  reg [EW:0] held0_total;
  reg [EW:0] held1_total;
  integer q;

  always @(*) begin
    free_total = ENTRIES[EW:0];
    held0_total = {(EW+1){1'b0}};
    held1_total = {(EW+1){1'b0}};
    for (q = 0; q < CHUNKS; q = q + 1) begin
      free_total = free_total - {{(EW-4){1'b0}}, chunk_held0[5*q +: 5]} - {{(EW-4){1'b0}}, chunk_held1[5*q +: 5]};
      held0_total = held0_total + {{(EW-4){1'b0}}, chunk_held0[5*q +: 5]};
      held1_total = held1_total + {{(EW-4){1'b0}}, chunk_held1[5*q +: 5]};
    end
  end

  assign free_count = free_total;
  assign held_count = {held1_total, held0_total};

  reg [EW:0] free_snapshot;

  always @(posedge clk) begin
    if (rst) begin
      free_snapshot <= {(EW+1){1'b0}};
    end else begin
      free_snapshot <= free_total;
    end
  end

  // allocation flow control
  // free_snapshot counts the entries two cycles ago, before that cycle's allocations.
  // We take off the loads of the groups in the input register then, one cycle ago
  // and now, and two for a group that may be accepted at the pins now, and keep two
  // entries for the group that rn_alloc_ok admits.
  wire [1:0] loads_now = {group_load_two, group_load_one & ~group_load_two};
  wire [1:0] alloc_ok_next;
  reg [1:0] loads_last;
  reg [1:0] loads_before;

  always @(posedge clk) begin
    if (rst) begin
      loads_last <= 2'd0;
      loads_before <= 2'd0;
      marked <= 2'b00;
      rn_alloc_ok <= 2'b00;
    end else begin
      loads_last <= loads_now;
      loads_before <= loads_last;
      marked <= rn_alloc_wait;
      rn_alloc_ok <= alloc_ok_next;
    end
  end

  wire [3:0] pending = {2'd0, loads_now} + {2'd0, loads_last} + {2'd0, loads_before} + {1'b0, |rn_alloc_ok, 1'b0};

  genvar t;
  generate
    for (t = 0; t < 2; t = t + 1) begin : gen_thread
      wire [3:0] other_reserve = reserve[4*(1-t) +: 4];
      wire [4:0] reserved = marked[1-t] ? 5'd2 + ((other_reserve < 4'd2) ? 5'd2 : {1'b0, other_reserve}) : 5'd2;
      wire [5:0] needed = {1'b0, reserved} + {2'd0, pending};
      assign alloc_ok_next[t] = ready_next[t] & (free_snapshot >= {{(EW-5){1'b0}}, needed});
    end
  endgenerate

endmodule
