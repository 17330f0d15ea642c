// Rotation table

module ldpc_rotation_table (
  input        clk,
  input        write,
  input        write_slot,
  input  [5:0] write_column,
  input        write_half,
  input  [5:0] write_value,
  input        read_slot,
  input  [5:0] read_column,
  input        read_half,
  output [5:0] read_value
);

  reg [5:0] rotation [0:207];

  wire [7:0] write_index = {write_slot ? 7'd52 + {1'b0, write_column} : {1'b0, write_column}, write_half};
  wire [7:0] read_index = {read_slot ? 7'd52 + {1'b0, read_column} : {1'b0, read_column}, read_half};

  always @(posedge clk) begin
    if (write)
      rotation[write_index] <= write_value;
  end

  assign read_value = rotation[read_index];

endmodule
