// Load context of one core slot

module ldpc_load_context #(
  parameter SLOT = 0
) (
  input            clk,
  input            rst_n,
  input            test_mode,

  input            job_valid,
  input            job_large,
  input  [6:0]     job_size,
  input  [5:0]     job_rows,
  input  [3:0]     job_first_cap,
  input  [3:0]     job_second_cap,
  input  [5:0]     job_first_id,
  input  [5:0]     job_second_id,
  input            job_first_present,
  input            job_second_present,
  input  [4:0]     job_first_defer,
  input  [4:0]     job_second_defer,
  input            job_early,
  output           idle,

  output           request_free,
  output           request_held,
  output [10:0]    request_word,
  output [2:0]     request_phase,
  output           request_zero,
  output           request_header,
  input            request_taken,

  input            return_valid,
  input            return_header,
  input  [287:0]   return_data_inverse,

  output           head_valid,
  output [287:0]   head_llr,
  output [39:0]    head_desc,
  input            head_taken,

  output           release_valid,
  input            release_done,
  output [4:0]     release_first_defer,
  output [4:0]     release_second_defer,
  output           release_second
);

  localparam [0:0] SLOT_BIT = SLOT[0];

  // First word of each deferral slot, as in the deferral memory
  function [10:0] slot_base(input [4:0] slot);
    case (slot)
      5'd0:    slot_base = 11'd0;
      5'd1:    slot_base = 11'd113;
      5'd2:    slot_base = 11'd226;
      5'd3:    slot_base = 11'd339;
      5'd4:    slot_base = 11'd452;
      5'd5:    slot_base = 11'd565;
      5'd6:    slot_base = 11'd678;
      5'd7:    slot_base = 11'd791;
      5'd8:    slot_base = 11'd904;
      5'd9:    slot_base = 11'd1017;
      5'd10:   slot_base = 11'd1130;
      5'd11:   slot_base = 11'd1243;
      5'd12:   slot_base = 11'd1356;
      5'd13:   slot_base = 11'd1469;
      5'd14:   slot_base = 11'd1582;
      5'd15:   slot_base = 11'd1695;
      5'd16:   slot_base = 11'd1808;
      default: slot_base = 11'd1921;
    endcase
  endfunction

  // Job
  reg          active;
  reg          large_class;
  reg  [5:0]   last_column;
  reg  [39:0]  header;
  reg          first_present;
  reg          second_present;
  reg  [4:0]   first_defer;
  reg  [4:0]   second_defer;
  reg          header_pending;
  reg          release_pending;
  reg          released;

  // Load-order walk
  reg  [5:0]   order_index;
  reg          half;
  reg          walking;
  reg  [5:0]   order_column;
  wire [5:0]   following_column;
  wire [5:0]   first_column;

  // Next item for the read pipeline
  reg          candidate_valid;
  reg  [10:0]  candidate_word;
  reg  [2:0]   candidate_phase;
  reg          candidate_zero;
  reg          candidate_header;

  // Two output registers, taken in turn, and the reads in flight
  reg  [1:0]   in_flight;
  reg  [1:0]   held_count;
  reg          write_entry;
  reg          read_entry;
  reg  [1:0]   entry_header;
  reg  [287:0] entry0_llr_inverse;
  reg  [287:0] entry1_llr_inverse;

  // Look up the next column a step ahead, so that the ROM stays out of the
  // word arithmetic
  ldpc_load_order_rom u_order (
    .addr (order_index + 6'd1),
    .col  (following_column)
  );

  ldpc_load_order_rom u_order_first (
    .addr (6'd0),
    .col  (first_column)
  );

  wire         job_accept = job_valid && !active;
  wire         column_active = order_column <= last_column;
  wire [5:0]   column_offset = order_column - 6'd2;
  wire         candidate_free = !candidate_valid;
  wire         header_next = active && header_pending;
  wire         beat_next = walking && !header_pending && column_active;
  wire         take_header = header_next && candidate_free;
  wire         take_beat = beat_next && candidate_free;
  wire         walk_step = walking && !header_pending && (!column_active || take_beat);
  wire         walk_end = walk_step && order_index == 6'd49 && (half || !column_active);
  wire         finished = active && released && held_count == 2'd0;

  assign idle = !active;

  // Latch the job and build its header behind a clock gate
  wire         job_clk;

  ldpc_clock_gate u_job_gate (
    .clk       (clk),
    .enable    (job_accept),
    .test_mode (test_mode),
    .gated_clk (job_clk)
  );

  always @(posedge job_clk) begin
    large_class <= job_large;
    last_column <= job_rows + 6'd9;
    first_present <= job_first_present;
    second_present <= job_second_present;
    first_defer <= job_first_defer;
    second_defer <= job_second_defer;
    header <= {2'd0, job_second_cap, job_early, job_second_present, job_first_present,
               job_second_id, job_first_id, job_first_cap, job_rows, job_size, 1'b1, SLOT_BIT};
  end

  // Step through the job: header, beats, slot release, drain
  always @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      header_pending <= 1'b0;
      release_pending <= 1'b0;
      released <= 1'b0;
    end else begin
      if (job_accept) begin
        active <= 1'b1;
        header_pending <= 1'b1;
        released <= 1'b0;
      end else if (finished) begin
        active <= 1'b0;
      end
      if (take_header)
        header_pending <= 1'b0;
      if (active && !released && !release_pending && !walking && !header_pending
          && !candidate_valid && in_flight == 2'd0)
        release_pending <= 1'b1;
      if (release_done) begin
        release_pending <= 1'b0;
        released <= 1'b1;
      end
    end
  end

  // Walk the load order, both halves of each active column
  always @(posedge clk) begin
    if (!rst_n) begin
      walking <= 1'b0;
      order_index <= 6'd0;
      order_column <= first_column;
      half <= 1'b0;
    end else if (job_accept) begin
      walking <= 1'b1;
      order_index <= 6'd0;
      order_column <= first_column;
      half <= 1'b0;
    end else begin
      if (take_beat)
        half <= !half;
      if (walk_step && (half || !column_active)) begin
        order_index <= order_index + 6'd1;
        order_column <= following_column;
      end
      if (walk_end)
        walking <= 1'b0;
    end
  end

  // Prepare the next item
  // Refill only a register that is already empty, so that the core's late
  // ready stops at request_taken. The refill takes a cycle more, which the
  // reads in flight cover.
  always @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else if (candidate_free) begin
      candidate_valid <= take_header || take_beat;
    end else if (request_taken) begin
      candidate_valid <= 1'b0;
    end
  end

  // Place the next beat in its slot's words
  wire [6:0]   beat_index = large_class ? {column_offset, half} : {1'b0, column_offset};
  wire [4:0]   beat_defer = !large_class && half ? second_defer : first_defer;
  wire [10:0]  beat_word = slot_base(beat_defer) + {4'd0, beat_index} + {7'd0, beat_index[6:3]};

  always @(posedge clk) begin
    if (candidate_free && (header_next || beat_next)) begin
      candidate_word <= header_next ? slot_base(first_defer) : beat_word;
      candidate_phase <= header_next ? 3'd0 : beat_index[2:0];
      candidate_header <= header_next;
      if (header_next)
        candidate_zero <= 1'b1;
      else if (large_class)
        candidate_zero <= 1'b0;
      else
        candidate_zero <= half ? !second_present : !first_present;
    end
  end

  // Issue a read only while the two output registers can take every return,
  // so two reads can be in flight. Full registers free one when the core
  // takes its beat in this cycle, which the dispatcher adds late to
  // request_held. Returns arrive in order and fill the registers in turn,
  // and the core takes them in the same turn.
  wire [1:0]   occupied = in_flight + held_count;

  assign request_free = candidate_valid && occupied < 2'd2;
  assign request_held = candidate_valid && occupied == 2'd2 && held_count != 2'd0;
  assign request_word = candidate_word;
  assign request_phase = candidate_phase;
  assign request_zero = candidate_zero;
  assign request_header = candidate_header;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 2'd0;
      held_count <= 2'd0;
      write_entry <= 1'b0;
      read_entry <= 1'b0;
    end else begin
      in_flight <= in_flight + {1'b0, request_taken} - {1'b0, return_valid};
      held_count <= held_count + {1'b0, return_valid} - {1'b0, head_taken};
      if (return_valid)
        write_entry <= !write_entry;
      if (head_taken)
        read_entry <= !read_entry;
    end
  end

  always @(posedge clk) begin
    if (return_valid)
      entry_header[write_entry] <= return_header;
  end

  // Load the beats through clock gates, since the registers are wide. Keep
  // them inverted, because the kit's flops have only a QN output.
  wire         entry0_clk;
  wire         entry1_clk;

  ldpc_clock_gate u_entry0_gate (
    .clk       (clk),
    .enable    (return_valid && !return_header && !write_entry),
    .test_mode (test_mode),
    .gated_clk (entry0_clk)
  );

  ldpc_clock_gate u_entry1_gate (
    .clk       (clk),
    .enable    (return_valid && !return_header && write_entry),
    .test_mode (test_mode),
    .gated_clk (entry1_clk)
  );

  always @(posedge entry0_clk) begin
    entry0_llr_inverse <= return_data_inverse;
  end

  always @(posedge entry1_clk) begin
    entry1_llr_inverse <= return_data_inverse;
  end

  wire         held_header = entry_header[read_entry];

  assign head_valid = held_count != 2'd0;
  assign head_llr = read_entry ? ~entry1_llr_inverse : ~entry0_llr_inverse;
  assign head_desc = held_header ? header : {39'd0, SLOT_BIT};

  assign release_valid = release_pending;
  assign release_first_defer = first_defer;
  assign release_second_defer = second_defer;
  assign release_second = !large_class && second_present;

`ifndef SYNTHESIS
  // Check only after the first reset
  // A random start state breaks the rules below before the reset has
  // reached the registers.
  reg reset_seen = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  // Check the register hand-over and the job hand-over
  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(return_valid && held_count == 2'd2))
      else $error("load context register overrun");
      assert (!(return_valid && in_flight == 2'd0))
      else $error("load context return without a read");
      assert (!(head_taken && held_count == 2'd0))
      else $error("load context register underrun");
      assert (!(job_valid && active))
      else $error("job for a core slot that is still loading");
    end
  end
`endif

endmodule
