`include "eci_defs.vh"

module eci_lane (
  input clk,
  input scan_en,
  input clear,
  input stop,
  input allow,
  input discard,
  input sweep_count,
  input sweep_throttle,
  input [6:0] sweep_addr,
  input [15:0] stamp,
  input [7:0] pace_mask,
  input [16*`ECI_BUCKETS-1:0] rate,
  input [16*`ECI_BUCKETS-1:0] burst,
  input [25*`ECI_BUCKETS-1:0] headroom,
  input [`ECI_BUCKETS-1:0] refill,
  input class_write,
  input [9:0] class_dest,
  input [3:0] class_value,
  input req_valid,
  input [26:0] req_data,
  output reg req_ready,
  output reg gnt_valid,
  output reg gnt_pace,
  output reg [9:0] gnt_dest,
  output reg [15:0] gnt_stamp,
  input ack_avail,
  input ack_avail_next,
  input [31:0] ack_head,
  output ack_pop,
  output reg sample_valid,
  output reg [9:0] sample_dest,
  output reg [15:0] sample_delay,
  output reg [7:0] sample_count
);

  // request pin register and waiting entry
  reg in_valid;
  reg [26:0] in_data;
  reg held_valid;
  reg [26:0] held_data;

  always @(posedge clk) begin
    in_data <= req_data;
    if (clear) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= req_valid & req_ready;
    end
  end

  // event selection
  reg hold;
  reg last_ack;

  wire head_valid = held_valid | in_valid;
  wire [26:0] head = held_valid ? held_data : in_data;
  wire request_waiting = head_valid & ~hold;
  wire ack_waiting = ack_avail & ~hold;
  wire take_ack = ack_waiting & (~request_waiting | ~last_ack);
  wire take_request = request_waiting & ~take_ack;

  assign ack_pop = take_ack;

  always @(posedge clk) begin
    hold <= stop;
    if (clear) begin
      held_valid <= 1'b0;
      last_ack <= 1'b0;
    end else begin
      held_valid <= head_valid & ~take_request;
      if (take_ack | take_request) begin
        last_ack <= take_ack;
      end
    end
    if (!held_valid) begin
      held_data <= in_data;
    end
  end

  // ready for the next edge only if a request taken then is selected at once,
  // or one cycle later when the acknowledgment has its turn first
  wire remain = head_valid & ~take_request;
  wire last_ack_next = (take_ack | take_request) ? take_ack : last_ack;
  wire request_turn_next = ~stop & ~(ack_avail_next & ~last_ack_next);
  wire ready_next = allow & (~(remain | req_ready) | request_turn_next);

  always @(posedge clk) begin
    if (clear) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= ready_next;
    end
  end

  // stage 2 registers
  reg s2_valid;
  reg s2_ack;
  reg [9:0] s2_dest;
  reg [21:0] s2_payload;

  always @(posedge clk) begin
    if (clear) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= take_request | (take_ack & ~discard);
    end
    s2_ack <= take_ack;
    s2_dest <= take_ack ? ack_head[9:0] : head[9:0];
    s2_payload <= take_ack ? ack_head[31:10] : {5'd0, head[26:10]};
  end

  // throttle table
  reg w0_valid;
  reg [9:0] w0_dest;
  reg [3:0] w0_class;
  wire [63:0] throttle_word;
  wire [63:0] nibble_mask = {60'd0, 4'hf} << {class_dest[3:0], 2'b00};

  always @(posedge clk) begin
    if (clear) begin
      w0_valid <= 1'b0;
    end else begin
      w0_valid <= class_write;
    end
    w0_dest <= class_dest;
    w0_class <= class_value;
  end

  eci_ram_64x64 u_throttle (
    .clk(clk),
    .ren(take_request),
    .raddr(head[9:4]),
    .rdata(throttle_word),
    .wen(class_write | sweep_throttle),
    .waddr(sweep_throttle ? sweep_addr[5:0] : class_dest[9:4]),
    .wdata(sweep_throttle ? 64'd0 : {16{class_value}}),
    .wmask(sweep_throttle ? {64{1'b1}} : nibble_mask)
  );

  // class of the request, newest write first
  wire [3:0] stored_class = throttle_word[{s2_dest[3:0], 2'b00} +: 4];
  wire class_hit1 = class_write & (class_dest == s2_dest);
  wire class_hit2 = w0_valid & (w0_dest == s2_dest);
  wire [3:0] s2_class = class_hit1 ? class_value : (class_hit2 ? w0_class : stored_class);

  wire paced;

  eci_pacer u_pacer (
    .clk(clk),
    .clear(clear),
    .refill(refill),
    .rate(rate),
    .burst(burst),
    .headroom(headroom),
    .pace_mask(pace_mask),
    .check(s2_valid & ~s2_ack),
    .class_value(s2_class),
    .traffic_class(s2_payload[2:0]),
    .length(s2_payload[16:3]),
    .paced(paced)
  );

  // stage 3 registers
  reg s3_valid;
  reg s3_ack;
  reg s3_pace;
  reg [9:0] s3_dest;
  reg [21:0] s3_payload;

  always @(posedge clk) begin
    if (clear) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
    s3_ack <= s2_ack;
    s3_pace <= paced;
    s3_dest <= s2_dest;
    s3_payload <= s2_payload;
  end

  // count table
  reg res1_valid;
  reg [9:0] res1_dest;
  reg [7:0] res1_count;
  reg res2_valid;
  reg [9:0] res2_dest;
  reg [7:0] res2_count;
  wire [63:0] count_word;
  wire [63:0] byte_mask = {56'd0, 8'hff} << {res1_dest[2:0], 3'b000};

  eci_ram_128x64 u_count (
    .clk(clk),
    .ren(s2_valid),
    .raddr(s2_dest[9:3]),
    .rdata(count_word),
    .wen(res1_valid | sweep_count),
    .waddr(sweep_count ? sweep_addr : res1_dest[9:3]),
    .wdata(sweep_count ? 64'd0 : {8{res1_count}}),
    .wmask(sweep_count ? {64{1'b1}} : byte_mask)
  );

  // count update, newest result first
  wire [7:0] stored_count = count_word[{s3_dest[2:0], 3'b000} +: 8];
  wire count_hit1 = res1_valid & (res1_dest == s3_dest);
  wire count_hit2 = res2_valid & (res2_dest == s3_dest);
  wire [7:0] count_now = count_hit1 ? res1_count : (count_hit2 ? res2_count : stored_count);
  wire [7:0] count_up = (count_now == 8'hff) ? 8'hff : count_now + 8'd1;
  wire [8:0] count_diff = {1'b0, count_now} - {3'b000, s3_payload[21:16]};
  wire [7:0] count_down = count_diff[8] ? 8'd0 : count_diff[7:0];
  wire [7:0] count_next = s3_ack ? count_down : count_up;

  always @(posedge clk) begin
    if (clear | sweep_count) begin
      res1_valid <= 1'b0;
      res2_valid <= 1'b0;
    end else begin
      res1_valid <= s3_valid & ~s3_pace;
      res2_valid <= res1_valid;
    end
    res1_dest <= s3_dest;
    res1_count <= count_next;
    res2_dest <= res1_dest;
    res2_count <= res1_count;
  end

  // answer registers
  wire answer = s3_valid & ~s3_ack;
  wire answer_clk;

  eci_clock_gate u_answer_gate (
    .clk(clk),
    .enable(answer | clear),
    .scan_en(scan_en),
    .gclk(answer_clk)
  );

  always @(posedge clk) begin
    if (clear) begin
      gnt_valid <= 1'b0;
    end else begin
      gnt_valid <= answer;
    end
  end

  always @(posedge answer_clk) begin
    if (clear) begin
      gnt_pace <= 1'b0;
      gnt_dest <= 10'd0;
      gnt_stamp <= 16'd0;
    end else begin
      gnt_pace <= s3_pace;
      gnt_dest <= s3_dest;
      gnt_stamp <= stamp;
    end
  end

  // delay sample of an applied acknowledgment
  always @(posedge clk) begin
    if (clear) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= s3_valid & s3_ack;
    end
    sample_dest <= s3_dest;
    sample_delay <= stamp - s3_payload[15:0];
    sample_count <= count_next;
  end

endmodule
