// Compressed C2V expansion for one lane

module ldpc_c2v_expand (
  input  [23:0] word,
  input  [3:0]  position,
  output [5:0]  value
);

  wire [4:0] min1 = word[4:0];
  wire [4:0] min2 = word[9:5];
  wire [3:0] index = word[13:10];
  wire [9:0] signs = word[23:14];

  wire [4:0] magnitude = (index == position) ? min2 : min1;
  wire       negative = (^signs) ^ signs[position];

  assign value = negative ? -{1'b0, magnitude} : {1'b0, magnitude};

endmodule
