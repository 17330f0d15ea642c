// Pass sequencer and read interlocks

module ldpc_sequencer (
  input         clk,
  input         rst_n,

  input  [1:0]  started,
  input  [1:0]  decoding,
  input  [7:0]  caps,
  input  [11:0] rows,
  input  [13:0] liftings,
  input  [11:0] lanes,
  input  [1:0]  small_classes,
  input  [5:0]  shift_sets,
  input  [1:0]  load_ready,
  input  [1:0]  readout_go,
  input  [1:0]  readout_half,
  input  [1:0]  readout_both,
  input  [1:0]  readout_final,
  output [1:0]  readout_taken,
  output [1:0]  claim,
  output [1:0]  issued,

  input         clear,
  input         clear_slot,
  input  [5:0]  clear_column,

  output        beat_valid,
  output        beat_slot,
  output        beat_half,
  output        beat_readout,
  output [5:0]  beat_column,
  output [3:0]  beat_position,
  output        beat_first,
  output        beat_last,
  output        beat_from_load,
  output        beat_zero,
  output        beat_first_iteration,
  output        beat_parity,
  output        beat_last_layer,
  output [5:0]  beat_layer,
  output [3:0]  beat_degree,
  output        beat_both,
  output        beat_final,
  output [7:0]  beat_address,

  output [5:0]  shift_half0,
  output [5:0]  shift_half1,
  output        shift_swap
);

  localparam LAYERS = 42;

  // active layers of each slot
  wire [LAYERS-1:0] active0;
  wire [LAYERS-1:0] active1;

  genvar layer;
  generate
    for (layer = 0; layer < LAYERS; layer = layer + 1) begin : g_layer
      localparam [5:0] POSITION = layer;

      wire [17:0] entry;

      ldpc_layer_rom u_rom (
        .addr (POSITION),
        .data (entry)
      );

      wire [11:0] unused_entry = entry[17:6];

      assign active0[layer] = (entry[5:0] < rows[5:0]);
      assign active1[layer] = (entry[5:0] < rows[11:6]);
    end
  endgenerate

  // per-slot walk over the active layers
  reg [5:0] layer_next [0:1];
  reg [7:0] info_start [0:1];
  reg [3:0] info_degree [0:1];
  reg [1:0] info_last;
  reg [3:0] iteration [0:1];

  wire [17:0] info_word0;
  wire [17:0] info_word1;

  ldpc_layer_rom u_info0 (.addr(layer_next[0]), .data(info_word0));
  ldpc_layer_rom u_info1 (.addr(layer_next[1]), .data(info_word1));

  wire [11:0] unused_row = {info_word0[5:0], info_word1[5:0]};

  reg [LAYERS-1:0] later0;
  reg [LAYERS-1:0] later1;
  reg [5:0]        following0;
  reg [5:0]        following1;
  integer          position;

  always @(*) begin
    for (position = 0; position < LAYERS; position = position + 1) begin
      later0[position] = active0[position] && position > layer_next[0];
      later1[position] = active1[position] && position > layer_next[1];
    end
    following0 = 6'd0;
    following1 = 6'd0;
    for (position = LAYERS - 1; position >= 0; position = position - 1) begin
      if (later0[position])
        following0 = position[5:0];
      if (later1[position])
        following1 = position[5:0];
    end
  end

  always @(posedge clk) begin
    info_start[0]  <= info_word0[13:6];
    info_degree[0] <= info_word0[17:14];
    info_last[0]   <= (later0 == {LAYERS{1'b0}});
    info_start[1]  <= info_word1[13:6];
    info_degree[1] <= info_word1[17:14];
    info_last[1]   <= (later1 == {LAYERS{1'b0}});
  end

  // pass selection, alternating between the slots
  reg       last_slot;
  reg       pointer_valid;
  reg       pointer_slot;
  reg       pointer_readout;
  reg       pointer_first;
  reg [7:0] pointer_entry;
  reg [5:0] pointer_layer;
  reg [3:0] pointer_degree;
  reg       pointer_first_iteration;
  reg       pointer_parity;
  reg       pointer_last_layer;
  reg       pointer_half;
  reg       pointer_both;
  reg       pointer_final;

  wire [1:0] decode_go;

  reg  [1:0] info_stale;
  reg  [1:0] fresh;
  reg  [1:0] at_first_layer;

  // start a new codeblock in step with the other slot
  // A slot with iterations left is joined at an iteration boundary or just
  // after the first pass of one. A slot without (free, reading out, or past
  // its last pass) is not waited for, but the new codeblock holds its second
  // pass for up to PARTNER_WAIT cycles, and until a joining codeblock has
  // made its first pass, so that both run the same rows and end together.
  localparam [6:0] PARTNER_WAIT = 7'd127;

  reg  [6:0] patience [0:1];
  wire [1:0] work;
  wire [1:0] aligned;
  wire [1:0] first_only;
  wire [1:0] in_step;
  wire [1:0] held;

  assign work[0] = decoding[0] && iteration[0] < caps[3:0];
  assign work[1] = decoding[1] && iteration[1] < caps[7:4];
  assign aligned[0] = layer_next[0] == 6'd0 || at_first_layer[0];
  assign aligned[1] = layer_next[1] == 6'd0 || at_first_layer[1];
  assign first_only[0] = at_first_layer[0] && iteration[0] == 4'd0;
  assign first_only[1] = at_first_layer[1] && iteration[1] == 4'd0;
  assign in_step[0] = !fresh[0] || !work[1] || aligned[1];
  assign in_step[1] = !fresh[1] || !work[0] || aligned[0];
  assign held[0] = first_only[0] && (fresh[1] || !work[1] && patience[0] != PARTNER_WAIT);
  assign held[1] = first_only[1] && (fresh[0] || !work[0] && patience[1] != PARTNER_WAIT);
  assign decode_go[0] = decoding[0] && !info_stale[0] && in_step[0] && !held[0] && iteration[0] < caps[3:0];
  assign decode_go[1] = decoding[1] && !info_stale[1] && in_step[1] && !held[1] && iteration[1] < caps[7:4];

  wire [1:0] runnable = decode_go | readout_go;
  // a new codeblock's first pass goes ahead of the other slot's next pass
  wire [1:0] fresh_go = decode_go & fresh;
  wire       prefer = fresh_go[0] ? 1'b0 : fresh_go[1] ? 1'b1 : ~last_slot;
  wire       pick = runnable[prefer] ? prefer : ~prefer;
  wire       pick_any = |runnable;
  wire       pick_decode = decode_go[pick];

  wire issue;
  reg  candidate_last;

  wire next_pass = !pointer_valid || (issue && candidate_last);
  wire select = next_pass && pick_any;

  assign readout_taken[0] = select && pick == 1'b0 && !pick_decode;
  assign readout_taken[1] = select && pick == 1'b1 && !pick_decode;

  always @(posedge clk) begin
    if (!rst_n) begin
      pointer_valid <= 1'b0;
      last_slot     <= 1'b1;
    end else if (next_pass) begin
      pointer_valid <= pick_any;
      if (pick_any)
        last_slot <= pick;
    end
  end

  always @(posedge clk) begin
    if (select) begin
      pointer_slot            <= pick;
      pointer_readout         <= !pick_decode;
      pointer_first           <= 1'b1;
      pointer_entry           <= pick_decode ? info_start[pick] : 8'd0;
      pointer_layer           <= layer_next[pick];
      pointer_degree          <= info_degree[pick];
      pointer_first_iteration <= (iteration[pick] == 4'd0);
      pointer_parity          <= iteration[pick][0];
      pointer_last_layer      <= info_last[pick];
      pointer_half            <= readout_half[pick];
      pointer_both            <= readout_both[pick];
      pointer_final           <= readout_final[pick];
    end else if (issue) begin
      pointer_first <= 1'b0;
      pointer_entry <= pointer_entry + 8'd1;
    end
  end

  // layer and iteration of the next pass of each slot
  integer slot;

  always @(posedge clk) begin
    for (slot = 0; slot < 2; slot = slot + 1) begin
      info_stale[slot] <= 1'b0;
      if (!rst_n || started[slot]) begin
        layer_next[slot] <= 6'd0;
        iteration[slot]  <= 4'd0;
        info_stale[slot] <= 1'b1;
        fresh[slot]      <= rst_n;
        at_first_layer[slot] <= 1'b0;
      end else if (select && pick_decode && pick == slot[0]) begin
        layer_next[slot] <= (slot == 0) ? following0 : following1;
        info_stale[slot] <= 1'b1;
        fresh[slot]      <= 1'b0;
        at_first_layer[slot] <= (layer_next[slot] == 6'd0);
        if (info_last[slot])
          iteration[slot] <= iteration[slot] + 4'd1;
      end
    end
  end

  // cycles that a new codeblock has held its second pass
  always @(posedge clk) begin
    for (slot = 0; slot < 2; slot = slot + 1) begin
      if (!rst_n || started[slot])
        patience[slot] <= 7'd0;
      else if (first_only[slot] && !work[1 - slot] && patience[slot] != PARTNER_WAIT)
        patience[slot] <= patience[slot] + 7'd1;
    end
  end

  // candidate circulant, schedule ROM word registered
  wire [83:0] schedule;

  ldpc_sched_rom u_schedule (
    .addr (pointer_entry),
    .data (schedule)
  );

  wire [2:0] pointer_set = pointer_slot ? shift_sets[5:3] : shift_sets[2:0];
  wire [5:0] next_column = pointer_readout ? pointer_entry[5:0] : schedule[5:0];
  wire       schedule_first_read = pointer_first_iteration && schedule[82];

  reg       candidate_valid;
  reg       candidate_slot;
  reg       candidate_readout;
  reg       candidate_first;
  reg [5:0] candidate_column;
  reg [8:0] candidate_value;
  reg [3:0] candidate_position;
  reg       candidate_from_load;
  reg       candidate_zero;
  reg       candidate_first_iteration;
  reg       candidate_parity;
  reg       candidate_last_layer;
  reg [5:0] candidate_layer;
  reg [3:0] candidate_degree;
  reg       candidate_half;
  reg       candidate_both;
  reg       candidate_final;
  reg [6:0] candidate_index;
  reg [5:0] candidate_limit;

  always @(posedge clk) begin
    if (!rst_n)
      candidate_valid <= 1'b0;
    else
      candidate_valid <= pointer_valid;
  end

  always @(posedge clk) begin
    candidate_slot            <= pointer_slot;
    candidate_readout         <= pointer_readout;
    candidate_first           <= pointer_first;
    candidate_column          <= next_column;
    candidate_value           <= schedule[6 + 9*pointer_set +: 9];
    candidate_position        <= schedule[81:78];
    candidate_last            <= pointer_readout ? (pointer_entry == 8'd9) : schedule[83];
    candidate_from_load       <= !pointer_readout && schedule_first_read && schedule[5:1] != 5'd0;
    candidate_zero            <= !pointer_readout && schedule_first_read && schedule[5:1] == 5'd0;
    candidate_first_iteration <= pointer_first_iteration;
    candidate_parity          <= pointer_parity;
    candidate_last_layer      <= pointer_last_layer;
    candidate_layer           <= pointer_layer;
    candidate_degree          <= pointer_degree;
    candidate_half            <= pointer_half;
    candidate_both            <= pointer_both;
    candidate_final           <= pointer_final;
    candidate_index           <= pointer_slot ? 7'd52 + {1'b0, next_column} : {1'b0, next_column};
    candidate_limit           <= {1'b0, pointer_degree, 1'b0} + 6'd9;
  end

  // scoreboard, one pending bit for each slot and column
  reg [103:0] pending;

  wire [6:0] clear_index = clear_slot ? 7'd52 + {1'b0, clear_column} : {1'b0, clear_column};

  // write-back end of the last pass, counted down
  reg [5:0] tail;
  reg       even;

  wire       tail_ok = candidate_readout || !candidate_first || tail <= candidate_limit;
  wire       pending_ok = candidate_readout || !pending[candidate_index];
  wire       load_ok = !candidate_from_load || load_ready[candidate_slot];

  assign issue = even && candidate_valid && tail_ok && pending_ok && load_ok;

  always @(posedge clk) begin
    if (!rst_n) begin
      even    <= 1'b0;
      tail    <= 6'd0;
      pending <= {104{1'b0}};
    end else begin
      even <= !even;
      if (issue && !candidate_readout && candidate_last)
        tail <= {1'b0, candidate_degree, 1'b0} + 6'd10;
      else if (tail != 6'd0)
        tail <= tail - 6'd1;
      if (clear)
        pending[clear_index] <= 1'b0;
      if (issue && !candidate_readout)
        pending[candidate_index] <= 1'b1;
    end
  end

  assign claim[0] = issue && candidate_from_load && !candidate_slot;
  assign claim[1] = issue && candidate_from_load && candidate_slot;
  assign issued[0] = issue && !candidate_readout && !candidate_slot;
  assign issued[1] = issue && !candidate_readout && candidate_slot;

  // issued circulant, split into its two beats
  reg       circ_slot;
  reg       circ_readout;
  reg       circ_first;
  reg       circ_last;
  reg [5:0] circ_column;
  reg [3:0] circ_position;
  reg       circ_from_load;
  reg       circ_zero;
  reg       circ_first_iteration;
  reg       circ_parity;
  reg       circ_last_layer;
  reg [5:0] circ_layer;
  reg [3:0] circ_degree;
  reg       circ_half;
  reg       circ_both;
  reg       circ_final;
  reg [7:0] circ_address;
  reg [1:0] beats_due;

  always @(posedge clk) begin
    if (!rst_n)
      beats_due <= 2'b00;
    else if (issue)
      beats_due <= 2'b11;
    else
      beats_due <= {1'b0, beats_due[1]};
  end

  always @(posedge clk) begin
    if (issue) begin
      circ_slot            <= candidate_slot;
      circ_readout         <= candidate_readout;
      circ_first           <= candidate_first;
      circ_last            <= candidate_last;
      circ_column          <= candidate_column;
      circ_position        <= candidate_position;
      circ_from_load       <= candidate_from_load;
      circ_zero            <= candidate_zero;
      circ_first_iteration <= candidate_first_iteration;
      circ_parity          <= candidate_parity;
      circ_last_layer      <= candidate_last_layer;
      circ_layer           <= candidate_layer;
      circ_degree          <= candidate_degree;
      circ_half            <= candidate_half;
      circ_both            <= candidate_both;
      circ_final           <= candidate_final;
      circ_address         <= {1'b0, candidate_index};
    end
  end

  reg       out_valid;
  reg       out_half;

  wire next_half = (beats_due == 2'b01);
  wire half_wanted = !circ_readout || circ_both || circ_half == next_half;

  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_half  <= 1'b0;
    end else begin
      out_valid <= beats_due[0] && half_wanted;
      out_half  <= next_half;
    end
  end

  reg       out_slot;
  reg       out_readout;
  reg [5:0] out_column;
  reg [3:0] out_position;
  reg       out_first;
  reg       out_last;
  reg       out_from_load;
  reg       out_zero;
  reg       out_first_iteration;
  reg       out_parity;
  reg       out_last_layer;
  reg [5:0] out_layer;
  reg [3:0] out_degree;
  reg       out_both;
  reg       out_final;
  reg [7:0] out_address;

  always @(posedge clk) begin
    out_slot            <= circ_slot;
    out_readout         <= circ_readout;
    out_column          <= circ_column;
    out_position        <= circ_position;
    out_first           <= circ_first;
    out_last            <= circ_last && (next_half || circ_readout && !circ_both);
    out_from_load       <= circ_from_load;
    out_zero            <= circ_zero;
    out_first_iteration <= circ_first_iteration;
    out_parity          <= circ_parity;
    out_last_layer      <= circ_last_layer;
    out_layer           <= circ_layer;
    out_degree          <= circ_degree;
    out_both            <= circ_both;
    out_final           <= circ_final;
    out_address         <= circ_address;
  end

  assign beat_valid = out_valid;
  assign beat_slot = out_slot;
  assign beat_half = out_half;
  assign beat_readout = out_readout;
  assign beat_column = out_column;
  assign beat_position = out_position;
  assign beat_first = out_first;
  assign beat_last = out_last;
  assign beat_from_load = out_from_load;
  assign beat_zero = out_zero;
  assign beat_first_iteration = out_first_iteration;
  assign beat_parity = out_parity;
  assign beat_last_layer = out_last_layer;
  assign beat_layer = out_layer;
  assign beat_degree = out_degree;
  assign beat_both = out_both;
  assign beat_final = out_final;
  assign beat_address = out_address;

  // shift of the candidate, ready when its beats reach the read stage
  wire       candidate_small = candidate_slot ? small_classes[1] : small_classes[0];
  wire [6:0] candidate_lifting = candidate_slot ? liftings[13:7] : liftings[6:0];
  wire [5:0] candidate_lanes = candidate_slot ? lanes[11:6] : lanes[5:0];

  ldpc_shift_mod u_shift_mod (
    .clk         (clk),
    .value       (candidate_value),
    .lifting     (candidate_lifting),
    .lanes       (candidate_lanes),
    .small_class       (candidate_small),
    .shift_half0 (shift_half0),
    .shift_half1 (shift_half1),
    .swap        (shift_swap)
  );

endmodule
