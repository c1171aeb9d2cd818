`timescale 1ps/1ps

module reset_x_top_tb;

  localparam int CLK_PERIOD = 1250;
  localparam int EGR_PERIOD = 1333;
  localparam int RESET_CYCLES = 40;
  // from power-up the spec allows 10 edges for the readies, 30 for the answer outputs,
  // and 4,250 cycles for req_ready to rise
  localparam int ACT_EDGES = 10;
  localparam int ANSWER_EDGES = 30;
  localparam int READY_CYCLES = 4250;
  localparam int AFTER_CYCLES = 64;

  logic clk = 1'b0;
  logic egr_clk = 1'b0;
  logic rst_n = 1'bx;
  logic egr_rst_n = 1'bx;

  wire [31:0] req_ready;
  wire [31:0] gnt_valid;
  wire [31:0] gnt_pace;
  wire [319:0] gnt_dest;
  wire [511:0] gnt_stamp;
  wire [31:0] ack_ready;
  wire cfg_ready;
  wire rsp_valid;
  wire [31:0] rsp_data;
  wire [42:0] scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(EGR_PERIOD / 2) egr_clk = ~egr_clk;

  // valids held low, all data unknown
  eci dut (
    .clk(clk),
    .egr_clk(egr_clk),
    .rst_n(rst_n),
    .egr_rst_n(egr_rst_n),
    .req_valid(32'b0),
    .req_data(1024'bx),
    .req_ready(req_ready),
    .gnt_valid(gnt_valid),
    .gnt_pace(gnt_pace),
    .gnt_dest(gnt_dest),
    .gnt_stamp(gnt_stamp),
    .ack_valid(32'b0),
    .ack_data(1024'bx),
    .ack_ready(ack_ready),
    .cfg_valid(1'b0),
    .cfg_data(32'bx),
    .cfg_ready(cfg_ready),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .rsp_ready(1'b1),
    .scan_en(1'b0),
    .scan_in(43'bx),
    .scan_out(scan_out)
  );

  wire [32:0] core_controls = {req_ready, cfg_ready};
  wire [64:0] answer_controls = {gnt_valid, gnt_pace, rsp_valid};
  wire [31:0] egress_controls = ack_ready;
  wire [863:0] core_data = {gnt_dest, gnt_stamp, rsp_data};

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
      if (data_unknown <= 4) $display("%t: clk data outputs unknown", $time);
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

    // from all unknown into both resets, which are asynchronous
    repeat (3) @(posedge clk);
    #(CLK_PERIOD / 4);
    rst_n = 1'b0;
    egr_rst_n = 1'b0;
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

    // release, egress reset first
    #(CLK_PERIOD / 4);
    egr_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #(CLK_PERIOD / 4);
    rst_n = 1'b1;

    cycles = 0;
    while (!(req_ready === '1 && ack_ready === '1 && cfg_ready === 1'b1) && cycles < READY_CYCLES) begin
      @(posedge clk);
      cycles++;
    end
    $display("req_ready %h, ack_ready %h, cfg_ready %b after %0d cycles", req_ready, ack_ready, cfg_ready, cycles);
    repeat (AFTER_CYCLES) @(posedge clk);

    $display("unknown after reset acted: clk controls %0d, ack_ready %0d, data outputs %0d cycles",
             core_unknown, egress_unknown, data_unknown);
    if (req_ready !== '1 || ack_ready !== '1 || cfg_ready !== 1'b1) begin
      $error("ready did not rise within %0d cycles", READY_CYCLES);
    end
    if (core_unknown + egress_unknown + data_unknown > 0) $error("outputs unknown after reset");
    $display("reset check: done");
    $finish;
  end

endmodule
