// Earliest deadline among the deferral slots

module ldpc_earliest (
  input            clk,
  input  [17:0]    set,
  input  [431:0]   remaining,
  output           found,
  output [4:0]     index
);

  // Keep the first of two, or the second when it is strictly earlier
  function [29:0] better(input [29:0] first, input [29:0] second);
    reg first_valid;
    reg second_valid;
    begin
      first_valid = first[29];
      second_valid = second[29];
      if (second_valid && (!first_valid || $signed(second[23:0]) < $signed(first[23:0])))
        better = second;
      else
        better = first;
    end
  endfunction

  // Candidates as {valid, slot, remaining}
  reg  [29:0] entry [0:17];
  reg  [29:0] group_best [0:5];
  reg  [29:0] pair_best [0:2];
  reg  [5:0]  best;
  integer n;

  always @* begin
    for (n = 0; n < 18; n = n + 1)
      entry[n] = {set[n], n[4:0], remaining[24 * n +: 24]};
  end

  // Step 1: six groups of three
  always @(posedge clk) begin
    for (n = 0; n < 6; n = n + 1)
      group_best[n] <= better(better(entry[3 * n], entry[3 * n + 1]), entry[3 * n + 2]);
  end

  // Step 2: three pairs of groups
  always @(posedge clk) begin
    for (n = 0; n < 3; n = n + 1)
      pair_best[n] <= better(group_best[2 * n], group_best[2 * n + 1]);
  end

  // Step 3: the last three
  wire [29:0] first_two = better(pair_best[0], pair_best[1]);
  wire        take_third = pair_best[2][29]
                           && (!first_two[29] || $signed(pair_best[2][23:0]) < $signed(first_two[23:0]));

  always @(posedge clk) begin
    best <= take_third ? pair_best[2][29:24] : first_two[29:24];
  end

  assign found = best[5];
  assign index = best[4:0];

endmodule
