// Slot state and termination

module ldpc_slot #(
  parameter [0:0] SLOT = 1'b0
) (
  input          clk,
  input          rst_n,
  input          test_mode,

  input          in_valid,
  input  [39:0]  in_desc,
  input  [287:0] in_llr,
  output         in_ready,

  output [6:0]   lifting,
  output [5:0]   rows,
  output [5:0]   lanes,
  output [47:0]  lane_mask,
  output         small_class,
  output [3:0]   cap,
  output [2:0]   shift_set,
  output         started,
  output         decoding,

  input          claim,
  input          pop,
  output         load_ready,
  output [287:0] load_head,

  input          issued,
  input          retired,

  input          fault_set,
  input          fault_parity,
  input  [1:0]   fault_bits,
  input          change_set,
  input          change_parity,
  input  [1:0]   change_bits,
  input          iteration_done,
  input          done_parity,
  output [1:0]   stopped,
  output [1:0]   stopped_now,

  input          readout_taken,
  output         readout_ready,
  output         readout_half,
  output         readout_both,
  output         readout_final,
  input          released,

  output [5:0]   id0,
  output [5:0]   id1,
  output [3:0]   iterations0,
  output [3:0]   iterations1,
  output         early0,
  output         early1
);

  localparam FREE    = 2'd0;
  localparam DECODE  = 2'd1;
  localparam READOUT = 2'd2;
  localparam DRAIN   = 2'd3;

  reg [1:0] state;
  reg [6:0] lifting_q;
  reg [5:0] rows_q;
  reg [3:0] cap0_q;
  reg [3:0] cap1_q;
  reg [5:0] id0_q;
  reg [5:0] id1_q;
  reg [1:0] holds;
  reg       early_enable;
  reg [2:0] set_q;
  reg [6:0] beats_left;
  reg [2:0] available;
  reg [6:0] outstanding;
  reg [1:0] fault_even;
  reg [1:0] fault_odd;
  reg [1:0] change_even;
  reg [1:0] change_odd;
  reg [1:0] stopped_q;
  reg [1:0] early_q;
  reg [3:0] count0;
  reg [3:0] count1;
  reg       first_out_done;

  wire [2:0] fill;
  wire [1:0] unused_reserved = in_desc[39:38];

  wire take = in_valid && in_ready && in_desc[0] == SLOT;
  wire header = take && in_desc[1] && state == FREE;
  wire beat = take && !in_desc[1] && beats_left != 7'd0;

  // odd part of the lifting size picks the shift set
  wire [6:0] size = in_desc[8:2];
  reg  [6:0] odd_part;

  always @(*) begin
    odd_part = size;
    if (!odd_part[0])
      odd_part = odd_part >> 1;
    if (!odd_part[0])
      odd_part = odd_part >> 1;
    if (!odd_part[0])
      odd_part = odd_part >> 1;
    if (!odd_part[0])
      odd_part = odd_part >> 1;
    if (!odd_part[0])
      odd_part = odd_part >> 1;
    if (!odd_part[0])
      odd_part = odd_part >> 1;
  end

  // header fields
  always @(posedge clk) begin
    if (header) begin
      lifting_q    <= size;
      rows_q       <= in_desc[14:9];
      cap0_q       <= (in_desc[18:15] == 4'd0) ? 4'd1 : in_desc[18:15];
      cap1_q       <= (in_desc[37:34] == 4'd0) ? 4'd1 : in_desc[37:34];
      id0_q        <= in_desc[24:19];
      id1_q        <= in_desc[30:25];
      holds        <= in_desc[32:31];
      early_enable <= in_desc[33];
      set_q        <= odd_part[3:1];
    end
  end

  assign small_class = (lifting_q <= 7'd48);
  assign lanes = small_class ? lifting_q[5:0] : lifting_q[6:1];

  genvar lane;
  generate
    for (lane = 0; lane < 48; lane = lane + 1) begin : g_mask
      assign lane_mask[lane] = (lane < lanes);
    end
  endgenerate

  // load buffer
  ldpc_load_buffer u_load (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .push      (beat),
    .push_data (in_llr),
    .pop       (pop),
    .head      (load_head),
    .count     (fill)
  );

  assign load_ready = (available >= 3'd2);

  // beats still to come
  reg [6:0] beats_left_next;

  always @(*) begin
    beats_left_next = beats_left;
    if (header)
      beats_left_next = {in_desc[14:9], 1'b0} + 7'd16;
    else if (beat)
      beats_left_next = beats_left - 7'd1;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      beats_left <= 7'd0;
      available  <= 3'd0;
    end else begin
      beats_left <= beats_left_next;
      available  <= available + {2'd0, beat} - {claim, 1'b0};
    end
  end

  // write-backs in flight
  always @(posedge clk) begin
    if (!rst_n)
      outstanding <= 7'd0;
    else
      outstanding <= outstanding + {5'd0, issued, 1'b0} - {6'd0, retired};
  end

  // termination decision at the end of each iteration
  wire [1:0] fault_done = done_parity ? fault_odd : fault_even;
  wire [1:0] change_done = done_parity ? change_odd : change_even;
  wire [3:0] next0 = count0 + 4'd1;
  wire [3:0] next1 = count1 + 4'd1;
  wire       clean0 = !fault_done[0] && !change_done[0];
  wire       clean1 = !fault_done[1] && !change_done[1];
  wire       stop0 = early_enable && clean0 || next0 == cap0_q;
  wire       stop1 = early_enable && clean1 || next1 == cap1_q;
  wire [1:0] stopped_next = stopped_q | ({stop1, stop0} & {2{iteration_done}});

  always @(posedge clk) begin
    if (!rst_n) begin
      fault_even  <= 2'd0;
      fault_odd   <= 2'd0;
      change_even <= 2'd0;
      change_odd  <= 2'd0;
      stopped_q   <= 2'd3;
      early_q     <= 2'd0;
      count0      <= 4'd0;
      count1      <= 4'd0;
    end else if (header) begin
      fault_even  <= 2'd0;
      fault_odd   <= 2'd0;
      change_even <= 2'd0;
      change_odd  <= 2'd0;
      stopped_q   <= (in_desc[8:2] <= 7'd48) ? ~in_desc[32:31] : 2'b10;
      early_q     <= 2'd0;
      count0      <= 4'd0;
      count1      <= 4'd0;
    end else begin
      if (fault_set && !fault_parity)
        fault_even <= fault_even | fault_bits;
      if (fault_set && fault_parity)
        fault_odd <= fault_odd | fault_bits;
      if (change_set && !change_parity)
        change_even <= change_even | change_bits;
      if (change_set && change_parity)
        change_odd <= change_odd | change_bits;
      if (iteration_done) begin
        if (!done_parity) begin
          fault_even  <= 2'd0;
          change_even <= 2'd0;
        end else begin
          fault_odd  <= 2'd0;
          change_odd <= 2'd0;
        end
        if (!stopped_q[0]) begin
          count0     <= next0;
          early_q[0] <= early_enable && clean0;
        end
        if (!stopped_q[1]) begin
          count1     <= next1;
          early_q[1] <= early_enable && clean1;
        end
      end
      stopped_q <= stopped_next;
    end
  end

  // slot state
  reg [1:0] state_next;

  always @(*) begin
    state_next = state;
    case (state)
      FREE:
        if (header)
          state_next = DECODE;
      DECODE:
        if (&stopped_next)
          state_next = READOUT;
      READOUT:
        if (readout_taken && readout_final)
          state_next = DRAIN;
      default:
        if (released)
          state_next = FREE;
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      state          <= FREE;
      first_out_done <= 1'b0;
    end else begin
      state <= state_next;
      if (header)
        first_out_done <= 1'b0;
      else if (state == READOUT && readout_taken)
        first_out_done <= 1'b1;
    end
  end

  // Register ready from the next-state values, which keeps the port on a flop
  // and leaves it the same in every cycle. The buffer's next fill is rebuilt here.
  wire [2:0] fill_next = fill + {2'd0, beat} - {2'd0, pop};
  reg        ready_q;

  always @(posedge clk) begin
    if (!rst_n)
      ready_q <= 1'b1;
    else
      ready_q <= (state_next == FREE) || (beats_left_next != 7'd0 && fill_next != 3'd4);
  end

  assign in_ready = ready_q;

  assign readout_ready = (state == READOUT) && outstanding == 7'd0;
  assign readout_both = !small_class;
  assign readout_half = small_class && !(holds[0] && !first_out_done);
  assign readout_final = !small_class || first_out_done || holds != 2'b11;

  assign lifting = lifting_q;
  assign rows = rows_q;
  // passes run to the larger cap of the halves that hold a codeblock
  wire [3:0] cap0_held = holds[0] ? cap0_q : 4'd0;
  wire [3:0] cap1_held = holds[1] ? cap1_q : 4'd0;

  assign cap = !small_class ? cap0_q : (cap0_held > cap1_held) ? cap0_held : cap1_held;
  assign shift_set = set_q;
  assign started = header;
  assign decoding = (state == DECODE);
  assign stopped = stopped_q;
  assign stopped_now = stopped_next;
  assign id0 = id0_q;
  assign id1 = id1_q;
  assign iterations0 = count0;
  assign iterations1 = count1;
  assign early0 = early_q[0];
  assign early1 = early_q[1];

endmodule
