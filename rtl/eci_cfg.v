`include "eci_defs.vh"

module eci_cfg (
  input             clk,
  input             rst_n,
  input             scan_en,

  // configuration stream
  input             cfg_valid,
  input      [31:0] cfg_data,
  output reg        cfg_ready,

  // response stream
  output reg        rsp_valid,
  output reg [31:0] rsp_data,
  input             rsp_ready,

  // register bus toward the slices
  output reg        bus_valid,
  output reg        bus_write,
  output reg [3:0]  bus_target,
  output reg [7:0]  bus_addr,
  output reg [31:0] bus_wdata,
  input             bus_rvalid,
  input      [31:0] bus_rdata,

  // class table
  output reg [11:0] lease,
  output reg [3:0]  ct_index,
  output reg        ct_release_valid,
  output reg [3:0]  ct_release_index,
  input      [31:0] ct_entry,
  input             flag_event,
  input             full_event,
  input             cast_event
);

  localparam BUCKETS = `ECI_BUCKETS;

  localparam [31:0] ID_VALUE = 32'hEC100000 + BUCKETS;
  localparam [31:0] SYNC_WORD = 32'hFFFFFFFF;
  localparam [3:0]  TABLE_SIZE = BUCKETS;
  localparam [7:0]  RATE_END = 8'h10 + BUCKETS;
  localparam [7:0]  BURST_END = 8'h20 + BUCKETS;

  // the slices leave reset on the same cycle as this logic and sweep their
  // tables for 128 cycles, so configuration waits for them with some margin
  localparam [7:0]  SWEEP_CYCLES = 8'd136;

  // a slice write is answered once slice 7 has held it as long as a read
  // takes there, so later events see the new value in every slice
  localparam [3:0]  WRITE_WAIT = 4'd11;

  localparam [3:0] OP_READ = 4'd1;
  localparam [3:0] OP_WRITE = 4'd2;
  localparam [3:0] TARGET_ALL = 4'd8;
  localparam [3:0] TARGET_TOP = 4'd15;

  localparam [2:0] S_SWEEP = 3'd0;
  localparam [2:0] S_IDLE = 3'd1;
  localparam [2:0] S_DATA = 3'd2;
  localparam [2:0] S_CHECK = 3'd3;
  localparam [2:0] S_EXEC = 3'd4;
  localparam [2:0] S_WAIT = 3'd5;
  localparam [2:0] S_REPLY = 3'd6;

  reg [2:0]  state;
  reg [7:0]  sweep_count;
  reg        framed;
  reg [1:0]  sync_count;
  reg [31:0] header;
  reg [31:0] wdata;
  reg        error;
  reg [3:0]  wait_count;
  reg [31:0] rdata;
  reg [2:0]  rsp_count;
  reg        preamble_done;
  reg [31:0] flags_count;
  reg [31:0] full_count;
  reg [31:0] casts_count;
  reg [31:0] errors_count;
  reg [31:0] top_value;

  wire [3:0]  opcode;
  wire [3:0]  target;
  wire [7:0]  addr;
  wire        is_read;
  wire        is_write;
  wire        to_top;
  wire        to_slice;
  wire        to_all;
  wire        slice_read_ok;
  wire        slice_write_ok;
  wire        top_read_ok;
  wire        top_write_ok;
  wire        access_ok;
  wire        word_in;
  wire        word_sync;
  wire        word_write;
  wire        top_write;
  wire        reply_start;
  wire        reply_done;
  wire [31:0] reply_header;
  wire        packet_clk;
  wire        bank_clk;
  wire        bus_clk;
  wire        flags_clk;
  wire        full_clk;
  wire        casts_clk;
  wire        errors_clk;

  // header fields
  assign opcode = header[31:28];
  assign target = header[27:24];
  assign addr = header[23:16];
  assign is_read = opcode == OP_READ;
  assign is_write = opcode == OP_WRITE;
  assign to_top = target == TARGET_TOP;
  assign to_slice = target < TARGET_ALL;
  assign to_all = target == TARGET_ALL;

  // address map
  assign slice_read_ok = addr <= 8'h05 || addr == 8'h07 || (addr >= 8'h10 && addr < RATE_END) || (addr >= 8'h20 && addr < BURST_END) || (addr >= 8'h30 && addr <= 8'h35);
  assign slice_write_ok = addr <= 8'h06 || (addr >= 8'h10 && addr < RATE_END) || (addr >= 8'h20 && addr < BURST_END);
  assign top_read_ok = addr <= 8'h08 && addr != 8'h04 && !(addr == 8'h03 && ct_index >= TABLE_SIZE);
  assign top_write_ok = addr == 8'h01 || addr == 8'h02 || addr == 8'h04;
  assign access_ok = header[15:0] == 16'd0 && ((is_read && ((to_top && top_read_ok) || (to_slice && slice_read_ok))) || (is_write && ((to_top && top_write_ok) || ((to_slice || to_all) && slice_write_ok))));

  // packet words
  assign word_in = cfg_valid && cfg_ready;
  assign word_sync = &cfg_data;
  assign word_write = cfg_data[31:28] == OP_WRITE;

  eci_clock_gate u_packet_gate (
    .clk     (clk),
    .enable  (word_in),
    .scan_en (scan_en),
    .gclk    (packet_clk)
  );

  always @(posedge packet_clk) begin
    if (state == S_DATA) begin
      wdata <= cfg_data;
    end else begin
      header <= cfg_data;
    end
  end

  // decoder
  assign top_write = state == S_EXEC && !error && to_top && is_write;
  assign reply_start = (state == S_EXEC && (error || to_top)) || (state == S_WAIT && (bus_write ? wait_count == 4'd0 : bus_rvalid));
  assign reply_done = state == S_REPLY && rsp_valid && rsp_ready && rsp_count == 3'd4;

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= S_SWEEP;
      cfg_ready <= 1'b0;
      sweep_count <= 8'd0;
      framed <= 1'b0;
      sync_count <= 2'd0;
      error <= 1'b0;
      wait_count <= 4'd0;
    end else begin
      case (state)
        S_SWEEP: begin
          sweep_count <= sweep_count + 8'd1;
          if (sweep_count == SWEEP_CYCLES - 8'd1) begin
            state <= S_IDLE;
            cfg_ready <= 1'b1;
          end
        end

        // words are discarded until three syncs in a row
        S_IDLE: begin
          if (word_in) begin
            if (word_sync) begin
              if (sync_count != 2'd3) begin
                sync_count <= sync_count + 2'd1;
              end
            end else if (framed || sync_count == 2'd3) begin
              framed <= 1'b1;
              if (word_write) begin
                state <= S_DATA;
              end else begin
                state <= S_CHECK;
                cfg_ready <= 1'b0;
              end
            end else begin
              sync_count <= 2'd0;
            end
          end
        end

        S_DATA: begin
          if (word_in) begin
            state <= S_CHECK;
            cfg_ready <= 1'b0;
          end
        end

        S_CHECK: begin
          error <= !access_ok;
          state <= S_EXEC;
        end

        S_EXEC: begin
          wait_count <= WRITE_WAIT;
          if (reply_start) begin
            state <= S_REPLY;
          end else begin
            state <= S_WAIT;
          end
        end

        S_WAIT: begin
          wait_count <= wait_count - 4'd1;
          if (reply_start) begin
            state <= S_REPLY;
          end
        end

        S_REPLY: begin
          if (reply_done) begin
            state <= S_IDLE;
            cfg_ready <= 1'b1;
          end
        end

        default: begin
          state <= S_IDLE;
          cfg_ready <= 1'b1;
        end
      endcase
    end
  end

  // bus master, one access in flight
  always @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= state == S_EXEC && !error && !to_top;
    end
  end

  eci_clock_gate u_bus_gate (
    .clk     (clk),
    .enable  (!rst_n || state == S_EXEC),
    .scan_en (scan_en),
    .gclk    (bus_clk)
  );

  always @(posedge bus_clk) begin
    if (!rst_n) begin
      bus_write <= 1'b0;
      bus_target <= 4'd0;
      bus_addr <= 8'd0;
      bus_wdata <= 32'd0;
    end else begin
      bus_write <= is_write;
      bus_target <= target;
      bus_addr <= addr;
      bus_wdata <= wdata;
    end
  end

  // top registers
  eci_clock_gate u_bank_gate (
    .clk     (clk),
    .enable  (!rst_n || top_write),
    .scan_en (scan_en),
    .gclk    (bank_clk)
  );

  always @(posedge bank_clk) begin
    if (!rst_n) begin
      lease <= 12'd64;
      ct_index <= 4'd0;
    end else begin
      if (addr == 8'h01 && wdata[11:0] != 12'd0) begin
        lease <= wdata[11:0];
      end
      if (addr == 8'h02) begin
        ct_index <= wdata[3:0];
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      ct_release_valid <= 1'b0;
      ct_release_index <= 4'd0;
    end else begin
      ct_release_valid <= top_write && addr == 8'h04;
      if (top_write) begin
        ct_release_index <= wdata[3:0];
      end
    end
  end

  // counters
  eci_clock_gate u_flags_gate (
    .clk     (clk),
    .enable  (!rst_n || flag_event),
    .scan_en (scan_en),
    .gclk    (flags_clk)
  );

  always @(posedge flags_clk) begin
    if (!rst_n) begin
      flags_count <= 32'd0;
    end else begin
      flags_count <= flags_count + 32'd1;
    end
  end

  eci_clock_gate u_full_gate (
    .clk     (clk),
    .enable  (!rst_n || full_event),
    .scan_en (scan_en),
    .gclk    (full_clk)
  );

  always @(posedge full_clk) begin
    if (!rst_n) begin
      full_count <= 32'd0;
    end else begin
      full_count <= full_count + 32'd1;
    end
  end

  eci_clock_gate u_casts_gate (
    .clk     (clk),
    .enable  (!rst_n || cast_event),
    .scan_en (scan_en),
    .gclk    (casts_clk)
  );

  always @(posedge casts_clk) begin
    if (!rst_n) begin
      casts_count <= 32'd0;
    end else begin
      casts_count <= casts_count + 32'd1;
    end
  end

  eci_clock_gate u_errors_gate (
    .clk     (clk),
    .enable  (!rst_n || (state == S_EXEC && error)),
    .scan_en (scan_en),
    .gclk    (errors_clk)
  );

  always @(posedge errors_clk) begin
    if (!rst_n) begin
      errors_count <= 32'd0;
    end else begin
      errors_count <= errors_count + 32'd1;
    end
  end

  // read data
  always @(*) begin
    case (addr)
      8'h00: top_value = ID_VALUE;
      8'h01: top_value = {20'd0, lease};
      8'h02: top_value = {28'd0, ct_index};
      8'h03: top_value = ct_entry;
      8'h05: top_value = flags_count;
      8'h06: top_value = full_count;
      8'h07: top_value = casts_count;
      8'h08: top_value = errors_count;
      default: top_value = 32'd0;
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      rdata <= 32'd0;
    end else if (state == S_EXEC) begin
      if (!error && to_top && is_read) begin
        rdata <= top_value;
      end else begin
        rdata <= 32'd0;
      end
    end else if (state == S_WAIT && bus_rvalid && !bus_write) begin
      rdata <= bus_rdata;
    end
  end

  // response encoder, three syncs ahead of the first response
  assign reply_header = {header[31:16], 15'd0, error};

  always @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_data <= 32'd0;
      rsp_count <= 3'd0;
      preamble_done <= 1'b0;
    end else if (reply_start) begin
      rsp_valid <= 1'b1;
      if (preamble_done) begin
        rsp_data <= reply_header;
        rsp_count <= 3'd3;
      end else begin
        rsp_data <= SYNC_WORD;
        rsp_count <= 3'd0;
      end
    end else if (rsp_valid && rsp_ready) begin
      rsp_count <= rsp_count + 3'd1;
      case (rsp_count)
        3'd2: begin
          rsp_data <= reply_header;
          preamble_done <= 1'b1;
        end
        3'd3: rsp_data <= rdata;
        3'd4: rsp_valid <= 1'b0;
        default: rsp_data <= SYNC_WORD;
      endcase
    end
  end

endmodule
