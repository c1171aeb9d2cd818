`include "eci_defs.vh"

module eci_slice_regs (
  input clk,
  input scan_en,
  input core_ok,
  input bus_valid,
  input bus_write,
  input [7:0] bus_addr,
  input [31:0] bus_wdata,
  output reg bus_rvalid,
  output reg [31:0] bus_rdata,
  input [3:0] lane_grant,
  input [3:0] lane_pace,
  input [3:0] lane_ack,
  input flag_sent,
  input flag_dropped,
  output reg [15:0] avg_on,
  output reg [15:0] avg_off,
  output reg [7:0] count_on,
  output reg [3:0] shift,
  output reg [7:0] pace_mask,
  output reg [11:0] renew,
  output [16*`ECI_BUCKETS-1:0] rate,
  output [16*`ECI_BUCKETS-1:0] burst,
  output reg [25*`ECI_BUCKETS-1:0] headroom,
  output reg clear,
  output reg stop,
  output reg allow,
  output reg discard,
  output reg sweep_count,
  output reg sweep_table,
  output reg [6:0] sweep_addr,
  output reg slice_open
);

  localparam BUCKETS = `ECI_BUCKETS;

  localparam [2:0] RUN = 3'd0;
  localparam [2:0] DRAIN = 3'd1;
  localparam [2:0] CLEAR = 3'd2;
  localparam [2:0] SWEEP = 3'd3;
  localparam [2:0] QUIET = 3'd4;
  localparam [2:0] STOP = 3'd5;
  localparam [2:0] WIPE = 3'd6;

  // bus pin registers
  reg access_valid;
  reg access_write;
  reg [7:0] access_addr;
  reg [15:0] access_data;

  always @(posedge clk) begin
    if (clear) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= bus_valid;
    end
    access_write <= bus_write;
    access_addr <= bus_addr;
    access_data <= bus_wdata[15:0];
  end

  wire write = access_valid & access_write;
  wire read = access_valid & ~access_write;
  wire count_clear = write & (access_addr == 8'h06) & access_data[0];

  // core reset and count clear sequencer
  reg [15:0] reset_held;
  reg [2:0] state;
  reg [11:0] ticks;
  reg [2:0] next_state;
  reg [11:0] next_ticks;

  always @(*) begin
    next_state = state;
    next_ticks = ticks + 12'd1;
    case (state)
      RUN: begin
        next_ticks = 12'd0;
        if (count_clear) begin
          next_state = STOP;
        end
      end
      DRAIN: begin
        if (ticks == 12'd11) begin
          next_state = CLEAR;
        end
      end
      CLEAR: begin
        next_ticks = 12'd0;
        if (core_ok) begin
          next_state = SWEEP;
        end
      end
      SWEEP: begin
        if (ticks == 12'd127) begin
          next_state = QUIET;
          next_ticks = 12'd0;
        end
      end
      QUIET: begin
        if (ticks == 12'd4095) begin
          next_state = RUN;
        end
      end
      STOP: begin
        if (ticks == 12'd4) begin
          next_state = WIPE;
          next_ticks = 12'd0;
        end
      end
      WIPE: begin
        if (ticks == 12'd127) begin
          next_state = RUN;
        end
      end
      default: begin
        next_state = DRAIN;
        next_ticks = 12'd0;
      end
    endcase
    if (!core_ok && (state != DRAIN) && (state != CLEAR)) begin
      next_state = DRAIN;
      next_ticks = 12'd0;
    end

    // a reset held for 16 cycles clears from any state, so a power-up from
    // unknown flops is cleared in four-state simulation too
    if (&reset_held) begin
      next_state = CLEAR;
      next_ticks = 12'd0;
    end
  end

  always @(posedge clk) begin
    reset_held <= {reset_held[14:0], ~core_ok};
    state <= next_state;
    ticks <= next_ticks;
    clear <= (next_state == CLEAR);
    stop <= (next_state == CLEAR) | (next_state == SWEEP) | (next_state == STOP) | (next_state == WIPE);
    allow <= (next_state == RUN);
    discard <= (next_state == QUIET);
    sweep_count <= (next_state == SWEEP) | (next_state == WIPE);
    sweep_table <= (next_state == SWEEP);
    sweep_addr <= next_ticks[6:0];
    slice_open <= (next_state == QUIET) | (next_state == RUN) | (next_state == STOP) | (next_state == WIPE);
  end

  wire clearing = (state == STOP) | (state == WIPE);

  // limit registers
  wire avg_on_clk;
  wire avg_off_clk;
  wire count_on_clk;
  wire shift_clk;
  wire pace_mask_clk;
  wire renew_clk;

  eci_clock_gate u_avg_on_gate (
    .clk(clk),
    .enable(clear | (write & (access_addr == 8'h00))),
    .scan_en(scan_en),
    .gclk(avg_on_clk)
  );

  eci_clock_gate u_avg_off_gate (
    .clk(clk),
    .enable(clear | (write & (access_addr == 8'h01))),
    .scan_en(scan_en),
    .gclk(avg_off_clk)
  );

  eci_clock_gate u_count_on_gate (
    .clk(clk),
    .enable(clear | (write & (access_addr == 8'h02))),
    .scan_en(scan_en),
    .gclk(count_on_clk)
  );

  eci_clock_gate u_shift_gate (
    .clk(clk),
    .enable(clear | (write & (access_addr == 8'h03))),
    .scan_en(scan_en),
    .gclk(shift_clk)
  );

  eci_clock_gate u_pace_mask_gate (
    .clk(clk),
    .enable(clear | (write & (access_addr == 8'h04))),
    .scan_en(scan_en),
    .gclk(pace_mask_clk)
  );

  // a write of 0 to RENEW is ignored
  eci_clock_gate u_renew_gate (
    .clk(clk),
    .enable(clear | (write & (access_addr == 8'h05) & (access_data[11:0] != 12'd0))),
    .scan_en(scan_en),
    .gclk(renew_clk)
  );

  always @(posedge avg_on_clk) begin
    avg_on <= clear ? 16'h1000 : access_data[15:0];
  end

  always @(posedge avg_off_clk) begin
    avg_off <= clear ? 16'h0800 : access_data[15:0];
  end

  always @(posedge count_on_clk) begin
    count_on <= clear ? 8'd32 : access_data[7:0];
  end

  always @(posedge shift_clk) begin
    shift <= clear ? 4'd3 : access_data[3:0];
  end

  always @(posedge pace_mask_clk) begin
    pace_mask <= clear ? 8'hff : access_data[7:0];
  end

  always @(posedge renew_clk) begin
    renew <= clear ? 12'd32 : access_data[11:0];
  end

  // bucket configuration
  genvar k;
  generate
    for (k = 0; k < BUCKETS; k = k + 1) begin : gen_bucket
      localparam [7:0] RATE_ADDR = 8'h10 + k;
      localparam [7:0] BURST_ADDR = 8'h20 + k;
      wire rate_clk;
      wire burst_clk;
      reg [15:0] rate_value;
      reg [15:0] burst_value;

      assign rate[16*k +: 16] = rate_value;
      assign burst[16*k +: 16] = burst_value;

      eci_clock_gate u_rate_gate (
        .clk(clk),
        .enable(clear | (write & (access_addr == RATE_ADDR))),
        .scan_en(scan_en),
        .gclk(rate_clk)
      );

      eci_clock_gate u_burst_gate (
        .clk(clk),
        .enable(clear | (write & (access_addr == BURST_ADDR))),
        .scan_en(scan_en),
        .gclk(burst_clk)
      );

      always @(posedge rate_clk) begin
        rate_value <= clear ? 16'h0400 : access_data[15:0];
      end

      always @(posedge burst_clk) begin
        burst_value <= clear ? 16'h2000 : access_data[15:0];
      end
    end
  endgenerate

  // burst * 256 - rate of every bucket, taken out of the bucket loop
  integer h;

  always @(posedge clk) begin
    for (h = 0; h < BUCKETS; h = h + 1) begin
      headroom[25*h +: 25] <= {1'b0, burst[16*h +: 16], 8'd0} - {9'd0, rate[16*h +: 16]};
    end
  end

  // event counters
  function [2:0] ones;
    input [3:0] bits;
    begin
      ones = {2'b00, bits[0]} + {2'b00, bits[1]} + {2'b00, bits[2]} + {2'b00, bits[3]};
    end
  endfunction

  // steps are registered to keep the sum out of the counter's cycle
  reg [2:0] grant_step;
  reg [2:0] pace_step;
  reg [2:0] ack_step;
  reg [2:0] event_step;
  reg sent_step;
  reg dropped_step;

  always @(posedge clk) begin
    if (clear) begin
      grant_step <= 3'd0;
      pace_step <= 3'd0;
      ack_step <= 3'd0;
      event_step <= 3'd0;
      sent_step <= 1'b0;
      dropped_step <= 1'b0;
    end else begin
      grant_step <= ones(lane_grant);
      pace_step <= ones(lane_pace);
      ack_step <= ones(lane_ack);
      event_step <= ones(lane_grant | lane_pace | lane_ack);
      sent_step <= flag_sent;
      dropped_step <= flag_dropped;
    end
  end

  reg [31:0] events;
  reg [31:0] grants;
  reg [31:0] paces;
  reg [31:0] acks;
  reg [31:0] flags_sent;
  reg [31:0] flag_drops;
  wire events_clk;
  wire grants_clk;
  wire paces_clk;
  wire acks_clk;
  wire flags_sent_clk;
  wire flag_drops_clk;

  eci_clock_gate u_events_gate (
    .clk(clk),
    .enable(clear | (event_step != 3'd0)),
    .scan_en(scan_en),
    .gclk(events_clk)
  );

  eci_clock_gate u_grants_gate (
    .clk(clk),
    .enable(clear | (grant_step != 3'd0)),
    .scan_en(scan_en),
    .gclk(grants_clk)
  );

  eci_clock_gate u_paces_gate (
    .clk(clk),
    .enable(clear | (pace_step != 3'd0)),
    .scan_en(scan_en),
    .gclk(paces_clk)
  );

  eci_clock_gate u_acks_gate (
    .clk(clk),
    .enable(clear | (ack_step != 3'd0)),
    .scan_en(scan_en),
    .gclk(acks_clk)
  );

  eci_clock_gate u_flags_sent_gate (
    .clk(clk),
    .enable(clear | sent_step),
    .scan_en(scan_en),
    .gclk(flags_sent_clk)
  );

  eci_clock_gate u_flag_drops_gate (
    .clk(clk),
    .enable(clear | dropped_step),
    .scan_en(scan_en),
    .gclk(flag_drops_clk)
  );

  always @(posedge events_clk) begin
    events <= clear ? 32'd0 : events + {29'd0, event_step};
  end

  always @(posedge grants_clk) begin
    grants <= clear ? 32'd0 : grants + {29'd0, grant_step};
  end

  always @(posedge paces_clk) begin
    paces <= clear ? 32'd0 : paces + {29'd0, pace_step};
  end

  always @(posedge acks_clk) begin
    acks <= clear ? 32'd0 : acks + {29'd0, ack_step};
  end

  always @(posedge flags_sent_clk) begin
    flags_sent <= clear ? 32'd0 : flags_sent + 32'd1;
  end

  always @(posedge flag_drops_clk) begin
    flag_drops <= clear ? 32'd0 : flag_drops + 32'd1;
  end

  // read path: select, then the output register
  reg [31:0] read_value;
  integer b;

  always @(*) begin
    read_value = 32'd0;
    case (access_addr)
      8'h00: read_value = {16'd0, avg_on};
      8'h01: read_value = {16'd0, avg_off};
      8'h02: read_value = {24'd0, count_on};
      8'h03: read_value = {28'd0, shift};
      8'h04: read_value = {24'd0, pace_mask};
      8'h05: read_value = {20'd0, renew};
      8'h07: read_value = {31'd0, clearing};
      8'h30: read_value = events;
      8'h31: read_value = grants;
      8'h32: read_value = paces;
      8'h33: read_value = acks;
      8'h34: read_value = flags_sent;
      8'h35: read_value = flag_drops;
      default: read_value = 32'd0;
    endcase
    for (b = 0; b < BUCKETS; b = b + 1) begin
      if ((access_addr[7:4] == 4'h1) && (access_addr[3:0] == b[3:0])) begin
        read_value = {16'd0, rate[16*b +: 16]};
      end
      if ((access_addr[7:4] == 4'h2) && (access_addr[3:0] == b[3:0])) begin
        read_value = {16'd0, burst[16*b +: 16]};
      end
    end
  end

  // rdata stays 0 outside a read, because the slices' data are ORed
  reg read_valid;
  reg [31:0] read_data;

  always @(posedge clk) begin
    if (clear) begin
      read_valid <= 1'b0;
      read_data <= 32'd0;
      bus_rvalid <= 1'b0;
      bus_rdata <= 32'd0;
    end else begin
      read_valid <= read;
      read_data <= read ? read_value : 32'd0;
      bus_rvalid <= read_valid;
      bus_rdata <= read_data;
    end
  end

endmodule
