`timescale 1ns/10ps

module scan_shift_tb;

  `include "chains.svh"

  // at least this many bits leave each chain after it is full
  localparam int CHECKED_BITS = 256;
  localparam real PERIOD = 10.0;

  logic clk = 1'b0;
  logic egr_clk = 1'b0;
  logic scan_en = 1'b1;
  wire [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  int checked [CHAINS] = '{default: 0};
  int mismatches [CHAINS] = '{default: 0};

  always #(PERIOD / 2) clk = ~clk;

  // the egress clock runs at the same rate, a third of a period later
  initial begin
    #(PERIOD / 3);
    forever #(PERIOD / 2) egr_clk = ~egr_clk;
  end

  `DUT dut (
    .clk(clk),
    .egr_clk(egr_clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // each SDFH stores the complement of SI, so a chain of odd length inverts
  for (genvar chain = 0; chain < CHAINS; chain++) begin : shift
    logic data_in = 1'b0;
    logic [MAX_LENGTH:0] history = '0;
    logic [31:0] pattern = 32'h1357_9bdf ^ (32'h0101_0101 * (chain + 1));
    int driven = 0;
    wire shift_clock = ON_EGRESS[chain] ? egr_clk : clk;
    wire inverted = LENGTH[chain] % 2;

    assign scan_in[chain] = data_in;

    always @(negedge shift_clock) begin
      if (driven >= LENGTH[chain] && checked[chain] < CHECKED_BITS) begin
        if (scan_out[chain] !== (history[LENGTH[chain] - 1] ^ inverted)) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 4) begin
            $display("chain %0d: bit %0d left as %b, expected %b", chain, checked[chain], scan_out[chain],
                     history[LENGTH[chain] - 1] ^ inverted);
          end
        end
        checked[chain]++;
      end
      pattern = {pattern[30:0], pattern[31] ^ pattern[21] ^ pattern[1] ^ pattern[0]};
      data_in <= pattern[0];
      history = {history[MAX_LENGTH-1:0], pattern[0]};
      driven++;
    end
  end

  initial begin
    #((MAX_LENGTH + CHECKED_BITS + 4) * PERIOD);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d mismatches", chain, LENGTH[chain], checked[chain],
               mismatches[chain]);
      if (checked[chain] < CHECKED_BITS || mismatches[chain] > 0) begin
        $error("chain %0d does not shift", chain);
      end
    end
    $display("scan shift: done");
    $finish;
  end

endmodule
