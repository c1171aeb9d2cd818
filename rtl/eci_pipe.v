module eci_pipe #(
  parameter INDEX = 0
) (
  input         clk,
  input         egr_clk,

  // reset pipeline
  input         core_rst_clk_in_n,
  input         core_rst_egr_in_n,
  input         egr_rst_clk_in_n,
  input         egr_rst_egr_in_n,
  output reg    core_rst_clk_n,
  output reg    core_rst_egr_n,
  output reg    egr_rst_clk_n,
  output reg    egr_rst_egr_n,

  // flag stream, east to west
  input         flag_in_valid,
  input         flag_in_release,
  input  [9:0]  flag_in_dest,
  input  [2:0]  flag_in_owner,
  output reg        flag_out_valid,
  output reg        flag_out_release,
  output reg [9:0]  flag_out_dest,
  output reg [2:0]  flag_out_owner,
  input         slice_flag_valid,
  input         slice_flag_release,
  input  [9:0]  slice_flag_dest,
  output reg    slice_flag_taken,

  // broadcast, west to east
  input         cast_in_valid,
  input  [9:0]  cast_in_dest,
  input  [3:0]  cast_in_class,
  input  [2:0]  cast_in_slice,
  output reg        cast_out_valid,
  output reg [9:0]  cast_out_dest,
  output reg [3:0]  cast_out_class,
  output reg [2:0]  cast_out_slice,
  output reg    slice_cast_own,

  // register bus, west to east
  input         bus_in_valid,
  input         bus_in_write,
  input  [3:0]  bus_in_target,
  input  [7:0]  bus_in_addr,
  input  [31:0] bus_in_wdata,
  output reg        bus_out_valid,
  output reg        bus_out_write,
  output reg [3:0]  bus_out_target,
  output reg [7:0]  bus_out_addr,
  output reg [31:0] bus_out_wdata,
  output reg    slice_bus_valid,

  // read data, east to west
  input         rsp_in_valid,
  input  [31:0] rsp_in_data,
  output reg        rsp_out_valid,
  output reg [31:0] rsp_out_data,
  input         slice_rvalid,
  input  [31:0] slice_rdata
);

  localparam [2:0] SLICE = INDEX;
  localparam [3:0] TARGET = INDEX;
  localparam [3:0] TARGET_ALL = 4'd8;

  wire       take;
  wire [2:0] owner;
  wire       bus_hit;

  // reset pipeline, fourth flop
  always @(posedge clk) begin
    core_rst_clk_n <= core_rst_clk_in_n;
    egr_rst_clk_n <= egr_rst_clk_in_n;
  end

  always @(posedge egr_clk) begin
    core_rst_egr_n <= core_rst_egr_in_n;
    egr_rst_egr_n <= egr_rst_egr_in_n;
  end

  // slot counter at the east end
  generate
    if (INDEX == 7) begin : g_east
      reg [2:0] slot_count;

      always @(posedge clk) begin
        if (!core_rst_clk_n) begin
          slot_count <= 3'd0;
        end else begin
          slot_count <= slot_count + 3'd1;
        end
      end

      assign owner = slot_count;
    end else begin : g_inner
      assign owner = flag_in_owner;
    end
  endgenerate

  // flag stream stage
  assign take = !flag_in_valid && owner == SLICE && slice_flag_valid;

  always @(posedge clk) begin
    if (!core_rst_clk_n) begin
      flag_out_valid <= 1'b0;
      slice_flag_taken <= 1'b0;
    end else begin
      flag_out_valid <= flag_in_valid || take;
      slice_flag_taken <= take;
    end
  end

  always @(posedge clk) begin
    flag_out_owner <= owner;
    if (take) begin
      flag_out_release <= slice_flag_release;
      flag_out_dest <= slice_flag_dest;
    end else begin
      flag_out_release <= flag_in_release;
      flag_out_dest <= flag_in_dest;
    end
  end

  // broadcast stage
  always @(posedge clk) begin
    if (!core_rst_clk_n) begin
      cast_out_valid <= 1'b0;
      slice_cast_own <= 1'b0;
    end else begin
      cast_out_valid <= cast_in_valid;
      slice_cast_own <= cast_in_slice == SLICE;
    end
  end

  always @(posedge clk) begin
    cast_out_dest <= cast_in_dest;
    cast_out_class <= cast_in_class;
    cast_out_slice <= cast_in_slice;
  end

  // bus stage
  assign bus_hit = bus_in_target == TARGET || (bus_in_target == TARGET_ALL && bus_in_write);

  always @(posedge clk) begin
    if (!core_rst_clk_n) begin
      bus_out_valid <= 1'b0;
      slice_bus_valid <= 1'b0;
    end else begin
      bus_out_valid <= bus_in_valid;
      slice_bus_valid <= bus_in_valid && bus_hit;
    end
  end

  always @(posedge clk) begin
    bus_out_write <= bus_in_write;
    bus_out_target <= bus_in_target;
    bus_out_addr <= bus_in_addr;
    bus_out_wdata <= bus_in_wdata;
  end

  // read data stage, data is zero unless valid so the stages can or it
  always @(posedge clk) begin
    if (!core_rst_clk_n) begin
      rsp_out_valid <= 1'b0;
    end else begin
      rsp_out_valid <= rsp_in_valid || slice_rvalid;
    end
  end

  always @(posedge clk) begin
    rsp_out_data <= (rsp_in_valid ? rsp_in_data : 32'd0) | (slice_rvalid ? slice_rdata : 32'd0);
  end

endmodule
