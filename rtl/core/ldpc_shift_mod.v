// Shift modulo the lifting size

module ldpc_shift_mod (
  input        clk,
  input  [8:0] value,
  input  [6:0] lifting,
  input  [5:0] lanes,
  input        small_class,
  output [5:0] shift_half0,
  output [5:0] shift_half1,
  output       swap
);

  // subtract lifting << step when it fits
  function [8:0] reduce;
    input [8:0] rest;
    input [6:0] size;
    input [2:0] step;
    reg   [15:0] scaled;
    begin
      scaled = {9'd0, size} << step;
      if ({7'd0, rest} >= scaled)
        reduce = rest - scaled[8:0];
      else
        reduce = rest;
    end
  endfunction

  // steps 7 to 5
  reg [8:0] rest_a;
  reg [6:0] lifting_a;
  reg [5:0] lanes_a;
  reg       small_a;

  always @(posedge clk) begin
    rest_a    <= reduce(reduce(reduce(value, lifting, 3'd7), lifting, 3'd6), lifting, 3'd5);
    lifting_a <= lifting;
    lanes_a   <= lanes;
    small_a   <= small_class;
  end

  // steps 4 to 2
  reg [8:0] rest_b;
  reg [6:0] lifting_b;
  reg [5:0] lanes_b;
  reg       small_b;

  always @(posedge clk) begin
    rest_b    <= reduce(reduce(reduce(rest_a, lifting_a, 3'd4), lifting_a, 3'd3), lifting_a, 3'd2);
    lifting_b <= lifting_a;
    lanes_b   <= lanes_a;
    small_b   <= small_a;
  end

  // steps 1 and 0, then the split into halves
  wire [8:0] rest_c = reduce(reduce(rest_b, lifting_b, 3'd1), lifting_b, 3'd0);
  wire [1:0] unused_rest = rest_c[8:7];
  wire [5:0] floor_half = rest_c[6:1];
  wire [5:0] ceil_half = floor_half + {5'd0, rest_c[0]};

  reg [5:0] half0_c;
  reg [5:0] half1_c;
  reg       swap_c;

  always @(posedge clk) begin
    if (small_b) begin
      half0_c <= rest_c[5:0];
      half1_c <= rest_c[5:0];
      swap_c  <= 1'b0;
    end else begin
      half0_c <= (ceil_half == lanes_b) ? 6'd0 : ceil_half;
      half1_c <= floor_half;
      swap_c  <= rest_c[0];
    end
  end

  assign shift_half0 = half0_c;
  assign shift_half1 = half1_c;
  assign swap = swap_c;

endmodule
