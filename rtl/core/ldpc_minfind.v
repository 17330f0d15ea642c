// Min-find accumulators of one check group

module ldpc_minfind (
  input          clk,
  input          test_mode,
  input          update,
  input          start,
  input  [3:0]   position,
  input  [383:0] v2c,
  input  [47:0]  hard,
  output [239:0] min1,
  output [239:0] min2,
  output [191:0] index,
  output [479:0] signs,
  output [47:0]  parity
);

  localparam LANES = 48;

  wire acc_clk;

  ldpc_clock_gate u_gate (
    .clk       (clk),
    .enable    (update),
    .test_mode (test_mode),
    .gated_clk (acc_clk)
  );

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      reg [4:0] min1_q;
      reg [4:0] min2_q;
      reg [3:0] index_q;
      reg [9:0] signs_q;
      reg       parity_q;
      reg [4:0] min1_d;
      reg [4:0] min2_d;
      reg [3:0] index_d;
      reg [9:0] signs_d;
      reg       parity_d;

      // magnitude clipped to 31
      wire [7:0] value = v2c[lane*8 +: 8];
      wire [7:0] absolute = value[7] ? -value : value;
      wire [4:0] magnitude = (absolute[7:5] != 3'd0) ? 5'd31 : absolute[4:0];
      wire [9:0] sign_bit = {9'd0, value[7]} << position;

      // merge the beat, or hold
      always @(*) begin
        min1_d   = min1_q;
        min2_d   = min2_q;
        index_d  = index_q;
        signs_d  = signs_q;
        parity_d = parity_q;
        if (update && start) begin
          min1_d   = magnitude;
          min2_d   = 5'd31;
          index_d  = position;
          signs_d  = sign_bit;
          parity_d = hard[lane];
        end else if (update) begin
          if (magnitude < min1_q) begin
            min1_d  = magnitude;
            min2_d  = min1_q;
            index_d = position;
          end else if (magnitude < min2_q) begin
            min2_d = magnitude;
          end
          signs_d  = signs_q | sign_bit;
          parity_d = parity_q ^ hard[lane];
        end
      end

      always @(posedge acc_clk) begin
        min1_q   <= min1_d;
        min2_q   <= min2_d;
        index_q  <= index_d;
        signs_q  <= signs_d;
        parity_q <= parity_d;
      end

      assign min1[lane*5 +: 5] = min1_d;
      assign min2[lane*5 +: 5] = min2_d;
      assign index[lane*4 +: 4] = index_d;
      assign signs[lane*10 +: 10] = signs_d;
      assign parity[lane] = parity_d;
    end
  endgenerate

endmodule
