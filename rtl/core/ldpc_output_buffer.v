// Read-out beat buffer

module ldpc_output_buffer (
  input         clk,
  input         rst_n,
  input         test_mode,
  input         push,
  input  [52:0] push_data,
  input         pop,
  output        valid,
  output [52:0] head
);

  localparam DEPTH = 20;

  reg [4:0] write_pointer;
  reg [4:0] read_pointer;
  reg [4:0] fill;

  wire [DEPTH*53-1:0] entries;

  // pointers and fill level
  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 5'd0;
      read_pointer  <= 5'd0;
      fill          <= 5'd0;
    end else begin
      if (push)
        write_pointer <= (write_pointer == DEPTH - 1) ? 5'd0 : write_pointer + 5'd1;
      if (pop)
        read_pointer <= (read_pointer == DEPTH - 1) ? 5'd0 : read_pointer + 5'd1;
      fill <= fill + {4'd0, push} - {4'd0, pop};
    end
  end

  // one gated clock per entry
  genvar slot;
  generate
    for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_entry
      wire entry_clk;

      ldpc_clock_gate u_gate (
        .clk       (clk),
        .enable    (push && write_pointer == slot),
        .test_mode (test_mode),
        .gated_clk (entry_clk)
      );

      reg [52:0] entry;

      always @(posedge entry_clk) begin
        entry <= push_data;
      end

      assign entries[slot*53 +: 53] = entry;
    end
  endgenerate

  assign valid = (fill != 5'd0);
  reg [52:0] selected;
  integer   index;

  // one-hot read select
  always @(*) begin
    selected = {53{1'b0}};
    for (index = 0; index < DEPTH; index = index + 1)
      selected = selected | ({53{read_pointer == index[4:0]}} & entries[index*53 +: 53]);
  end

  assign head = selected;

  // space is reserved before a read-out pass starts
  always @(posedge clk) begin
    if (rst_n)
      assert (!(push && !pop && fill == DEPTH));
  end

endmodule
