// Earliest deadline among the deferral slots

module ldpc_earliest (
  input            clk,
  input  [17:0]    set,
  input  [431:0]   deadline,
  output           found,
  output [4:0]     index,
  output [23:0]    earliest
);

  // Keep the first of two, or the second when it is strictly earlier. Every
  // deadline in the set lies less than 2^23 ticks ahead, so the sign of the
  // difference orders two of them without the time base.
  function [29:0] better(input [29:0] first, input [29:0] second);
    reg earlier;
    begin
      earlier = $signed(second[23:0] - first[23:0]) < 0;
      if (second[29] && (!first[29] || earlier))
        better = second;
      else
        better = first;
    end
  endfunction

  // Candidates as {valid, slot, deadline}
  reg  [29:0] entry [0:17];
  reg  [29:0] level1 [0:8];
  reg  [29:0] step2 [0:4];
  reg  [29:0] level3 [0:2];
  reg  [29:0] step4 [0:1];
  reg  [29:0] best;
  integer n;

  always @* begin
    for (n = 0; n < 18; n = n + 1)
      entry[n] = {set[n], n[4:0], deadline[24 * n +: 24]};
    for (n = 0; n < 9; n = n + 1)
      level1[n] = better(entry[2 * n], entry[2 * n + 1]);
    level3[0] = better(step2[0], step2[1]);
    level3[1] = better(step2[2], step2[3]);
    level3[2] = step2[4];
  end

  // Take two compares a step, lower slots first
  always @(posedge clk) begin
    for (n = 0; n < 4; n = n + 1)
      step2[n] <= better(level1[2 * n], level1[2 * n + 1]);
    step2[4] <= level1[8];
    step4[0] <= better(level3[0], level3[1]);
    step4[1] <= level3[2];
    best <= better(step4[0], step4[1]);
  end

  assign found = best[29];
  assign index = best[28:24];
  assign earliest = best[23:0];

endmodule
