// Ingress packer

module ldpc_ingress (
  input            clk,
  input            rst_n,
  input            test_mode,

  input            ing_valid,
  output           ing_ready,
  input  [95:0]    ing_llr,
  input            ing_sop,
  input            ing_eop,
  input  [47:0]    ing_desc,

  input  [4:0]     free_slots,

  output           arrive_valid,
  input            arrive_ready,
  output [5:0]     arrive_id,
  output [23:0]    arrive_deadline,
  output [6:0]     arrive_size,
  output [5:0]     arrive_rows,
  output [3:0]     arrive_limit,
  input            answer_valid,
  input            answer_accept,
  input  [4:0]     answer_slot,

  output           abort_valid,
  input            abort_ready,
  output [4:0]     abort_slot,

  output           beat_valid,
  input            beat_ready,
  output [4:0]     beat_slot,
  output           beat_first,
  output           beat_last,
  output [287:0]   beat_data,

  output           dropped
);

  localparam [2:0] STATE_IDLE = 3'd0;
  localparam [2:0] STATE_ASK = 3'd1;
  localparam [2:0] STATE_WAIT = 3'd2;
  localparam [2:0] STATE_LOAD = 3'd3;
  localparam [2:0] STATE_DISCARD = 3'd4;
  localparam [2:0] STATE_ABORT = 3'd5;

  // Take the 5G NR lifting sizes from 3 to 96
  function size_valid(input [6:0] size);
    case (size)
      7'd3, 7'd4, 7'd5, 7'd6, 7'd7, 7'd8, 7'd9, 7'd10, 7'd11,
      7'd12, 7'd13, 7'd14, 7'd15, 7'd16, 7'd18, 7'd20, 7'd22, 7'd24,
      7'd26, 7'd28, 7'd30, 7'd32, 7'd36, 7'd40, 7'd44, 7'd48, 7'd52,
      7'd56, 7'd60, 7'd64, 7'd72, 7'd80, 7'd88, 7'd96:
        size_valid = 1'b1;
      default:
        size_valid = 1'b0;
    endcase
  endfunction

  // Input queue, two words, so that ing_ready comes from a flop
  wire [95:0]  queue_llr [0:1];
  wire         queue_sop [0:1];
  wire         queue_eop [0:1];
  wire [46:0]  queue_desc [0:1];
  reg          queue_read_pointer;
  reg          queue_write_pointer;
  reg  [1:0]   queue_count;
  reg          ready_q;
  reg          input_in_frame;
  reg  [1:0]   pending;

  reg  [2:0]   state;
  reg          abort_then_discard;
  reg          dropped_q;

  // Codeblock in progress
  reg  [6:0]   size;
  reg  [5:0]   rows;
  reg          large_class;
  reg  [2:0]   last_word;
  reg  [5:0]   last_column;
  reg  [4:0]   slot;
  reg  [2:0]   word;
  reg  [5:0]   column;
  reg  [6:0]   remaining;
  reg          first_column;

  reg          arrive_valid_q;
  reg  [5:0]   arrive_id_q;
  reg  [23:0]  arrive_deadline_q;
  reg  [3:0]   arrive_limit_q;

  reg  [287:0] even_lanes;
  reg  [287:0] odd_lanes;

  // Beat waiting for the deferral memory, and the odd beat of a large
  // column still in its lanes
  reg          out_valid;
  reg  [287:0] out_data;
  reg          out_first;
  reg          out_last;
  reg  [4:0]   out_slot;
  reg          odd_pending;
  reg          odd_last;

  wire         push = ing_valid && ing_ready;
  wire         head_valid = queue_count != 2'd0;
  wire [95:0]  head_llr = queue_llr[queue_read_pointer];
  wire         head_sop = queue_sop[queue_read_pointer];
  wire         head_eop = queue_eop[queue_read_pointer];
  wire [46:0]  head_desc = queue_desc[queue_read_pointer];

  wire [6:0]   head_size = head_desc[6:0];
  wire [5:0]   head_rows = head_desc[12:7];
  wire         head_rows_valid = head_rows >= 6'd4 && head_rows <= 6'd42;
  wire         head_desc_valid = size_valid(head_size) && head_rows_valid;
  wire [2:0]   head_last_word = 3'((head_size - 7'd1) >> 4);

  wire         word_last_of_column = word == last_word;
  wire         word_last_of_block = word_last_of_column && column == last_column;
  wire         out_free = !out_valid || beat_ready;
  wire         load_stall = state == STATE_LOAD
                            && (odd_pending ? !out_free || word_last_of_column : word_last_of_column && !out_free);
  wire         framing_error = (head_eop && !word_last_of_block) || (word_last_of_block && !head_eop);

  // Pop the head
  reg          pop;
  reg          release_pending;

  always @* begin
    pop = 1'b0;
    release_pending = 1'b0;
    case (state)
      STATE_IDLE: begin
        if (head_valid && !(head_sop && head_desc_valid))
          pop = 1'b1;
        if (head_valid && head_sop && !head_desc_valid)
          release_pending = 1'b1;
      end
      STATE_WAIT: begin
        if (answer_valid) begin
          release_pending = 1'b1;
          pop = !answer_accept;
        end
      end
      STATE_LOAD: begin
        pop = head_valid && !load_stall;
      end
      STATE_DISCARD: begin
        pop = head_valid;
      end
      default: begin
        pop = 1'b0;
      end
    endcase
  end

  // Update the input queue and its ready flop. A new codeblock is taken only
  // while a deferral slot is left over for it after the first words still queued.
  wire       opens_frame = !input_in_frame && ing_sop;
  wire       frame_next = push ? (input_in_frame ? !ing_eop : (ing_sop && !ing_eop)) : input_in_frame;
  wire [1:0] count_next = queue_count + {1'b0, push} - {1'b0, pop};
  wire [1:0] pending_next = pending + {1'b0, push && opens_frame} - {1'b0, release_pending};

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_read_pointer <= 1'b0;
      queue_write_pointer <= 1'b0;
      queue_count <= 2'd0;
      ready_q <= 1'b1;
      input_in_frame <= 1'b0;
      pending <= 2'd0;
    end else begin
      if (push) begin
        queue_write_pointer <= !queue_write_pointer;
      end
      if (pop)
        queue_read_pointer <= !queue_read_pointer;
      queue_count <= count_next;
      input_in_frame <= frame_next;
      pending <= pending_next;
      ready_q <= count_next <= 2'd1 && (frame_next || free_slots > {3'd0, pending_next});
    end
  end

  // Load each queue entry through a clock gate
  genvar ge;

  generate
    for (ge = 0; ge < 2; ge = ge + 1) begin : g_entry
      wire         entry_clk;
      reg  [144:0] entry;

      ldpc_clock_gate u_gate (
        .clk       (clk),
        .enable    (push && queue_write_pointer == ge),
        .test_mode (test_mode),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= {ing_desc[47:24], ing_desc[22:0], ing_eop, ing_sop, ing_llr};
      end

      assign queue_llr[ge] = entry[95:0];
      assign queue_sop[ge] = entry[96];
      assign queue_eop[ge] = entry[97];
      assign queue_desc[ge] = entry[144:98];
    end
  endgenerate

  assign ing_ready = ready_q;

  // Ignore the reserved descriptor bit
  /* verilator lint_off UNUSEDSIGNAL */
  wire         desc_reserved = ing_desc[23];
  /* verilator lint_on UNUSEDSIGNAL */

  // Mask LLRs at or above Z
  reg  [95:0]  masked;
  reg  [47:0]  even_word;
  reg  [47:0]  odd_word;
  reg  [287:0] even_next;
  reg  [287:0] odd_next;
  integer i;

  always @* begin
    for (i = 0; i < 16; i = i + 1)
      masked[6 * i +: 6] = remaining > i[6:0] ? head_llr[6 * i +: 6] : 6'd0;
    for (i = 0; i < 8; i = i + 1) begin
      even_word[6 * i +: 6] = masked[12 * i +: 6];
      odd_word[6 * i +: 6] = masked[12 * i + 6 +: 6];
    end
    even_next = word == 3'd0 ? 288'd0 : even_lanes;
    odd_next = word == 3'd0 ? 288'd0 : odd_lanes;

    // Place the word with constant part-selects
    // A part-select indexed by word is read by synthesis as a shift with a
    // negative offset, which the simulator evaluates wrongly on the netlist.
    for (i = 0; i < 6; i = i + 1) begin
      if (large_class && word == i[2:0]) begin
        even_next[48 * i +: 48] = even_word;
        odd_next[48 * i +: 48] = odd_word;
      end
    end
    for (i = 0; i < 3; i = i + 1) begin
      if (!large_class && word[1:0] == i[1:0])
        even_next[96 * i +: 96] = masked;
    end
  end

  // Step through the codeblock
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      abort_then_discard <= 1'b0;
      arrive_valid_q <= 1'b0;
      dropped_q <= 1'b0;
    end else begin
      dropped_q <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (head_valid && head_sop) begin
            if (!head_desc_valid) begin
              dropped_q <= 1'b1;
              if (!head_eop)
                state <= STATE_DISCARD;
            end else begin
              arrive_valid_q <= 1'b1;
              state <= STATE_ASK;
            end
          end
        end
        STATE_ASK: begin
          if (arrive_ready) begin
            arrive_valid_q <= 1'b0;
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (answer_valid) begin
            if (answer_accept) begin
              state <= STATE_LOAD;
            end else begin
              dropped_q <= 1'b1;
              state <= head_eop ? STATE_IDLE : STATE_DISCARD;
            end
          end
        end
        STATE_LOAD: begin
          if (pop) begin
            if (framing_error) begin
              dropped_q <= 1'b1;
              abort_then_discard <= !head_eop;
              state <= STATE_ABORT;
            end else if (word_last_of_block) begin
              state <= STATE_IDLE;
            end
          end
        end
        STATE_DISCARD: begin
          if (pop && head_eop)
            state <= STATE_IDLE;
        end
        default: begin
          if (abort_ready)
            state <= abort_then_discard ? STATE_DISCARD : STATE_IDLE;
        end
      endcase
    end
  end

  // Latch the descriptor
  always @(posedge clk) begin
    if (state == STATE_IDLE && head_valid && head_sop) begin
      size <= head_size;
      rows <= head_rows;
      large_class <= head_size > 7'd48;
      last_word <= head_last_word;
      last_column <= head_rows + 6'd7;
      arrive_id_q <= head_desc[22:17];
      arrive_deadline_q <= head_desc[46:23];
      arrive_limit_q <= head_desc[16:13];
    end
    if (state == STATE_WAIT && answer_valid)
      slot <= answer_slot;
  end

  // Walk the words and columns
  always @(posedge clk) begin
    if (state != STATE_LOAD) begin
      word <= 3'd0;
      column <= 6'd0;
      remaining <= size;
      first_column <= 1'b1;
    end else if (pop) begin
      if (word_last_of_column) begin
        word <= 3'd0;
        column <= column + 6'd1;
        remaining <= size;
        first_column <= 1'b0;
      end else begin
        word <= word + 3'd1;
        remaining <= remaining - 7'd16;
      end
    end
  end

  // Load the lanes and the output beat through clock gates
  wire lanes_clk;
  wire out_clk;
  wire column_done = state == STATE_LOAD && pop && word_last_of_column && !framing_error;
  wire out_load = out_free && (odd_pending || column_done);

  ldpc_clock_gate u_lanes_gate (
    .clk       (clk),
    .enable    (state == STATE_LOAD && pop),
    .test_mode (test_mode),
    .gated_clk (lanes_clk)
  );

  ldpc_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .test_mode (test_mode),
    .gated_clk (out_clk)
  );

  always @(posedge lanes_clk) begin
    even_lanes <= even_next;
    odd_lanes <= odd_next;
  end

  always @(posedge out_clk) begin
    out_data <= odd_pending ? odd_lanes : even_next;
  end

  // Hand finished columns to the deferral memory, the odd beat of a large
  // column in the cycle after its even beat leaves
  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      odd_pending <= 1'b0;
    end else if (out_load) begin
      out_valid <= 1'b1;
      if (odd_pending) begin
        odd_pending <= 1'b0;
        out_first <= 1'b0;
        out_last <= odd_last;
      end else begin
        odd_pending <= large_class;
        odd_last <= word_last_of_block;
        out_first <= first_column;
        out_last <= !large_class && word_last_of_block;
        out_slot <= slot;
      end
    end else if (beat_ready) begin
      out_valid <= 1'b0;
    end
  end

  assign beat_valid = out_valid;
  assign beat_slot = out_slot;
  assign beat_first = out_first;
  assign beat_last = out_last;
  assign beat_data = out_data;

  assign arrive_valid = arrive_valid_q;
  assign arrive_id = arrive_id_q;
  assign arrive_deadline = arrive_deadline_q;
  assign arrive_size = size;
  assign arrive_rows = rows;
  assign arrive_limit = arrive_limit_q;

  assign abort_valid = state == STATE_ABORT;
  assign abort_slot = slot;
  assign dropped = dropped_q;

endmodule
