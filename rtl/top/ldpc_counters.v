// Event counters

module ldpc_counters (
  input         clk_core,
  input         rst_n,
  input         test_mode,

  input         ev_arrived,
  input         ev_ack,
  input         ev_nack,
  input         ev_expired,
  input         ev_dropped,
  input         ev_retx,

  output [31:0] cnt_arrived,
  output [31:0] cnt_ack,
  output [31:0] cnt_nack,
  output [31:0] cnt_expired,
  output [31:0] cnt_dropped,
  output [31:0] cnt_retx,

  // interrupt causes (bit 0 NACK, bit 1 EXPIRED, bit 2 DROPPED)
  output [2:0]  irq_events
);

  wire [31:0] count [0:5];
  reg [2:0]  cause;
  reg [2:0]  stretched;

  wire [5:0] events = {ev_retx, ev_dropped, ev_expired, ev_nack, ev_ack, ev_arrived};
  wire [2:0] causes = {ev_dropped, ev_expired, ev_nack};

  genvar index;

  generate
    for (index = 0; index < 6; index = index + 1) begin : g_count
      wire count_clock;
      reg [31:0] value;

      assign count[index] = value;

      ldpc_clock_gate u_count_gate (
        .clk       (clk_core),
        .enable    (!rst_n || events[index]),
        .test_mode (test_mode),
        .gated_clk (count_clock)
      );

      always @(posedge count_clock) begin
        if (!rst_n)
          value <= 32'd0;
        else
          value <= value + 32'd1;
      end
    end
  endgenerate

  assign cnt_arrived = count[0];
  assign cnt_ack = count[1];
  assign cnt_nack = count[2];
  assign cnt_expired = count[3];
  assign cnt_dropped = count[4];
  assign cnt_retx = count[5];

  // Stretch each cause to two core cycles
  // clk_ctrl rises on every second clk_core edge, so a two-cycle pulse is
  // sampled by exactly one control edge.
  always @(posedge clk_core) begin
    if (!rst_n) begin
      cause <= 3'd0;
      stretched <= 3'd0;
    end else begin
      cause <= causes;
      stretched <= causes | cause;
    end
  end

  assign irq_events = stretched;

endmodule
