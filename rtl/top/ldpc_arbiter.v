// Retransmission arbiter

module ldpc_arbiter (
  input             clk,
  input             rst_n,
  input             test_mode,

  input             arrive_valid,
  output            arrive_ready,
  input  [5:0]      arrive_id,
  input  [23:0]     arrive_deadline,
  input  [6:0]      arrive_size,
  input  [5:0]      arrive_rows,
  input  [3:0]      arrive_limit,
  output            answer_valid,
  output            answer_accept,
  output [4:0]      answer_slot,

  input             abort_valid,
  output            abort_ready,
  input  [4:0]      abort_slot,

  input             filled_valid,
  output            filled_ready,
  input  [4:0]      filled_slot,

  input             release_valid,
  output            release_ready,
  input  [4:0]      release_first_defer,
  input  [4:0]      release_second_defer,
  input             release_second,

  input             done_valid,
  input  [5:0]      done_id,
  input             done_ack,
  output            done_expired,
  output            done_retx,

  output            exp_valid,
  output            exp_valid_next,
  input             exp_ready,
  output [5:0]      exp_id,

  output            job_valid,
  output [1:0]      job_core,
  output            job_slot,
  output            job_large,
  output [6:0]      job_size,
  output [5:0]      job_rows,
  output [3:0]      job_first_cap,
  output [3:0]      job_second_cap,
  output [5:0]      job_first_id,
  output [5:0]      job_second_id,
  output            job_first_present,
  output            job_second_present,
  output [4:0]      job_first_defer,
  output [4:0]      job_second_defer,
  output            job_early,
  output [7:0]      busy_slots,

  input             cfg_dispatch_en,
  input             cfg_early_term_en,
  input  [3:0]      cfg_iter_shift,

  output            ev_arrived,
  output            ev_retx,
  output            ev_expired,

  output [4:0]      free_slots,
  output [6:0]      open_count,
  output [23:0]     time_now
);

  localparam [2:0] ID_FREE = 3'd0;
  localparam [2:0] ID_ARRIVING = 3'd1;
  localparam [2:0] ID_DEFERRED = 3'd2;
  localparam [2:0] ID_DECODING = 3'd3;
  localparam [2:0] ID_WAITING = 3'd4;

  localparam [2:0] PICK_IDLE = 3'd0;
  localparam [2:0] PICK_HEAD = 3'd1;
  localparam [2:0] PICK_PARTNER = 3'd2;
  localparam [2:0] PICK_PLACE = 3'd3;
  localparam [2:0] PICK_CHECK = 3'd4;
  localparam [2:0] PICK_COMMIT = 3'd5;

  integer i;

  // Time base: ticks of 1,024 cycles
  reg  [9:0]   tick_count;
  reg  [23:0]  now;

  wire         tick = tick_count == 10'd1023;

  always @(posedge clk) begin
    if (!rst_n) begin
      tick_count <= 10'd0;
      now <= 24'd0;
    end else begin
      tick_count <= tick_count + 10'd1;
      if (tick)
        now <= now + 24'd1;
    end
  end

  // Open-codeblock table, one entry for each id. passed_now holds whether
  // the id's deadline has passed, and passed_next whether it will have passed
  // after the next tick.
  reg  [2:0]   id_state [0:63];
  wire [23:0]  id_deadline [0:63];
  reg  [63:0]  id_retx;
  reg  [63:0]  passed_now;
  reg  [63:0]  passed_next;

  // Deferral slots
  reg  [17:0]  slot_used;
  reg  [17:0]  slot_deferred;
  wire [5:0]   slot_owner [0:17];
  wire [23:0]  slot_deadline [0:17];
  reg  [17:0]  slot_passed_now;
  reg  [17:0]  slot_passed_next;
  wire [6:0]   slot_size [0:17];
  wire [5:0]   slot_rows [0:17];
  wire [3:0]   slot_limit [0:17];

  // Core slots: busy, the id of each half, and the class of each core
  reg  [7:0]   slot_busy;
  reg  [15:0]  half_present;
  reg  [5:0]   half_id [0:15];
  reg  [3:0]   core_small;

  reg  [4:0]   free_count;
  reg  [6:0]   open_total;

  // Lowest free deferral slot
  reg  [4:0]   free_slot;
  reg          free_slot_valid;

  always @* begin
    free_slot = 5'd0;
    free_slot_valid = 1'b0;
    for (i = 17; i >= 0; i = i - 1) begin
      if (!slot_used[i]) begin
        free_slot = i[4:0];
        free_slot_valid = 1'b1;
      end
    end
  end

  // Decode done reads the table in its own cycle
  assign done_expired = passed_now[done_id];
  assign done_retx = id_retx[done_id];

  // Expiry scan over the ids, with the deferral slot of a deferred id found
  // by its owner
  reg  [5:0]   scan_id;
  reg          expiry_pending;
  reg  [5:0]   expiry_id;
  reg  [4:0]   scan_slot;
  wire [2:0]   scan_state = id_state[scan_id];
  wire         scan_passed = passed_now[scan_id];
  wire         scan_deferred = scan_state == ID_DEFERRED && scan_passed;
  wire         scan_waiting = scan_state == ID_WAITING && scan_passed;
  wire         scan_room = !(scan_deferred && expiry_pending);

  always @* begin
    scan_slot = 5'd0;
    for (i = 0; i < 18; i = i + 1)
      if (slot_deferred[i] && slot_owner[i] == scan_id)
        scan_slot = i[4:0];
  end

  // Dispatch pipeline registers
  reg  [2:0]   pick_state;
  reg          head_valid;
  reg  [4:0]   head;
  reg  [5:0]   head_picked;
  reg  [23:0]  head_deadline;
  reg  [6:0]   head_size;
  reg  [5:0]   head_rows;
  reg  [3:0]   head_limit;
  reg          partner_valid;
  reg  [4:0]   partner;
  reg  [5:0]   partner_picked;
  reg  [23:0]  partner_deadline;
  reg  [3:0]   partner_limit;
  reg  [23:0]  head_remaining;
  reg  [23:0]  partner_remaining;
  reg          place_valid;
  reg  [1:0]   place_core;
  reg          place_slot;
  reg  [3:0]   first_cap;
  reg  [3:0]   second_cap;
  wire         commit_request = pick_state == PICK_COMMIT;

  // One table event a cycle: decode done, then the ingress side (framing
  // drop, slot filled, first word while a slot is free), then expiry, then
  // the dispatch commit. Slot releases after a load write only the slot
  // flags, so they bypass the table port.
  wire         take_done = done_valid;
  wire         take_abort = !take_done && abort_valid;
  wire         take_filled = !take_done && !take_abort && filled_valid;
  wire         take_arrive = !take_done && !take_abort && !take_filled && arrive_valid && free_slot_valid;
  wire         event_busy = take_done || take_abort || take_filled || take_arrive;
  wire         take_scan = !event_busy && (scan_deferred || scan_waiting) && scan_room;
  wire         take_commit = !event_busy && !take_scan && commit_request;
  wire         take_release = release_valid;

  assign abort_ready = take_abort;
  assign filled_ready = take_filled;
  assign release_ready = take_release;
  assign arrive_ready = take_arrive;

  // Arrival outcome
  wire [2:0]   arrive_state = id_state[arrive_id];
  wire         arrive_open = arrive_state == ID_ARRIVING || arrive_state == ID_DEFERRED || arrive_state == ID_DECODING;
  wire         arrive_accept = !arrive_open;

  reg          answer_valid_q;
  reg          answer_accept_q;
  reg  [4:0]   answer_slot_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      answer_valid_q <= 1'b0;
      answer_accept_q <= 1'b0;
      answer_slot_q <= 5'd0;
    end else begin
      answer_valid_q <= take_arrive;
      answer_accept_q <= arrive_accept;
      answer_slot_q <= free_slot;
    end
  end

  assign answer_valid = answer_valid_q;
  assign answer_accept = answer_accept_q;
  assign answer_slot = answer_slot_q;

  // Deferral slot written by this cycle's event. A pick that holds that slot
  // is cancelled, or it could commit a later attempt of the same id.
  wire         slot_write = (take_arrive && arrive_accept) || take_abort || take_filled
                            || (take_scan && scan_state == ID_DEFERRED);
  wire [4:0]   slot_write_index = take_abort ? abort_slot
                                  : take_filled ? filled_slot
                                  : take_arrive ? free_slot
                                  : scan_slot;
  wire         pick_holds;
  wire         pick_cancel = slot_write && pick_holds;

  // Commit check: both records still used, deferred and owned by the picked
  // ids, neither deadline passed, dispatch still enabled
  wire [5:0]   head_id = head_picked;
  wire         head_large = head_size > 7'd48;
  wire [5:0]   partner_id = partner_picked;
  wire         head_live = slot_used[head] && slot_deferred[head] && slot_owner[head] == head_picked
                           && !slot_passed_now[head];
  wire         partner_live = !partner_valid
                              || (slot_used[partner] && slot_deferred[partner] && slot_owner[partner] == partner_picked
                                  && !slot_passed_now[partner]);
  wire         commit_ok = take_commit && place_valid && head_live && partner_live && cfg_dispatch_en;

  // Events and counts
  reg          ev_arrived_q;
  reg          ev_retx_q;
  reg          ev_expired_q;

  wire         open_up = take_arrive && arrive_accept && arrive_state == ID_FREE;
  wire         done_frees = take_done && (done_ack || done_expired);
  wire         abort_frees = take_abort;
  wire         scan_frees = take_scan;
  wire [6:0]   open_down = {6'd0, done_frees} + {6'd0, abort_frees} + {6'd0, scan_frees};

  wire         slot_taken = take_arrive && arrive_accept;
  wire [4:0]   slot_given = {4'd0, take_abort}
                            + {4'd0, take_scan && scan_state == ID_DEFERRED}
                            + {4'd0, take_release}
                            + {4'd0, take_release && release_second};

  always @(posedge clk) begin
    if (!rst_n) begin
      for (i = 0; i < 64; i = i + 1)
        id_state[i] <= ID_FREE;
      id_retx <= 64'd0;
      slot_used <= 18'd0;
      slot_deferred <= 18'd0;
      slot_busy <= 8'd0;
      half_present <= 16'd0;
      core_small <= 4'd0;
      free_count <= 5'd18;
      open_total <= 7'd0;
      scan_id <= 6'd0;
      ev_arrived_q <= 1'b0;
      ev_retx_q <= 1'b0;
      ev_expired_q <= 1'b0;
      expiry_pending <= 1'b0;
      expiry_id <= 6'd0;
    end else begin
      ev_arrived_q <= 1'b0;
      ev_retx_q <= 1'b0;
      ev_expired_q <= 1'b0;

      // Decode done reports its half and frees the core slot after its last half
      for (i = 0; i < 16; i = i + 1) begin
        if (take_done && half_present[i] && half_id[i] == done_id) begin
          half_present[i] <= 1'b0;
          if (!half_present[i ^ 1])
            slot_busy[i / 2] <= 1'b0;
        end
      end
      if (take_done) begin
        if (done_ack || done_expired) begin
          id_state[done_id] <= ID_FREE;
          id_retx[done_id] <= 1'b0;
        end else begin
          id_state[done_id] <= ID_WAITING;
        end
      end

      // Framing drop after the slot was given
      if (take_abort) begin
        id_state[slot_owner[abort_slot]] <= ID_FREE;
        id_retx[slot_owner[abort_slot]] <= 1'b0;
        slot_used[abort_slot] <= 1'b0;
      end

      // Last word written
      if (take_filled) begin
        id_state[slot_owner[filled_slot]] <= ID_DEFERRED;
        slot_deferred[filled_slot] <= 1'b1;
        ev_arrived_q <= 1'b1;
        ev_retx_q <= id_retx[slot_owner[filled_slot]];
      end

      // Deferral slots read out by the dispatcher
      if (take_release) begin
        slot_used[release_first_defer] <= 1'b0;
        if (release_second)
          slot_used[release_second_defer] <= 1'b0;
      end

      // First word
      if (take_arrive && arrive_accept) begin
        id_state[arrive_id] <= ID_ARRIVING;
        id_retx[arrive_id] <= arrive_state == ID_WAITING;
        slot_used[free_slot] <= 1'b1;
      end

      // Deadline passed while deferred or waiting
      if (take_scan) begin
        id_state[scan_id] <= ID_FREE;
        id_retx[scan_id] <= 1'b0;
        ev_expired_q <= 1'b1;
      end
      if (take_scan && scan_state == ID_DEFERRED) begin
        slot_used[scan_slot] <= 1'b0;
        slot_deferred[scan_slot] <= 1'b0;
        expiry_pending <= 1'b1;
        expiry_id <= scan_id;
      end
      else if (exp_ready) begin
        expiry_pending <= 1'b0;
      end
      if (take_scan || !(scan_deferred || scan_waiting))
        scan_id <= scan_id + 6'd1;

      // Dispatch
      if (commit_ok) begin
        slot_busy[{place_core, place_slot}] <= 1'b1;
        half_present[{place_core, place_slot, 1'b0}] <= 1'b1;
        half_present[{place_core, place_slot, 1'b1}] <= partner_valid;
        half_id[{place_core, place_slot, 1'b0}] <= head_id;
        half_id[{place_core, place_slot, 1'b1}] <= partner_id;
        core_small[place_core] <= !head_large;
        id_state[head_id] <= ID_DECODING;
        slot_deferred[head] <= 1'b0;
        if (partner_valid) begin
          id_state[partner_id] <= ID_DECODING;
          slot_deferred[partner] <= 1'b0;
        end
      end

      free_count <= free_count - {4'd0, slot_taken} + slot_given;
      open_total <= open_total + {6'd0, open_up} - open_down;
    end
  end

  assign exp_valid = expiry_pending;

  // Give the expiry flag's next state to the collector's ready register
  assign exp_valid_next = !rst_n ? 1'b0
                        : (take_scan && scan_state == ID_DEFERRED) ? 1'b1
                        : exp_ready ? 1'b0
                        : expiry_pending;
  assign exp_id = expiry_id;
  assign ev_arrived = ev_arrived_q;
  assign ev_retx = ev_retx_q;
  assign ev_expired = ev_expired_q;
  assign free_slots = free_count;
  assign open_count = open_total;
  assign time_now = now;
  assign busy_slots = slot_busy;

  // Class and placement of the head
  reg          place_found;
  reg  [1:0]   place_core_next;
  reg          place_slot_next;

  always @* begin
    place_found = 1'b0;
    place_core_next = 2'd0;
    place_slot_next = 1'b0;
    for (i = 3; i >= 0; i = i - 1) begin
      if (!slot_busy[2 * i] && !slot_busy[2 * i + 1]) begin
        place_found = 1'b1;
        place_core_next = i[1:0];
        place_slot_next = 1'b0;
      end
    end
    for (i = 3; i >= 0; i = i - 1) begin
      if ((slot_busy[2 * i] || slot_busy[2 * i + 1]) && !(slot_busy[2 * i] && slot_busy[2 * i + 1])
          && core_small[i] == !head_large) begin
        place_found = 1'b1;
        place_core_next = i[1:0];
        place_slot_next = slot_busy[2 * i];
      end
    end
  end

  // Iteration cap: the limit, lowered to remaining >> ITER_SHIFT
  function [3:0] iteration_cap(input [3:0] limit, input [23:0] left, input [3:0] shift);
    reg [23:0] allowed;
    reg [3:0]  base;
    begin
      base = limit == 4'd0 ? 4'd1 : limit;
      allowed = left >> shift;
      if (allowed == 24'd0)
        iteration_cap = 4'd1;
      else if (allowed < {20'd0, base})
        iteration_cap = allowed[3:0];
      else
        iteration_cap = base;
    end
  endfunction

  // Deadline flags of the ids
  // A tick moves every next flag to the current one. In the first 64 cycles
  // after it, one id a cycle takes its next flag from its deadline, and an
  // arrival sets both of its own flags from the descriptor.
  wire         refresh = tick_count[9:6] == 4'd0;
  wire [5:0]   refresh_id = tick_count[5:0];
  wire         arrive_write = take_arrive && arrive_accept;
  wire [23:0]  arrive_left = arrive_deadline - now;
  wire         arrive_passed_now = arrive_left[23] || arrive_left <= {23'd0, tick};
  wire         arrive_passed_next = arrive_left[23] || arrive_left <= {22'd0, tick, !tick};

  // Read one id's deadline a cycle for the refresh
  wire [23:0]  refresh_left = id_deadline[refresh_id] - now;
  wire         refresh_passed = refresh_left[23] || refresh_left <= 24'd1;

  always @(posedge clk) begin
    if (tick)
      passed_now <= passed_next;
    if (refresh)
      passed_next[refresh_id] <= refresh_passed;
    if (arrive_write) begin
      passed_now[arrive_id] <= arrive_passed_now;
      passed_next[arrive_id] <= arrive_passed_next;
    end
  end

  // Keep the same flags for each used deferral record, from its owner
  always @(posedge clk) begin
    if (tick)
      slot_passed_now <= slot_passed_next;
    for (i = 0; i < 18; i = i + 1) begin
      if (arrive_write && free_slot == i[4:0]) begin
        slot_passed_now[i] <= arrive_passed_now;
        slot_passed_next[i] <= arrive_passed_next;
      end else if (refresh && slot_used[i] && slot_owner[i] == refresh_id) begin
        slot_passed_next[i] <= refresh_passed;
      end
    end
  end

  // Keep each id's deadline behind its own clock gate
  genvar gd;

  generate
    for (gd = 0; gd < 64; gd = gd + 1) begin : g_deadline
      wire        deadline_clk;
      reg  [23:0] deadline;

      ldpc_clock_gate u_gate (
        .clk       (clk),
        .enable    (arrive_write && arrive_id == gd),
        .test_mode (test_mode),
        .gated_clk (deadline_clk)
      );

      always @(posedge deadline_clk) begin
        deadline <= arrive_deadline;
      end

      assign id_deadline[gd] = deadline;
    end

    // Keep each deferral record behind its own clock gate, inverted, since
    // the kit's flops have only a QN output
    for (gd = 0; gd < 18; gd = gd + 1) begin : g_slot_record
      wire        record_clk;
      reg  [46:0] record_inverse;

      ldpc_clock_gate u_gate (
        .clk       (clk),
        .enable    (arrive_write && free_slot == gd),
        .test_mode (test_mode),
        .gated_clk (record_clk)
      );

      always @(posedge record_clk) begin
        record_inverse <= ~{arrive_limit, arrive_rows, arrive_size, arrive_id, arrive_deadline};
      end

      assign slot_deadline[gd] = ~record_inverse[23:0];
      assign slot_owner[gd] = ~record_inverse[29:24];
      assign slot_size[gd] = ~record_inverse[36:30];
      assign slot_rows[gd] = ~record_inverse[42:37];
      assign slot_limit[gd] = ~record_inverse[46:43];
    end
  endgenerate

  // Search the live records twice, for the head and then for its partner.
  // The search tree takes its snapshot in the first cycle of each search.
  reg  [2:0]   search_wait;
  reg  [17:0]  candidates;
  reg  [17:0]  head_set;
  reg  [17:0]  partner_set;
  reg  [431:0] deadline_flat;
  wire         search_found;
  wire [4:0]   search_index;
  wire [23:0]  search_deadline;

  always @* begin
    for (i = 0; i < 18; i = i + 1) begin
      deadline_flat[24 * i +: 24] = slot_deadline[i];
      head_set[i] = slot_deferred[i] && !slot_passed_now[i];
      partner_set[i] = head_set[i] && i[4:0] != head && slot_size[i] == head_size && slot_rows[i] == head_rows;
    end
  end

  wire [17:0]  search_set = pick_state == PICK_PARTNER ? partner_set : head_set;
  wire         searching = pick_state == PICK_HEAD || pick_state == PICK_PARTNER;
  wire         search_start = searching && search_wait == 3'd0;
  wire         search_end = searching && search_wait == 3'd3;

  assign pick_holds = search_start ? search_set[slot_write_index] || (pick_state == PICK_PARTNER && slot_write_index == head)
                      : searching ? candidates[slot_write_index] || (pick_state == PICK_PARTNER && slot_write_index == head)
                      : head_valid && (slot_write_index == head || (partner_valid && slot_write_index == partner));

  ldpc_earliest u_earliest (
    .clk      (clk),
    .set      (search_set),
    .deadline (deadline_flat),
    .found    (search_found),
    .index    (search_index),
    .earliest (search_deadline)
  );

  // Take ITER_SHIFT into the core clock
  // The cap's shift and compare take most of a cycle, so the field from the
  // control clock's register file is registered here first. That leaves the
  // crossing one flop to the next, within the skew allowed between the
  // clock pins.
  reg  [3:0]   iter_shift_q;

  always @(posedge clk) begin
    if (!rst_n)
      iter_shift_q <= 4'd0;
    else
      iter_shift_q <= cfg_iter_shift;
  end

  // Dispatch pipeline. Stage 1 is the two searches, stage 2 takes two steps
  // (place and remaining time, caps), and stage 3 commits through the table
  // port. Only one pick is in flight.
  always @(posedge clk) begin
    if (!rst_n) begin
      pick_state <= PICK_IDLE;
      head_valid <= 1'b0;
      partner_valid <= 1'b0;
      place_valid <= 1'b0;
      search_wait <= 3'd0;
    end else if (pick_cancel) begin
      pick_state <= PICK_IDLE;
      head_valid <= 1'b0;
      partner_valid <= 1'b0;
    end else begin
      search_wait <= search_wait + 3'd1;
      if (search_start)
        candidates <= search_set;
      case (pick_state)
        PICK_IDLE: begin
          search_wait <= 3'd0;
          head_valid <= 1'b0;
          partner_valid <= 1'b0;
          if (cfg_dispatch_en && |head_set)
            pick_state <= PICK_HEAD;
        end
        PICK_HEAD: begin
          if (search_end) begin
            search_wait <= 3'd0;
            head_valid <= search_found;
            head <= search_index;
            head_picked <= slot_owner[search_index];
            head_deadline <= search_deadline;
            head_size <= slot_size[search_index];
            head_rows <= slot_rows[search_index];
            head_limit <= slot_limit[search_index];
            if (!search_found)
              pick_state <= PICK_IDLE;
            else if (slot_size[search_index] > 7'd48)
              pick_state <= PICK_PLACE;
            else
              pick_state <= PICK_PARTNER;
          end
        end
        PICK_PARTNER: begin
          if (search_end) begin
            partner_valid <= search_found;
            partner <= search_index;
            partner_picked <= slot_owner[search_index];
            partner_deadline <= search_deadline;
            partner_limit <= slot_limit[search_index];
            pick_state <= PICK_PLACE;
          end
        end
        PICK_PLACE: begin
          place_valid <= place_found;
          place_core <= place_core_next;
          place_slot <= place_slot_next;
          head_remaining <= head_deadline - now;
          partner_remaining <= partner_deadline - now;
          pick_state <= PICK_CHECK;
        end
        PICK_CHECK: begin
          first_cap <= iteration_cap(head_limit, head_remaining, iter_shift_q);
          second_cap <= iteration_cap(partner_limit, partner_remaining, iter_shift_q);
          pick_state <= place_valid ? PICK_COMMIT : PICK_IDLE;
        end
        default: begin
          if (take_commit)
            pick_state <= PICK_IDLE;
        end
      endcase
    end
  end

  // Job to the dispatcher
  reg          job_valid_q;
  reg  [1:0]   job_core_q;
  reg          job_slot_q;
  reg          job_large_q;
  reg  [6:0]   job_size_q;
  reg  [5:0]   job_rows_q;
  reg  [3:0]   job_first_cap_q;
  reg  [3:0]   job_second_cap_q;
  reg  [5:0]   job_first_id_q;
  reg  [5:0]   job_second_id_q;
  reg          job_second_present_q;
  reg  [4:0]   job_first_defer_q;
  reg  [4:0]   job_second_defer_q;
  reg          job_early_q;

  always @(posedge clk) begin
    if (!rst_n)
      job_valid_q <= 1'b0;
    else
      job_valid_q <= commit_ok;
    if (commit_ok) begin
      job_core_q <= place_core;
      job_slot_q <= place_slot;
      job_large_q <= head_large;
      job_size_q <= head_size;
      job_rows_q <= head_rows;
      job_first_cap_q <= first_cap;
      job_second_cap_q <= partner_valid ? second_cap : 4'd0;
      job_first_id_q <= head_id;
      job_second_id_q <= partner_valid ? partner_id : 6'd0;
      job_second_present_q <= partner_valid;
      job_first_defer_q <= head;
      job_second_defer_q <= partner_valid ? partner : 5'd0;
      job_early_q <= cfg_early_term_en;
    end
  end

  assign job_valid = job_valid_q;
  assign job_core = job_core_q;
  assign job_slot = job_slot_q;
  assign job_large = job_large_q;
  assign job_size = job_size_q;
  assign job_rows = job_rows_q;
  assign job_first_cap = job_first_cap_q;
  assign job_second_cap = job_second_cap_q;
  assign job_first_id = job_first_id_q;
  assign job_second_id = job_second_id_q;
  assign job_first_present = 1'b1;
  assign job_second_present = job_second_present_q;
  assign job_first_defer = job_first_defer_q;
  assign job_second_defer = job_second_defer_q;
  assign job_early = job_early_q;

`ifndef SYNTHESIS
  // Check only after the first reset
  // A random start state breaks the rules below before the reset has
  // reached the registers.
  reg reset_seen = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  // Check the table transitions
  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(take_done && id_state[done_id] != ID_DECODING))
      else $error("decode done for id %0d that is not decoding", done_id);
      assert (!(commit_ok && id_state[head_id] != ID_DEFERRED))
      else $error("dispatch of id %0d that is not deferred", head_id);
      assert (!(commit_ok && partner_valid && id_state[partner_id] != ID_DEFERRED))
      else $error("dispatch of id %0d that is not deferred", partner_id);
      assert (!(take_arrive && arrive_accept && slot_used[free_slot]))
      else $error("deferral slot %0d allocated twice", free_slot);
      assert (!(take_filled && id_state[slot_owner[filled_slot]] != ID_ARRIVING))
      else $error("deferral slot %0d filled for an id that is not arriving", filled_slot);
      assert (!(take_release && !slot_used[release_first_defer]))
      else $error("release of free deferral slot %0d", release_first_defer);
    end
  end
`endif

endmodule
