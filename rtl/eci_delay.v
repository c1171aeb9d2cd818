module eci_delay (
  input clk,
  input clear,
  input sweep,
  input [6:0] sweep_addr,
  input [3:0] shift,
  input [3:0] sample_valid,
  input [39:0] sample_dest,
  input [63:0] sample_delay,
  input [31:0] sample_count,
  output reg result_valid,
  output reg [9:0] result_dest,
  output reg [15:0] result_average,
  output reg [7:0] result_count
);

  // round robin from the lane after the last one taken
  reg [1:0] last_lane;
  reg [1:0] pick;
  reg found;
  reg [1:0] lane;
  integer i;

  always @(*) begin
    found = 1'b0;
    pick = last_lane;
    for (i = 1; i <= 4; i = i + 1) begin
      lane = last_lane + i[1:0];
      if (!found && sample_valid[lane]) begin
        found = 1'b1;
        pick = lane;
      end
    end
  end

  wire [9:0] pick_dest = sample_dest[10*pick +: 10];
  wire [15:0] pick_delay = sample_delay[16*pick +: 16];
  wire [7:0] pick_count = sample_count[8*pick +: 8];

  // stage D1
  reg d2_valid;
  reg [9:0] d2_dest;
  reg [15:0] d2_part;
  reg [7:0] d2_count;

  always @(posedge clk) begin
    if (clear) begin
      d2_valid <= 1'b0;
      last_lane <= 2'd0;
    end else begin
      d2_valid <= found;
      if (found) begin
        last_lane <= pick;
      end
    end
    d2_dest <= pick_dest;
    d2_part <= pick_delay >> shift;
    d2_count <= pick_count;
  end

  // delay tables, bank dest[9]
  reg prev_valid;
  reg [9:0] prev_dest;
  reg [15:0] prev_average;
  wire [63:0] bank_word0;
  wire [63:0] bank_word1;
  wire [63:0] slot_mask = {48'd0, 16'hffff} << {result_dest[1:0], 4'b0000};
  wire [63:0] write_word = sweep ? 64'd0 : {4{result_average}};
  wire [63:0] write_mask = sweep ? {64{1'b1}} : slot_mask;
  wire [6:0] write_addr = sweep ? sweep_addr : result_dest[8:2];

  eci_ram_128x64 u_bank0 (
    .clk(clk),
    .ren(found & ~pick_dest[9]),
    .raddr(pick_dest[8:2]),
    .rdata(bank_word0),
    .wen(sweep | (result_valid & ~result_dest[9])),
    .waddr(write_addr),
    .wdata(write_word),
    .wmask(write_mask)
  );

  eci_ram_128x64 u_bank1 (
    .clk(clk),
    .ren(found & pick_dest[9]),
    .raddr(pick_dest[8:2]),
    .rdata(bank_word1),
    .wen(sweep | (result_valid & result_dest[9])),
    .waddr(write_addr),
    .wdata(write_word),
    .wmask(write_mask)
  );

  // stage D2: slot select and bypass, newest result first
  wire [63:0] bank_word = d2_dest[9] ? bank_word1 : bank_word0;
  wire [15:0] stored_average = bank_word[{d2_dest[1:0], 4'b0000} +: 16];
  wire hit1 = result_valid & (result_dest == d2_dest);
  wire hit2 = prev_valid & (prev_dest == d2_dest);
  wire [15:0] average = hit1 ? result_average : (hit2 ? prev_average : stored_average);

  // a + ~(a >> shift) + (x >> shift) + 1 as one row of full adders and one
  // adder; the +1 fills the free low bit of the carry row, and the bits above
  // 15 are dropped because the true result is below 65,536
  wire [15:0] term_a = average;
  wire [15:0] term_b = ~(average >> shift);
  wire [15:0] term_c = d2_part;
  wire [15:0] sum_row = term_a ^ term_b ^ term_c;
  wire [14:0] carry_row = (term_a[14:0] & term_b[14:0]) | (term_a[14:0] & term_c[14:0]) | (term_b[14:0] & term_c[14:0]);
  wire [15:0] updated = sum_row + {carry_row, 1'b1};

  // stage D3: write and verdict
  always @(posedge clk) begin
    if (clear) begin
      result_valid <= 1'b0;
      prev_valid <= 1'b0;
    end else begin
      result_valid <= d2_valid;
      prev_valid <= result_valid;
    end
    result_dest <= d2_dest;
    result_average <= updated;
    result_count <= d2_count;
    prev_dest <= result_dest;
    prev_average <= result_average;
  end

endmodule
