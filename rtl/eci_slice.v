`include "eci_defs.vh"

module eci_slice (
  input clk,
  input egr_clk,
  input core_rst_clk_n,
  input core_rst_egr_n,
  input egr_rst_clk_n,
  input egr_rst_egr_n,
  input scan_en,
  input [4:0] scan_in,
  output [4:0] scan_out,
  input [3:0] req_valid,
  input [127:0] req_data,
  output [3:0] req_ready,
  output [3:0] gnt_valid,
  output [3:0] gnt_pace,
  output [39:0] gnt_dest,
  output [63:0] gnt_stamp,
  input [3:0] ack_valid,
  input [127:0] ack_data,
  output [3:0] ack_ready,
  input bus_valid,
  input bus_write,
  input [7:0] bus_addr,
  input [31:0] bus_wdata,
  output bus_rvalid,
  output [31:0] bus_rdata,
  output flag_valid,
  output flag_release,
  output [9:0] flag_dest,
  input flag_taken,
  input cast_valid,
  input [9:0] cast_dest,
  input [3:0] cast_class,
  input cast_own
);

  localparam BUCKETS = `ECI_BUCKETS;

  // scan is stitched after synthesis
  assign scan_out = 5'd0;

  // reset pin registers
  reg core_ok_clk;
  reg egr_ok_clk;
  reg core_ok_egr;
  reg egr_ok_egr;

  always @(posedge clk) begin
    core_ok_clk <= core_rst_clk_n;
    egr_ok_clk <= egr_rst_clk_n;
  end

  always @(posedge egr_clk) begin
    core_ok_egr <= core_rst_egr_n;
    egr_ok_egr <= egr_rst_egr_n;
  end

  wire reset_clk = ~(core_ok_clk & egr_ok_clk);
  wire reset_egr = ~(core_ok_egr & egr_ok_egr);

  // resets held for 32 cycles, which end every FIFO flush
  reg [31:0] reset_clk_held;
  reg [31:0] reset_egr_held;

  always @(posedge clk) begin
    reset_clk_held <= {reset_clk_held[30:0], reset_clk};
  end

  always @(posedge egr_clk) begin
    reset_egr_held <= {reset_egr_held[30:0], reset_egr};
  end

  wire reset_clk_long = &reset_clk_held;
  wire reset_egr_long = &reset_egr_held;

  // registers and sequencer
  wire [15:0] avg_on;
  wire [15:0] avg_off;
  wire [7:0] count_on;
  wire [3:0] shift;
  wire [7:0] pace_mask;
  wire [11:0] renew;
  wire [16*BUCKETS-1:0] rate;
  wire [16*BUCKETS-1:0] burst;
  wire [25*BUCKETS-1:0] headroom;
  wire clear;
  wire stop;
  wire allow;
  wire discard;
  wire sweep_count;
  wire sweep_table;
  wire [6:0] sweep_addr;
  wire slice_open;
  wire flag_sent;
  wire flag_dropped;
  wire [3:0] sample_valid;
  wire [39:0] sample_dest;
  wire [63:0] sample_delay;
  wire [31:0] sample_count;

  eci_slice_regs u_regs (
    .clk(clk),
    .scan_en(scan_en),
    .core_ok(core_ok_clk),
    .bus_valid(bus_valid),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_rvalid(bus_rvalid),
    .bus_rdata(bus_rdata),
    .lane_grant(gnt_valid & ~gnt_pace),
    .lane_pace(gnt_valid & gnt_pace),
    .lane_ack(sample_valid),
    .flag_sent(flag_sent),
    .flag_dropped(flag_dropped),
    .avg_on(avg_on),
    .avg_off(avg_off),
    .count_on(count_on),
    .shift(shift),
    .pace_mask(pace_mask),
    .renew(renew),
    .rate(rate),
    .burst(burst),
    .headroom(headroom),
    .clear(clear),
    .stop(stop),
    .allow(allow),
    .discard(discard),
    .sweep_count(sweep_count),
    .sweep_table(sweep_table),
    .sweep_addr(sweep_addr),
    .slice_open(slice_open)
  );

  wire [15:0] stamp;

  eci_stamp u_stamp (
    .clk(clk),
    .clear(clear),
    .stamp(stamp)
  );

  // slice state seen in the egress domain
  wire slice_open_egr;

  eci_sync #(.WIDTH(1)) u_open_sync (
    .clk(egr_clk),
    .rst_n(1'b1),
    .d(slice_open),
    .q(slice_open_egr)
  );

  // class broadcast and verdict
  wire class_write;
  wire [9:0] class_dest;
  wire [3:0] class_value;
  wire [BUCKETS-1:0] refill;
  wire result_valid;
  wire [9:0] result_dest;
  wire [15:0] result_average;
  wire [7:0] result_count;

  eci_verdict u_verdict (
    .clk(clk),
    .clear(clear),
    .avg_on(avg_on),
    .avg_off(avg_off),
    .count_on(count_on),
    .renew(renew),
    .sample_valid(result_valid),
    .sample_dest(result_dest),
    .sample_average(result_average),
    .sample_count(result_count),
    .cast_valid(cast_valid),
    .cast_dest(cast_dest),
    .cast_class(cast_class),
    .cast_own(cast_own),
    .flag_taken(flag_taken),
    .flag_valid(flag_valid),
    .flag_release(flag_release),
    .flag_dest(flag_dest),
    .class_write(class_write),
    .class_dest(class_dest),
    .class_value(class_value),
    .refill(refill),
    .flag_sent(flag_sent),
    .flag_dropped(flag_dropped)
  );

  // lanes
  wire lane_allow = allow & core_ok_clk;

  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : gen_lane
      wire ack_avail;
      wire ack_avail_next;
      wire [31:0] ack_head;
      wire ack_pop;

      eci_ack_fifo u_fifo (
        .clk(clk),
        .egr_clk(egr_clk),
        .scan_en(scan_en),
        .reset_clk(reset_clk),
        .reset_egr(reset_egr),
        .reset_clk_long(reset_clk_long),
        .reset_egr_long(reset_egr_long),
        .slice_open(slice_open_egr),
        .ack_valid(ack_valid[p]),
        .ack_data(ack_data[32*p +: 32]),
        .ack_ready(ack_ready[p]),
        .pop(ack_pop),
        .avail(ack_avail),
        .avail_next(ack_avail_next),
        .head(ack_head)
      );

      eci_lane u_lane (
        .clk(clk),
        .scan_en(scan_en),
        .clear(clear),
        .stop(stop),
        .allow(lane_allow),
        .discard(discard),
        .sweep_count(sweep_count),
        .sweep_throttle(sweep_table),
        .sweep_addr(sweep_addr),
        .stamp(stamp),
        .pace_mask(pace_mask),
        .rate(rate),
        .burst(burst),
        .headroom(headroom),
        .refill(refill),
        .class_write(class_write),
        .class_dest(class_dest),
        .class_value(class_value),
        .req_valid(req_valid[p]),
        .req_data(req_data[32*p +: 27]),
        .req_ready(req_ready[p]),
        .gnt_valid(gnt_valid[p]),
        .gnt_pace(gnt_pace[p]),
        .gnt_dest(gnt_dest[10*p +: 10]),
        .gnt_stamp(gnt_stamp[16*p +: 16]),
        .ack_avail(ack_avail),
        .ack_avail_next(ack_avail_next),
        .ack_head(ack_head),
        .ack_pop(ack_pop),
        .sample_valid(sample_valid[p]),
        .sample_dest(sample_dest[10*p +: 10]),
        .sample_delay(sample_delay[16*p +: 16]),
        .sample_count(sample_count[8*p +: 8])
      );
    end
  endgenerate

  // delay averages
  eci_delay u_delay (
    .clk(clk),
    .clear(clear),
    .sweep(sweep_table),
    .sweep_addr(sweep_addr),
    .shift(shift),
    .sample_valid(sample_valid),
    .sample_dest(sample_dest),
    .sample_delay(sample_delay),
    .sample_count(sample_count),
    .result_valid(result_valid),
    .result_dest(result_dest),
    .result_average(result_average),
    .result_count(result_count)
  );

endmodule
