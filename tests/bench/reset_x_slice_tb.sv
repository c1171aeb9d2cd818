`timescale 1ps/1ps

module reset_x_slice_tb;

  localparam int CLK_PERIOD = 1250;
  localparam int EGR_PERIOD = 1333;
  localparam int RESET_CYCLES = 32;
  // the spec allows 10 edges for the readies to fall, 12 cycles more for the answers of
  // requests already taken, and 4,250 cycles for req_ready to rise
  localparam int ACT_EDGES = 10;
  localparam int ANSWER_EDGES = 22;
  localparam int READY_CYCLES = 4250;
  localparam int AFTER_CYCLES = 64;

  logic clk = 1'b0;
  logic egr_clk = 1'b0;
  logic core_rst_clk_n = 1'bx;
  logic core_rst_egr_n = 1'bx;
  logic egr_rst_clk_n = 1'bx;
  logic egr_rst_egr_n = 1'bx;

  wire [3:0] req_ready;
  wire [3:0] gnt_valid;
  wire [3:0] gnt_pace;
  wire [39:0] gnt_dest;
  wire [63:0] gnt_stamp;
  wire [3:0] ack_ready;
  wire bus_rvalid;
  wire [31:0] bus_rdata;
  wire flag_valid;
  wire flag_release;
  wire [9:0] flag_dest;
  wire [4:0] scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(EGR_PERIOD / 2) egr_clk = ~egr_clk;

  // valids held low, all data unknown
  eci_slice dut (
    .clk(clk),
    .egr_clk(egr_clk),
    .core_rst_clk_n(core_rst_clk_n),
    .core_rst_egr_n(core_rst_egr_n),
    .egr_rst_clk_n(egr_rst_clk_n),
    .egr_rst_egr_n(egr_rst_egr_n),
    .scan_en(1'b0),
    .scan_in(5'bx),
    .scan_out(scan_out),
    .req_valid(4'b0),
    .req_data(128'bx),
    .req_ready(req_ready),
    .gnt_valid(gnt_valid),
    .gnt_pace(gnt_pace),
    .gnt_dest(gnt_dest),
    .gnt_stamp(gnt_stamp),
    .ack_valid(4'b0),
    .ack_data(128'bx),
    .ack_ready(ack_ready),
    .bus_valid(1'b0),
    .bus_write(1'bx),
    .bus_addr(8'bx),
    .bus_wdata(32'bx),
    .bus_rvalid(bus_rvalid),
    .bus_rdata(bus_rdata),
    .flag_valid(flag_valid),
    .flag_release(flag_release),
    .flag_dest(flag_dest),
    .flag_taken(1'b0),
    .cast_valid(1'b0),
    .cast_dest(10'bx),
    .cast_class(4'bx),
    .cast_own(1'bx)
  );

  wire [3:0] core_controls = req_ready;
  wire [9:0] answer_controls = {gnt_valid, gnt_pace, bus_rvalid, flag_valid};
  wire [3:0] egress_controls = ack_ready;
  wire [148:0] core_data = {gnt_dest, gnt_stamp, bus_rdata, flag_release, flag_dest};

  bit core_acted = 1'b0;
  bit answers_acted = 1'b0;
  bit egress_acted = 1'b0;
  int core_unknown = 0;
  int egress_unknown = 0;
  int data_unknown = 0;

  always @(negedge clk) begin
    if ((core_acted && $isunknown(core_controls)) || (answers_acted && $isunknown(answer_controls))) begin
      core_unknown++;
      if (core_unknown <= 4) $display("%t: clk controls unknown: %b %b", $time, core_controls, answer_controls);
    end
    if (answers_acted && $isunknown(core_data)) begin
      data_unknown++;
      if (data_unknown <= 4) $display("%t: clk data outputs unknown: %b", $time, core_data);
    end
  end

  always @(negedge egr_clk) begin
    if (egress_acted && $isunknown(egress_controls)) begin
      egress_unknown++;
      if (egress_unknown <= 4) $display("%t: ack_ready unknown: %b", $time, egress_controls);
    end
  end

  initial begin
    int cycles;

    // from all unknown into reset, both clocks
    repeat (3) @(posedge clk);
    core_rst_clk_n <= 1'b0;
    egr_rst_clk_n <= 1'b0;
    @(posedge egr_clk);
    core_rst_egr_n <= 1'b0;
    egr_rst_egr_n <= 1'b0;
    fork
      begin
        repeat (ACT_EDGES) @(posedge clk);
        core_acted = 1'b1;
        repeat (ANSWER_EDGES - ACT_EDGES) @(posedge clk);
        answers_acted = 1'b1;
      end
      begin
        repeat (ACT_EDGES) @(posedge egr_clk);
        egress_acted = 1'b1;
      end
    join
    repeat (RESET_CYCLES) @(posedge clk);

    // release, egress side first
    egr_rst_clk_n <= 1'b1;
    @(posedge egr_clk);
    egr_rst_egr_n <= 1'b1;
    core_rst_egr_n <= 1'b1;
    @(posedge clk);
    core_rst_clk_n <= 1'b1;

    cycles = 0;
    while (!(req_ready === 4'hf && ack_ready === 4'hf) && cycles < READY_CYCLES) begin
      @(posedge clk);
      cycles++;
    end
    $display("req_ready %b, ack_ready %b after %0d cycles", req_ready, ack_ready, cycles);
    repeat (AFTER_CYCLES) @(posedge clk);

    $display("unknown after reset acted: clk controls %0d, ack_ready %0d, data outputs %0d cycles",
             core_unknown, egress_unknown, data_unknown);
    if (req_ready !== 4'hf || ack_ready !== 4'hf) $error("ready did not rise within %0d cycles", READY_CYCLES);
    if (core_unknown + egress_unknown + data_unknown > 0) $error("outputs unknown after reset");
    $display("reset check: done");
    $finish;
  end

endmodule
