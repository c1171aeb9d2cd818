`include "eci_defs.vh"

module eci_pacer (
  input clk,
  input clear,
  input [`ECI_BUCKETS-1:0] refill,
  input [16*`ECI_BUCKETS-1:0] rate,
  input [16*`ECI_BUCKETS-1:0] burst,
  input [25*`ECI_BUCKETS-1:0] headroom,
  input [7:0] pace_mask,
  input check,
  input [3:0] class_value,
  input [2:0] traffic_class,
  input [13:0] length,
  output paced
);

  localparam BUCKETS = `ECI_BUCKETS;
  localparam [15:0] BURST_RESET = 16'h2000;

  reg [24*BUCKETS-1:0] tokens;

  wire [BUCKETS-1:0] selected;
  wire [BUCKETS-1:0] enough;
  wire [16*BUCKETS-1:0] refilled_all;
  wire [24*BUCKETS-1:0] filled_all;
  wire [26*BUCKETS-1:0] over_all;
  wire [24*BUCKETS-1:0] kept_all;

  // refill and cap of every bucket
  genvar k;
  generate
    for (k = 0; k < BUCKETS; k = k + 1) begin : gen_bucket
      localparam [3:0] CLASS = k + 1;
      wire [23:0] level = tokens[24*k +: 24];
      wire [15:0] bucket_rate = rate[16*k +: 16];
      wire [15:0] bucket_burst = burst[16*k +: 16];
      wire [24:0] bucket_headroom = headroom[25*k +: 25];
      wire [23:0] filled = level + {8'd0, bucket_rate};

      // tokens - (burst * 256 - rate) is not negative exactly when the refill
      // reaches the cap, and it needs no adder in series
      wire [25:0] over = {2'b00, level} - {bucket_headroom[24], bucket_headroom};

      assign selected[k] = (class_value == CLASS);
      // a bucket refilled in this cycle decides on its burst
      wire enough_level = (level[23:8] >= {2'b00, length});
      wire enough_burst = (bucket_burst >= {2'b00, length});
      assign enough[k] = refill[k] ? enough_burst : enough_level;
      assign refilled_all[16*k +: 16] = bucket_burst - {2'b00, length};
      assign filled_all[24*k +: 24] = filled;
      assign over_all[26*k +: 26] = over;
      assign kept_all[24*k +: 24] = over[25] ? filled : {bucket_burst, 8'd0};
    end
  endgenerate

  // decision on the value before this cycle's update
  assign paced = check & pace_mask[traffic_class] & |(selected & ~enough);

  // only a request that its bucket decides takes tokens
  wire take = check & pace_mask[traffic_class] & ~paced;

  // bucket of the class, chosen before the grant is known
  reg [23:0] filled_class;
  reg [25:0] over_class;
  reg [15:0] burst_class;
  integer j;

  always @(*) begin
    filled_class = 24'd0;
    over_class = 26'd0;
    burst_class = 16'd0;
    for (j = 0; j < BUCKETS; j = j + 1) begin
      if (selected[j]) begin
        filled_class = filled_class | filled_all[24*j +: 24];
        over_class = over_class | over_all[26*j +: 26];
        burst_class = burst_class | burst[16*j +: 16];
      end
    end
  end

  // tokens + rate - length * 256 reaches the cap when the same difference is
  // at least length * 256, so one comparison follows the class select
  wire [15:0] drawn = filled_class[23:8] - {2'b00, length};
  wire capped = ~over_class[25] & (over_class[24:8] >= {3'b000, length});
  wire [23:0] taken_level = capped ? {burst_class, 8'd0} : {drawn, filled_class[7:0]};

  // update
  integer b;

  always @(posedge clk) begin
    for (b = 0; b < BUCKETS; b = b + 1) begin
      if (clear) begin
        tokens[24*b +: 24] <= {BURST_RESET, 8'd0};
      end else if (refill[b] & take & selected[b]) begin
        tokens[24*b +: 24] <= {refilled_all[16*b +: 16], 8'd0};
      end else if (refill[b]) begin
        tokens[24*b +: 24] <= {burst[16*b +: 16], 8'd0};
      end else if (take & selected[b]) begin
        tokens[24*b +: 24] <= taken_level;
      end else begin
        tokens[24*b +: 24] <= kept_all[24*b +: 24];
      end
    end
  end

endmodule
