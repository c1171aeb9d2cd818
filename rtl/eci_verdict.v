`include "eci_defs.vh"

module eci_verdict (
  input clk,
  input clear,
  input [15:0] avg_on,
  input [15:0] avg_off,
  input [7:0] count_on,
  input [11:0] renew,
  input sample_valid,
  input [9:0] sample_dest,
  input [15:0] sample_average,
  input [7:0] sample_count,
  input cast_valid,
  input [9:0] cast_dest,
  input [3:0] cast_class,
  input cast_own,
  input flag_taken,
  output reg flag_valid,
  output reg flag_release,
  output reg [9:0] flag_dest,
  output reg class_write,
  output reg [9:0] class_dest,
  output reg [3:0] class_value,
  output reg [`ECI_BUCKETS-1:0] refill,
  output reg flag_sent,
  output reg flag_dropped
);

  localparam BUCKETS = `ECI_BUCKETS;

  // pin registers
  reg cast_valid_q;
  reg [9:0] cast_dest_q;
  reg [3:0] cast_class_q;
  reg cast_own_q;
  reg taken_q;

  always @(posedge clk) begin
    if (clear) begin
      cast_valid_q <= 1'b0;
      taken_q <= 1'b0;
    end else begin
      cast_valid_q <= cast_valid;
      taken_q <= flag_taken;
    end
    cast_dest_q <= cast_dest;
    cast_class_q <= cast_class;
    cast_own_q <= cast_own;
  end

  // renewal period, units of 1,024 cycles
  reg [9:0] prescale;
  reg [11:0] periods;
  wire period_end = (prescale == 10'h3ff) & (periods >= renew - 12'd1);

  always @(posedge clk) begin
    if (clear) begin
      prescale <= 10'd0;
      periods <= 12'd0;
    end else begin
      prescale <= prescale + 10'd1;
      if (period_end) begin
        periods <= 12'd0;
      end else if (prescale == 10'h3ff) begin
        periods <= periods + 12'd1;
      end
    end
  end

  // local class table
  reg [BUCKETS-1:0] entry_valid;
  reg [BUCKETS-1:0] entry_own;
  reg [BUCKETS-1:0] entry_due;
  reg [10*BUCKETS-1:0] entry_dest;

  wire [BUCKETS-1:0] cast_holds;
  wire [BUCKETS-1:0] cast_assign;
  wire [BUCKETS-1:0] sample_found;

  genvar k;
  generate
    for (k = 0; k < BUCKETS; k = k + 1) begin : gen_entry
      localparam [3:0] CLASS = k + 1;
      assign cast_holds[k] = entry_valid[k] & (entry_dest[10*k +: 10] == cast_dest_q);
      assign cast_assign[k] = cast_valid_q & (cast_class_q == CLASS);
      assign sample_found[k] = entry_valid[k] & (entry_dest[10*k +: 10] == sample_dest);
    end
  endgenerate

  wire cast_free = cast_valid_q & (cast_class_q == 4'd0);

  // limit comparison
  wire owned = |(sample_found & entry_own);
  wire due = |(sample_found & entry_due);
  wire above_on = (sample_average >= avg_on) & (sample_count >= count_on);
  wire above_off = (sample_average >= avg_off);
  wire want_flag = sample_valid & ((above_on & ~owned) | (owned & above_off & due));
  wire want_release = sample_valid & owned & ~above_off;
  wire slot_free = ~flag_valid | taken_q;
  wire load = (want_flag | want_release) & slot_free;

  // slot register
  always @(posedge clk) begin
    if (clear) begin
      flag_valid <= 1'b0;
      flag_release <= 1'b0;
      flag_dest <= 10'd0;
      flag_sent <= 1'b0;
      flag_dropped <= 1'b0;
    end else begin
      if (load) begin
        flag_valid <= 1'b1;
        flag_release <= want_release;
        flag_dest <= sample_dest;
      end else if (taken_q) begin
        flag_valid <= 1'b0;
      end
      flag_sent <= taken_q;
      flag_dropped <= (want_flag | want_release) & ~slot_free;
    end
  end

  // broadcast into the throttle tables and buckets
  always @(posedge clk) begin
    if (clear) begin
      class_write <= 1'b0;
      refill <= {BUCKETS{1'b0}};
    end else begin
      class_write <= cast_valid_q;
      refill <= cast_assign & ~cast_holds;
    end
    class_dest <= cast_dest_q;
    class_value <= cast_class_q;
  end

  // entry update: a broadcast wins over the sample of the same cycle
  wire [BUCKETS-1:0] released = (load & want_release) ? sample_found : {BUCKETS{1'b0}};
  wire [BUCKETS-1:0] renewed = (load & want_flag) ? sample_found : {BUCKETS{1'b0}};
  wire [BUCKETS-1:0] own_kept = entry_own & ~released;
  integer e;

  always @(posedge clk) begin
    for (e = 0; e < BUCKETS; e = e + 1) begin
      if (clear) begin
        entry_valid[e] <= 1'b0;
        entry_own[e] <= 1'b0;
        entry_due[e] <= 1'b0;
      end else if (cast_assign[e]) begin
        entry_valid[e] <= 1'b1;
        entry_own[e] <= cast_own_q | (cast_holds[e] & own_kept[e]);
        entry_due[e] <= 1'b0;
      end else if (cast_free & cast_holds[e]) begin
        entry_valid[e] <= 1'b0;
        entry_own[e] <= 1'b0;
        entry_due[e] <= 1'b0;
      end else begin
        entry_own[e] <= own_kept[e];
        entry_due[e] <= period_end | (entry_due[e] & ~renewed[e]);
      end
      if (cast_assign[e]) begin
        entry_dest[10*e +: 10] <= cast_dest_q;
      end
    end
  end

endmodule
