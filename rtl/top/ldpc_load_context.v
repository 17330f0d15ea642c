// Load context of one core slot

module ldpc_load_context #(
  parameter DEPTH = 4,
  parameter SLOT = 0
) (
  input            clk,
  input            rst_n,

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

  output           candidate_valid,
  output [4:0]     candidate_defer,
  output [6:0]     candidate_beat,
  output           candidate_zero,
  output           candidate_header,
  input            candidate_taken,

  input            return_valid,
  input            return_header,
  input  [287:0]   return_data,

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
  wire [5:0]   order_column;

  // Candidate for the read pipeline
  reg          candidate_valid_q;
  reg  [4:0]   candidate_defer_q;
  reg  [6:0]   candidate_beat_q;
  reg          candidate_zero_q;
  reg          candidate_header_q;

  // Beat queue, entry 0 at the head
  reg  [287:0] queue_data [0:DEPTH-1];
  reg  [DEPTH-1:0] queue_header;
  reg  [3:0]   queue_count;
  reg  [3:0]   reserved;
  reg  [3:0]   outstanding;

  ldpc_load_order_rom u_order (
    .addr (order_index),
    .col  (order_column)
  );

  wire         job_accept = job_valid && !active;
  wire         pop = head_taken;
  wire         push = return_valid;
  wire         column_active = order_column <= last_column;
  wire [5:0]   column_offset = order_column - 6'd2;
  wire         candidate_free = !candidate_valid_q || candidate_taken;
  wire         credit = reserved < DEPTH[3:0] || pop;
  wire         take_header = active && header_pending && candidate_free && credit;
  wire         take_beat = walking && !header_pending && column_active && candidate_free && credit;
  wire         walk_step = walking && !header_pending && (!column_active || take_beat);
  wire         walk_end = walk_step && order_index == 6'd49 && (half || !column_active);
  wire         finished = active && released && queue_count == 4'd0;

  assign idle = !active;

  // Latch the job and build its header
  always @(posedge clk) begin
    if (job_accept) begin
      large_class <= job_large;
      last_column <= job_rows + 6'd9;
      first_present <= job_first_present;
      second_present <= job_second_present;
      first_defer <= job_first_defer;
      second_defer <= job_second_defer;
      header <= {2'd0, job_second_cap, job_early, job_second_present, job_first_present,
                 job_second_id, job_first_id, job_first_cap, job_rows, job_size, 1'b1, SLOT_BIT};
    end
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
          && !candidate_valid_q && outstanding == 4'd0)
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
      half <= 1'b0;
    end else if (job_accept) begin
      walking <= 1'b1;
      order_index <= 6'd0;
      half <= 1'b0;
    end else begin
      if (take_beat)
        half <= !half;
      if (walk_step && (half || !column_active))
        order_index <= order_index + 6'd1;
      if (walk_end)
        walking <= 1'b0;
    end
  end

  // Offer one item at a time to the read pipeline
  always @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid_q <= 1'b0;
    end else if (candidate_free) begin
      candidate_valid_q <= take_header || take_beat;
    end
  end

  always @(posedge clk) begin
    if (take_header) begin
      candidate_defer_q <= first_defer;
      candidate_beat_q <= 7'd0;
      candidate_zero_q <= 1'b1;
      candidate_header_q <= 1'b1;
    end else if (take_beat) begin
      candidate_header_q <= 1'b0;
      if (large_class) begin
        candidate_defer_q <= first_defer;
        candidate_beat_q <= {column_offset, half};
        candidate_zero_q <= 1'b0;
      end else begin
        candidate_defer_q <= half ? second_defer : first_defer;
        candidate_beat_q <= {1'b0, column_offset};
        candidate_zero_q <= half ? !second_present : !first_present;
      end
    end
  end

  assign candidate_valid = candidate_valid_q;
  assign candidate_defer = candidate_defer_q;
  assign candidate_beat = candidate_beat_q;
  assign candidate_zero = candidate_zero_q;
  assign candidate_header = candidate_header_q;

  // Count queue places taken by candidates, reads and beats
  always @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 4'd0;
      outstanding <= 4'd0;
    end else begin
      reserved <= reserved + {3'd0, take_header || take_beat} - {3'd0, pop};
      outstanding <= outstanding + {3'd0, candidate_valid_q && candidate_taken} - {3'd0, push};
    end
  end

  // Queue the returned items in order
  wire [3:0]   queue_write_index = queue_count - {3'd0, pop};

  always @(posedge clk) begin
    if (!rst_n)
      queue_count <= 4'd0;
    else
      queue_count <= queue_count + {3'd0, push} - {3'd0, pop};
  end

  genvar gq;

  generate
    for (gq = 0; gq < DEPTH; gq = gq + 1) begin : g_queue
      wire [287:0] shifted_data;
      wire         shifted_header;

      if (gq < DEPTH - 1) begin : g_shift
        assign shifted_data = queue_data[gq + 1];
        assign shifted_header = queue_header[gq + 1];
      end else begin : g_last
        assign shifted_data = 288'd0;
        assign shifted_header = 1'b0;
      end

      always @(posedge clk) begin
        if (push && queue_write_index == gq) begin
          queue_data[gq] <= return_header ? 288'd0 : return_data;
          queue_header[gq] <= return_header;
        end else if (pop) begin
          queue_data[gq] <= shifted_data;
          queue_header[gq] <= shifted_header;
        end
      end
    end
  endgenerate

  assign head_valid = queue_count != 4'd0;
  assign head_llr = queue_data[0];
  assign head_desc = queue_header[0] ? header : {39'd0, SLOT_BIT};

  assign release_valid = release_pending;
  assign release_first_defer = first_defer;
  assign release_second_defer = second_defer;
  assign release_second = !large_class && second_present;

`ifndef SYNTHESIS
  // Check the queue bounds and the job hand-over
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && queue_count == DEPTH[3:0] && !pop))
      else $error("load context queue overflow");
      assert (!(pop && queue_count == 4'd0))
      else $error("load context queue underflow");
      assert (!(job_valid && active))
      else $error("job for a core slot that is still loading");
    end
  end
`endif

endmodule
