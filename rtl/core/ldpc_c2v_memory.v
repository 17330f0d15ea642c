// Check-to-variable memory

module ldpc_c2v_memory (
  input           clk,
  input           enable,
  input           write,
  input  [7:0]    address,
  input  [1151:0] write_data,
  output [1151:0] read_data
);

  genvar part;
  generate
    for (part = 0; part < 9; part = part + 1) begin : g_macro
      ldpc_sram_256x128 u_sram (
        .clk   (clk),
        .ce    (enable),
        .we    (write),
        .addr  (address),
        .wdata (write_data[part*128 +: 128]),
        .rdata (read_data[part*128 +: 128])
      );
    end
  endgenerate

endmodule
