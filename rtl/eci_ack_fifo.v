module eci_ack_fifo (
  input clk,
  input egr_clk,
  input scan_en,
  input reset_clk,
  input reset_egr,
  input reset_clk_long,
  input reset_egr_long,
  input slice_open,
  input ack_valid,
  input [31:0] ack_data,
  output reg ack_ready,
  input pop,
  output reg avail,
  output avail_next,
  output [31:0] head
);

  localparam [1:0] OPEN = 2'd0;
  localparam [1:0] FREEZE = 2'd1;
  localparam [1:0] FLUSH = 2'd2;

  function [3:0] from_gray;
    input [3:0] value;
    begin
      from_gray[3] = value[3];
      from_gray[2] = value[3] ^ value[2];
      from_gray[1] = value[3] ^ value[2] ^ value[1];
      from_gray[0] = value[3] ^ value[2] ^ value[1] ^ value[0];
    end
  endfunction

  // write side reset handling
  reg [1:0] write_state;
  reg [3:0] write_ticks;

  always @(posedge egr_clk) begin
    case (write_state)
      OPEN: begin
        write_ticks <= 4'd0;
        if (reset_egr) begin
          write_state <= FREEZE;
        end
      end
      FREEZE: begin
        write_ticks <= write_ticks + 4'd1;
        if (write_ticks == 4'd15) begin
          write_state <= FLUSH;
        end
      end
      FLUSH: begin
        if (write_ticks != 4'd15) begin
          write_ticks <= write_ticks + 4'd1;
        end else if (!reset_egr) begin
          write_state <= OPEN;
        end
      end
      default: begin
        write_state <= FREEZE;
        write_ticks <= 4'd0;
      end
    endcase

    // a long reset ends in a finished flush from any state
    if (reset_egr_long) begin
      write_state <= FLUSH;
      write_ticks <= 4'd15;
    end
  end

  wire write_open = (write_state == OPEN);
  wire write_flush = (write_state == FLUSH);

  // write side
  reg in_valid;
  reg [31:0] in_data;
  reg [3:0] write_ptr;
  reg [3:0] write_gray;
  wire [3:0] read_gray;
  wire [3:0] read_gray_egr;

  eci_sync #(.WIDTH(4)) u_read_sync (
    .clk(egr_clk),
    .rst_n(~write_flush),
    .d(read_gray),
    .q(read_gray_egr)
  );

  wire write_now = in_valid & write_open;
  wire [3:0] write_ptr_next = write_ptr + {3'b000, write_now};
  wire [3:0] write_gray_next = write_ptr_next ^ {1'b0, write_ptr_next[3:1]};
  wire [3:0] used = write_ptr - from_gray(read_gray_egr);
  wire [4:0] committed = {1'b0, used} + {4'd0, in_valid} + {4'd0, ack_ready};

  always @(posedge egr_clk) begin
    in_data <= ack_data;
    if (!write_open) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ack_valid & ack_ready;
    end
    if (write_flush) begin
      write_ptr <= 4'd0;
      write_gray <= 4'd0;
      ack_ready <= 1'b0;
    end else begin
      write_ptr <= write_ptr_next;
      write_gray <= write_gray_next;
      ack_ready <= write_open & ~reset_egr & slice_open & (committed <= 5'd7);
    end
  end

  // storage
  wire [255:0] words;

  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : gen_word
      localparam [2:0] SLOT = i;
      wire word_clk;
      reg [31:0] word;

      assign words[32*i +: 32] = word;

      eci_clock_gate u_word_gate (
        .clk(egr_clk),
        .enable(write_now & (write_ptr[2:0] == SLOT)),
        .scan_en(scan_en),
        .gclk(word_clk)
      );

      always @(posedge word_clk) begin
        word <= in_data;
      end
    end
  endgenerate

  // read side reset handling
  reg [1:0] read_state;
  reg [3:0] read_ticks;

  always @(posedge clk) begin
    case (read_state)
      OPEN: begin
        read_ticks <= 4'd0;
        if (reset_clk) begin
          read_state <= FREEZE;
        end
      end
      FREEZE: begin
        read_ticks <= read_ticks + 4'd1;
        if (read_ticks == 4'd15) begin
          read_state <= FLUSH;
        end
      end
      FLUSH: begin
        if (read_ticks != 4'd15) begin
          read_ticks <= read_ticks + 4'd1;
        end else if (!reset_clk) begin
          read_state <= OPEN;
        end
      end
      default: begin
        read_state <= FREEZE;
        read_ticks <= 4'd0;
      end
    endcase

    // a long reset ends in a finished flush from any state
    if (reset_clk_long) begin
      read_state <= FLUSH;
      read_ticks <= 4'd15;
    end
  end

  wire read_open = (read_state == OPEN) & ~reset_clk;
  wire read_flush = (read_state == FLUSH);

  // read side
  reg [3:0] read_ptr;
  reg [3:0] read_gray_q;
  wire [3:0] write_gray_clk;

  eci_sync #(.WIDTH(4)) u_write_sync (
    .clk(clk),
    .rst_n(~read_flush),
    .d(write_gray),
    .q(write_gray_clk)
  );

  wire [3:0] read_ptr_next = read_ptr + {3'b000, pop & read_open};
  wire [3:0] read_gray_next = read_ptr_next ^ {1'b0, read_ptr_next[3:1]};

  assign avail_next = read_open & (from_gray(write_gray_clk) != read_ptr_next);
  assign read_gray = read_gray_q;
  assign head = words[{read_ptr[2:0], 5'b00000} +: 32];

  always @(posedge clk) begin
    avail <= avail_next;
    if (read_flush) begin
      read_ptr <= 4'd0;
      read_gray_q <= 4'd0;
    end else begin
      read_ptr <= read_ptr_next;
      read_gray_q <= read_gray_next;
    end
  end

endmodule
