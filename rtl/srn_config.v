// Configuration registers and status counters, reached by packets on the rename channel.
// A packet is registered at the pins with the group fields and decoded the next
// cycle, when a write updates its register and a read loads the result register.
// A read returns a counter's value including that cycle's events.
module srn_config #(parameter ENTRIES = 192) (
  input clk,
  input rst,
  input scan_en,
  input rn_valid,
  input rn_cfg,
  input rn_thread,
  input [1:0] rn_ready,
  input rn_cfg_write,
  input [2:0] rn_cfg_addr,
  input [5:0] rn_cfg_wdata,
  output reg rn_cfg_rvalid,
  output reg [31:0] rn_cfg_rdata,
  input input_thread,
  output [7:0] reserve,
  output [11:0] flat,
  input group_load_one,
  input group_load_two,
  input [1:0] marked,
  input [1:0] fault_pulse,
  input restore_pending,
  input restore_pending_thread,
  input [$clog2(ENTRIES):0] free_count,
  input [2*$clog2(ENTRIES)+1:0] held_count
);

  localparam EW = $clog2(ENTRIES);

  localparam [2:0] ADDR_RESERVE = 3'd0;
  localparam [2:0] ADDR_FLAT = 3'd1;
  localparam [2:0] ADDR_FREE = 3'd2;
  localparam [2:0] ADDR_ALLOCS = 3'd3;
  localparam [2:0] ADDR_WAITS = 3'd4;
  localparam [2:0] ADDR_FILL_FAULTS = 3'd5;
  localparam [2:0] ADDR_RESTORES = 3'd6;
  localparam [2:0] ADDR_HELD = 3'd7;

  // packet register
  reg packet_valid;
  reg packet_write;
  reg [2:0] packet_addr;
  reg [5:0] packet_wdata;

  always @(posedge clk) begin
    if (rst) begin
      packet_valid <= 1'b0;
    end else begin
      packet_valid <= rn_valid & rn_cfg & rn_ready[rn_thread];
    end
    packet_write <= rn_cfg_write;
    packet_addr <= rn_cfg_addr;
    packet_wdata <= rn_cfg_wdata;
  end

  wire write_now = packet_valid & packet_write;
  wire read_now = packet_valid & ~packet_write;


  // status counter increments
  wire [1:0] loads = {group_load_two, group_load_one & ~group_load_two};
  wire [1:0] faults = {fault_pulse[0] & fault_pulse[1], fault_pulse[0] ^ fault_pulse[1]};

  wire [31:0] allocs_next [0:1];
  wire [31:0] waits_next [0:1];
  wire [31:0] restores_next [0:1];
  wire [31:0] faults_next;

  genvar t;
  generate
    for (t = 0; t < 2; t = t + 1) begin : gen_thread
      wire own_group = input_thread == t;
      wire own_restore = restore_pending & (restore_pending_thread == t);
      wire [1:0] allocs_step = own_group ? loads : 2'd0;

      // writable registers
      reg [3:0] reserve_value;
      reg [5:0] flat_value;

      assign reserve[4*t +: 4] = reserve_value;
      assign flat[6*t +: 6] = flat_value;

      always @(posedge clk) begin
        if (rst) begin
          reserve_value <= 4'd4;
          flat_value <= 6'd0;
        end else if (write_now & own_group) begin
          if (packet_addr == ADDR_RESERVE) begin
            reserve_value <= packet_wdata[3:0];
          end
          if (packet_addr == ADDR_FLAT) begin
            flat_value <= packet_wdata;
          end
        end
      end

      srn_status_counter u_allocs (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .step(allocs_step),
        .count_next(allocs_next[t])
      );

      srn_status_counter u_waits (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .step({1'b0, marked[t]}),
        .count_next(waits_next[t])
      );

      srn_status_counter u_restores (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .step({1'b0, own_restore}),
        .count_next(restores_next[t])
      );
    end
  endgenerate

  srn_status_counter u_fill_faults (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .step(faults),
    .count_next(faults_next)
  );

  // read
  wire [EW:0] held = input_thread ? held_count[2*EW+1:EW+1] : held_count[EW:0];
  reg [31:0] read_value;

  always @(*) begin
    case (packet_addr)
      ADDR_RESERVE: read_value = {28'd0, reserve[4*input_thread +: 4]};
      ADDR_FLAT: read_value = {26'd0, flat[6*input_thread +: 6]};
      ADDR_FREE: read_value = {{(31-EW){1'b0}}, free_count};
      ADDR_ALLOCS: read_value = allocs_next[input_thread];
      ADDR_WAITS: read_value = waits_next[input_thread];
      ADDR_FILL_FAULTS: read_value = faults_next;
      ADDR_RESTORES: read_value = restores_next[input_thread];
      ADDR_HELD: read_value = {{(31-EW){1'b0}}, held};
      default: read_value = 32'd0;
    endcase
  end

  always @(posedge clk) begin
    if (rst) begin
      rn_cfg_rvalid <= 1'b0;
      rn_cfg_rdata <= 32'd0;
    end else begin
      rn_cfg_rvalid <= read_now;
      rn_cfg_rdata <= read_now ? read_value : 32'd0;
    end
  end

endmodule
