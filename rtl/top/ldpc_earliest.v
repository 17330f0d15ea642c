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
  // The function is automatic: it is called from the clocked block too, and
  // static arguments would be nets driven from both blocks in a flattened
  // reading of the RTL.
  function automatic [29:0] better(input [29:0] first, input [29:0] second);
    begin
      if (second[29] && (!first[29] || $signed(second[23:0] - first[23:0]) < 0))
        better = second;
      else
        better = first;
    end
  endfunction

  // Candidates as {valid, slot, deadline}
  // The registered steps are packed vectors, not arrays, so that every
  // reader of the RTL takes them as plain registers rather than memories.
  reg  [29:0]  entry [0:17];
  reg  [29:0]  level1 [0:8];
  reg  [149:0] step2;
  reg  [29:0]  level3 [0:2];
  reg  [59:0]  step4;
  reg  [29:0]  best;
  integer n;

  always @* begin
    for (n = 0; n < 18; n = n + 1)
      entry[n] = {set[n], n[4:0], deadline[24 * n +: 24]};
    for (n = 0; n < 9; n = n + 1)
      level1[n] = better(entry[2 * n], entry[2 * n + 1]);
    level3[0] = better(step2[29:0], step2[59:30]);
    level3[1] = better(step2[89:60], step2[119:90]);
    level3[2] = step2[149:120];
  end

  // Take two compares a step, lower slots first
  always @(posedge clk) begin
    step2[29:0] <= better(level1[0], level1[1]);
    step2[59:30] <= better(level1[2], level1[3]);
    step2[89:60] <= better(level1[4], level1[5]);
    step2[119:90] <= better(level1[6], level1[7]);
    step2[149:120] <= level1[8];
    step4[29:0] <= better(level3[0], level3[1]);
    step4[59:30] <= level3[2];
    best <= better(step4[29:0], step4[59:30]);
  end

  assign found = best[29];
  assign index = best[28:24];
  assign earliest = best[23:0];

endmodule
