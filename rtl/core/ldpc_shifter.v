// Three-stage cyclic shifter

module ldpc_shifter (
  input          clk,
  input          test_mode,
  input          in_valid,
  input  [383:0] in_data,
  input  [5:0]   in_diff,
  input  [6:0]   in_rev,
  output [383:0] out_data
);

  localparam LANES = 48;
  localparam W = 8;

  wire clk_coarse;
  wire clk_medium;
  wire clk_fine;
  reg  valid_coarse;
  reg  valid_medium;

  always @(posedge clk) begin
    valid_coarse <= in_valid;
    valid_medium <= valid_coarse;
  end

  ldpc_clock_gate u_gate_coarse (.clk(clk), .enable(in_valid), .test_mode(test_mode), .gated_clk(clk_coarse));
  ldpc_clock_gate u_gate_medium (.clk(clk), .enable(valid_coarse), .test_mode(test_mode), .gated_clk(clk_medium));
  ldpc_clock_gate u_gate_fine (.clk(clk), .enable(valid_medium), .test_mode(test_mode), .gated_clk(clk_fine));

  // coarse step, 16 lanes
  reg [383:0] down_coarse;
  reg [383:0] up_coarse;
  reg [3:0]   diff_coarse;
  reg [3:0]   rev_coarse;

  always @(posedge clk_coarse) begin
    case (in_diff[5:4])
      2'd0:    down_coarse <= in_data;
      2'd1:    down_coarse <= in_data >> (16 * W);
      default: down_coarse <= in_data >> (32 * W);
    endcase
    case (in_rev[5:4])
      2'd0:    up_coarse <= in_data;
      2'd1:    up_coarse <= in_data << (16 * W);
      2'd2:    up_coarse <= in_data << (32 * W);
      default: up_coarse <= {384{1'b0}};
    endcase
    diff_coarse <= in_diff[3:0];
    rev_coarse  <= in_rev[3:0];
  end

  // medium step, 4 lanes
  reg [383:0] down_medium;
  reg [383:0] up_medium;
  reg [1:0]   diff_medium;
  reg [1:0]   rev_medium;
  reg [47:0]  lane_down;

  integer lane;

  always @(posedge clk_medium) begin
    case (diff_coarse[3:2])
      2'd0:    down_medium <= down_coarse;
      2'd1:    down_medium <= down_coarse >> (4 * W);
      2'd2:    down_medium <= down_coarse >> (8 * W);
      default: down_medium <= down_coarse >> (12 * W);
    endcase
    case (rev_coarse[3:2])
      2'd0:    up_medium <= up_coarse;
      2'd1:    up_medium <= up_coarse << (4 * W);
      2'd2:    up_medium <= up_coarse << (8 * W);
      default: up_medium <= up_coarse << (12 * W);
    endcase
    diff_medium <= diff_coarse[1:0];
    rev_medium  <= rev_coarse[1:0];
  end

  // lane mask, lanes below the reverse amount take the down path
  reg [6:0] rev_full;

  always @(posedge clk_coarse) begin
    rev_full <= in_rev;
  end

  always @(posedge clk_medium) begin
    for (lane = 0; lane < LANES; lane = lane + 1)
      lane_down[lane] <= (lane < rev_full);
  end

  // fine step, 1 lane, and the lane mask
  reg [383:0] down_fine;
  reg [383:0] up_fine;
  reg [383:0] merged;

  always @(*) begin
    case (diff_medium)
      2'd0:    down_fine = down_medium;
      2'd1:    down_fine = down_medium >> W;
      2'd2:    down_fine = down_medium >> (2 * W);
      default: down_fine = down_medium >> (3 * W);
    endcase
    case (rev_medium)
      2'd0:    up_fine = up_medium;
      2'd1:    up_fine = up_medium << W;
      2'd2:    up_fine = up_medium << (2 * W);
      default: up_fine = up_medium << (3 * W);
    endcase
  end

  always @(posedge clk_fine) begin
    for (lane = 0; lane < LANES; lane = lane + 1)
      merged[lane*W +: W] <= lane_down[lane] ? down_fine[lane*W +: W] : up_fine[lane*W +: W];
  end

  assign out_data = merged;

endmodule
