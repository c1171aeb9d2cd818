`include "eci_defs.vh"

module eci_class_table (
  input             clk,
  input             rst_n,
  input             scan_en,

  // settings and software release
  input      [11:0] lease,
  input             release_valid,
  input      [3:0]  release_index,
  input      [3:0]  view_index,
  output reg [31:0] view_entry,

  // requests from the flag stream
  input             req_valid,
  input             req_release,
  input      [9:0]  req_dest,
  input      [7:0]  req_slice,

  // broadcast
  output reg        cast_valid,
  output reg [9:0]  cast_dest,
  output reg [3:0]  cast_class,
  output reg [2:0]  cast_slice,
  output reg        full_drop
);

  localparam BUCKETS = `ECI_BUCKETS;

  reg [BUCKETS-1:0]    entry_valid;
  reg [10*BUCKETS-1:0] entry_dest;
  reg [8*BUCKETS-1:0]  entry_mask;
  reg [12*BUCKETS-1:0] entry_lease;

  reg [9:0] tick_count;
  wire      tick;

  reg [BUCKETS-1:0] hit;
  reg [BUCKETS-1:0] owned;
  reg [BUCKETS-1:0] emptied;
  reg [BUCKETS-1:0] alloc;
  reg [BUCKETS-1:0] expired;
  reg [BUCKETS-1:0] expire_pick;
  reg [3:0]         hit_class;
  reg [3:0]         alloc_class;
  reg [9:0]         expire_dest;
  reg               free_seen;
  reg               expire_seen;

  wire       flag;
  wire       drop;
  wire       any_hit;
  wire       any_free;
  wire       any_expired;
  wire       flag_cast;
  wire       release_cast;
  wire       request_cast;
  wire       expire_now;
  wire       bank_enable;
  wire       bank_clk;
  wire [2:0] slice_index;

  integer k;
  integer j;
  integer m;
  integer n;

  // lease tick every 1024 cycles
  always @(posedge clk) begin
    if (!rst_n) begin
      tick_count <= 10'd0;
    end else begin
      tick_count <= tick_count + 10'd1;
    end
  end

  assign tick = &tick_count;

  // lookup
  always @(*) begin
    free_seen = 1'b0;
    hit_class = 4'd0;
    alloc_class = 4'd0;
    for (k = 0; k < BUCKETS; k = k + 1) begin
      hit[k] = entry_valid[k] && entry_dest[10*k +: 10] == req_dest;
      owned[k] = |(entry_mask[8*k +: 8] & req_slice);
      emptied[k] = (entry_mask[8*k +: 8] & ~req_slice) == 8'd0;
      alloc[k] = !entry_valid[k] && !free_seen;
      if (!entry_valid[k]) begin
        free_seen = 1'b1;
      end
      if (hit[k]) begin
        hit_class = k[3:0] + 4'd1;
      end
      if (alloc[k]) begin
        alloc_class = k[3:0] + 4'd1;
      end
    end
  end

  assign flag = req_valid && !req_release;
  assign any_hit = |hit;
  assign any_free = !(&entry_valid);
  assign flag_cast = flag && ((any_hit && !(|(hit & owned))) || (!any_hit && any_free));
  assign release_cast = req_valid && req_release && |(hit & emptied);
  assign request_cast = flag_cast || release_cast;
  assign drop = flag && !any_hit && !any_free;

  // expiry waits for a cycle without a request broadcast
  always @(*) begin
    expire_seen = 1'b0;
    expire_dest = 10'd0;
    for (j = 0; j < BUCKETS; j = j + 1) begin
      expired[j] = entry_valid[j] && entry_lease[12*j +: 12] == 12'd0 && !(req_valid && hit[j]);
      expire_pick[j] = expired[j] && !expire_seen;
      if (expired[j]) begin
        expire_seen = 1'b1;
      end
      if (expire_pick[j]) begin
        expire_dest = entry_dest[10*j +: 10];
      end
    end
  end

  assign any_expired = |expired;
  assign expire_now = any_expired && !request_cast;

  assign slice_index[0] = req_slice[1] || req_slice[3] || req_slice[5] || req_slice[7];
  assign slice_index[1] = req_slice[2] || req_slice[3] || req_slice[6] || req_slice[7];
  assign slice_index[2] = req_slice[4] || req_slice[5] || req_slice[6] || req_slice[7];

  // broadcast register
  always @(posedge clk) begin
    if (!rst_n) begin
      cast_valid <= 1'b0;
      cast_dest <= 10'd0;
      cast_class <= 4'd0;
      cast_slice <= 3'd0;
      full_drop <= 1'b0;
    end else begin
      cast_valid <= request_cast || expire_now;
      full_drop <= drop;
      if (request_cast) begin
        cast_dest <= req_dest;
        cast_slice <= slice_index;
        if (release_cast) begin
          cast_class <= 4'd0;
        end else if (any_hit) begin
          cast_class <= hit_class;
        end else begin
          cast_class <= alloc_class;
        end
      end else if (expire_now) begin
        cast_dest <= expire_dest;
        cast_slice <= 3'd0;
        cast_class <= 4'd0;
      end
    end
  end

  // entry bank, clocked only when something may change
  assign bank_enable = !rst_n || req_valid || release_valid || tick || any_expired;

  eci_clock_gate u_bank_gate (
    .clk     (clk),
    .enable  (bank_enable),
    .scan_en (scan_en),
    .gclk    (bank_clk)
  );

  always @(posedge bank_clk) begin
    for (m = 0; m < BUCKETS; m = m + 1) begin
      if (!rst_n) begin
        entry_valid[m] <= 1'b0;
      end else if (flag && !any_hit && alloc[m]) begin
        entry_valid[m] <= 1'b1;
      end else if (req_valid && req_release && hit[m] && emptied[m]) begin
        entry_valid[m] <= 1'b0;
      end else if (expire_now && expire_pick[m]) begin
        entry_valid[m] <= 1'b0;
      end

      if (!rst_n) begin
        entry_dest[10*m +: 10] <= 10'd0;
      end else if (flag && !any_hit && alloc[m]) begin
        entry_dest[10*m +: 10] <= req_dest;
      end

      if (!rst_n) begin
        entry_mask[8*m +: 8] <= 8'd0;
      end else if (flag && hit[m]) begin
        entry_mask[8*m +: 8] <= entry_mask[8*m +: 8] | req_slice;
      end else if (flag && !any_hit && alloc[m]) begin
        entry_mask[8*m +: 8] <= req_slice;
      end else if (req_valid && req_release && hit[m]) begin
        entry_mask[8*m +: 8] <= entry_mask[8*m +: 8] & ~req_slice;
      end

      // a flag restarts the lease even against a software release
      if (!rst_n) begin
        entry_lease[12*m +: 12] <= 12'd0;
      end else if (flag && (hit[m] || (!any_hit && alloc[m]))) begin
        entry_lease[12*m +: 12] <= lease;
      end else if (release_valid && release_index == m[3:0] && entry_valid[m]) begin
        entry_lease[12*m +: 12] <= 12'd0;
      end else if (tick && entry_valid[m] && entry_lease[12*m +: 12] != 12'd0) begin
        entry_lease[12*m +: 12] <= entry_lease[12*m +: 12] - 12'd1;
      end
    end
  end

  // entry view for the registers
  always @(*) begin
    view_entry = 32'd0;
    for (n = 0; n < BUCKETS; n = n + 1) begin
      if (view_index == n[3:0]) begin
        view_entry = {entry_valid[n], 1'b0, entry_lease[12*n +: 12], entry_mask[8*n +: 8], entry_dest[10*n +: 10]};
      end
    end
  end

endmodule
