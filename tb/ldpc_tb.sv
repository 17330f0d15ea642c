// Sardonyx-LDPC top-level testbench

`timescale 1ns / 1ps

module ldpc_tb;

  localparam int WORDS_MAX = 32768;
  localparam int BEATS_MAX = 8192;
  localparam int UNITS_MAX = 2048;
  localparam int CMDS_MAX = 4096;
  localparam int NOTES_MAX = 512;
  localparam int ERRORS_MAX = 20;
  localparam int INSIDE_STALL_LIMIT = 32;

  // Command codes, shared with tests/gen_cases.py
  localparam int OP_END = 'h00;
  localparam int OP_NOTE = 'h01;
  localparam int OP_WATCHDOG = 'h02;
  localparam int OP_SEND = 'h03;
  localparam int OP_WAIT_SENT = 'h04;
  localparam int OP_WAIT_RECORDS = 'h05;
  localparam int OP_CYCLES = 'h06;
  localparam int OP_AXI_WRITE = 'h07;
  localparam int OP_AXI_READ = 'h08;
  localparam int OP_RST_CORE_ON = 'h09;
  localparam int OP_RST_CORE_OFF = 'h0A;
  localparam int OP_RST_CTRL_ON = 'h0B;
  localparam int OP_RST_CTRL_OFF = 'h0C;
  localparam int OP_EGRESS = 'h0D;
  localparam int OP_STALL_LIMIT = 'h0E;
  localparam int OP_EXPECT_IRQ = 'h0F;
  localparam int OP_MARK = 'h10;
  localparam int OP_FIGURES = 'h11;
  localparam int OP_W1C_RACE = 'h12;
  localparam int OP_CHECK_TIME = 'h13;
  localparam int OP_WAIT_TICKS = 'h14;
  localparam int OP_AXI_RW = 'h15;
  localparam int OP_ORDER = 'h16;
  localparam int OP_POLL = 'h17;
  localparam int OP_RACE = 'h18;
  localparam int OP_RECORDS = 'h19;
  localparam int OP_CORE = 'h1A;
  localparam int OP_SIDE = 'h1B;
  localparam int OP_SIDE_AIM = 'h1C;
  localparam int OP_SIDE_PACE = 'h1D;
  localparam int OP_TALLY = 'h1E;
  localparam int OP_DEADLINE_WAIT = 'h1F;
  localparam int OP_PACE = 'h20;
  localparam int OP_TOP_AIM = 'h21;
  localparam int OP_SEND_AIMED = 'h22;

  // Clocks and resets
  logic clk_core = 1'b0;
  logic clk_ctrl = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ctrl_n = 1'b0;
  real period_ns = 0.98;

  // Ingress
  logic ing_valid = 1'b0;
  logic ing_ready;
  logic [95:0] ing_llr = '0;
  logic ing_sop = 1'b0;
  logic ing_eop = 1'b0;
  logic [47:0] ing_desc = '0;

  // Egress
  logic egr_valid;
  logic egr_ready = 1'b0;
  logic [127:0] egr_data;
  logic egr_sop;
  logic egr_eop;
  logic [15:0] egr_status;

  // Register file
  logic irq;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  // Scan, held off in the func mode
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  ldpc_top dut (
    .clk_core(clk_core),
    .clk_ctrl(clk_ctrl),
    .rst_core_n(rst_core_n),
    .rst_ctrl_n(rst_ctrl_n),
    .irq(irq),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_llr(ing_llr),
    .ing_sop(ing_sop),
    .ing_eop(ing_eop),
    .ing_desc(ing_desc),
    .egr_valid(egr_valid),
    .egr_ready(egr_ready),
    .egr_data(egr_data),
    .egr_sop(egr_sop),
    .egr_eop(egr_eop),
    .egr_status(egr_status),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // Lone core for the slot release check
  // The top gives a core slot a new codeblock only after the collector has
  // taken the slot's last beat, so a slot that frees itself early never shows
  // at the top's ports. The backpressure run therefore drives a core of its
  // own, and its clock runs only in that run.
  localparam int SIDE_BEATS = 10;
  localparam int SIDE_HOLD = 200;
  logic side_on = 1'b0;
  logic side_done = 1'b0;
  logic side_rst_n = 1'b0;
  logic side_in_valid = 1'b0;
  logic [1:0] side_in_ready;
  logic [287:0] side_in_llr = '0;
  logic [39:0] side_in_desc = '0;
  logic side_out_valid;
  logic side_out_ready = 1'b0;
  logic [47:0] side_out_bits;
  logic [23:0] side_out_status;
  logic [7:0] side_scan_out;

  // The loads and steps runs drive the same core from their trial table
  bit trial_mode = 1'b0;
  logic trial_on = 1'b0;
  logic trial_rst_n = 1'b0;
  logic trial_in_valid = 1'b0;
  logic [287:0] trial_in_llr = '0;
  logic [39:0] trial_in_desc = '0;
  logic trial_out_ready = 1'b0;
  wire clk_side = clk_core & (side_on | trial_on);

  ldpc_core side_core (
    .clk_core(clk_side),
    .rst_core_n(trial_mode ? trial_rst_n : side_rst_n),
    .cb_in_valid(trial_mode ? trial_in_valid : side_in_valid),
    .cb_in_ready(side_in_ready),
    .cb_in_llr(trial_mode ? trial_in_llr : side_in_llr),
    .cb_in_desc(trial_mode ? trial_in_desc : side_in_desc),
    .cb_out_valid(side_out_valid),
    .cb_out_ready(trial_mode ? trial_out_ready : side_out_ready),
    .cb_out_bits(side_out_bits),
    .cb_out_status(side_out_status),
    .scan_in(8'd0),
    .scan_out(side_scan_out),
    .scan_en(1'b0),
    .test_mode(1'b0)
  );

  // Case tables
  logic [151:0] word_mem [WORDS_MAX];
  logic [151:0] beat_mem [BEATS_MAX];
  logic [63:0] unit_mem [UNITS_MAX];
  logic [127:0] cmd_mem [CMDS_MAX];
  logic [255:0] note_mem [NOTES_MAX];
  localparam int SIDE_LOADS_MAX = 4096;
  localparam int SIDE_READS_MAX = 1024;
  localparam int SIDE_TRIALS_MAX = 256;
  logic [327:0] side_load_mem [SIDE_LOADS_MAX];
  logic [79:0] side_read_mem [SIDE_READS_MAX];
  logic [127:0] side_trial_mem [SIDE_TRIALS_MAX];
  string test_name = "workload";
  string case_problems [$];
  int records_expected = -1;

  // Bench state
  int errors = 0;
  bit armed = 1'b0;
  longint cycle = 0;
  longint core_cycles = 0;
  int watchdog_limit = 2000000;
  longint watchdog_start = 0;

  // Fail with a message and stop after too many
  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    $error("%s", message);
    if (errors >= ERRORS_MAX) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endtask

  // Step a xorshift generator, the same in every simulator
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // Generate both clocks with aligned rising edges
  /* verilator lint_off ZERODLY */
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.98;
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_ctrl = ~clk_ctrl;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end
  /* verilator lint_on ZERODLY */

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // Note the parity of the cycle count at clk_ctrl edges
  int ctrl_parity = 0;

  always @(posedge clk_ctrl) begin
    ctrl_parity = int'(cycle[0]);
  end

  // Copy the top's register on rst_core_n. The core reset acts at every edge
  // where this copy is low, from the second edge with rst_core_n low to the
  // first edge after rst_core_n is sampled high.
  logic rst_core_registered = 1'b0;
  always @(posedge clk_core) begin
    rst_core_registered <= rst_core_n;
  end

  // Track the time base: ticks of 1,024 core cycles from the end of the core reset
  always @(posedge clk_core) begin
    if (!rst_core_registered)
      core_cycles <= 0;
    else
      core_cycles <= core_cycles + 1;
  end

  function automatic logic [23:0] time_base();
    return 24'(core_cycles >> 10);
  endfunction

  // Watchdog
  always @(posedge clk_core) begin
    if (cycle - watchdog_start > longint'(watchdog_limit)) begin
      fail($sformatf("watchdog: %0d core cycles without finishing", watchdog_limit));
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

  // Ingress driver and rst_core_n

  int send_queue [$];
  int current_unit = -1;
  int current_mode = 0;
  int word_index = 0;
  int word_end = 0;
  bit core_reset_request = 1'b0;
  bit core_release_request = 1'b0;
  int release_unit = -1;
  int first_word_edge = 0;
  logic [31:0] ingress_random = 32'h1234_5678;
  int stall_limit = 0;
  int stall_count = 0;
  int longest_first_stall = 0;
  int longest_inside_stall = 0;
  int units_sent = 0;

  // Paced sending: a first word waits while the limit of open codeblocks is
  // reached or its id still has a record to leave
  localparam int SEND_PACED = 2;
  int paced_limit = 0;
  int paced_open_most = 0;
  longint paced_held_open = 0;
  longint paced_held_id = 0;

  // Expectations: one queue of unit numbers for each codeblock id, and the
  // records of each id still to leave
  int expect_queue [64][$];
  int id_open [64] = '{default: 0};
  logic [23:0] unit_deadline [UNITS_MAX];
  int outstanding = 0;
  int records_done = 0;
  longint unit_start [UNITS_MAX];

  function automatic bit ingress_idle();
    return current_unit < 0 && send_queue.size() == 0 && !ing_valid;
  endfunction

  task automatic push_expectation(input int unit);
    logic [63:0] entry;
    logic [151:0] beat;
    int id;
    entry = unit_mem[unit];
    if (entry[55:48] != 0) begin
      beat = beat_mem[entry[44:32]];
      id = int'(beat[133:128]);
      expect_queue[id].push_back(unit);
      id_open[id]++;
      outstanding++;
    end
  endtask

  function automatic int unit_id(input int unit);
    return int'(word_mem[int'(unit_mem[unit][15:0])][118:113]);
  endfunction

  task automatic present_word(input int index);
    logic [151:0] word;
    logic [47:0] desc;
    word = word_mem[index];
    desc = word[143:96];
    if (word[144]) begin
      desc[47:24] = desc[47:24] + time_base();
      unit_deadline[current_unit] = desc[47:24];
    end
    ing_valid <= 1'b1;
    ing_llr <= word[95:0];
    ing_desc <= desc;
    ing_sop <= word[144];
    ing_eop <= word[145];
  endtask

  always @(posedge clk_core) begin : ingress_driver
    bit transfer;
    bit present;
    bit held;
    logic [63:0] entry;
    transfer = ing_valid && ing_ready && rst_core_registered;

    // Check the word offered in the first cycle after rst_core_n: it waits
    // out the reset's last edge and must be taken at the second edge
    if (first_word_edge == 1 && ing_ready !== 1'b0)
      fail("the word offered in the first cycle after rst_core_n was taken at the first edge, while the core reset still acts");
    if (first_word_edge == 2 && (ing_valid !== 1'b1 || ing_ready !== 1'b1))
      fail($sformatf("the word offered in the first cycle after rst_core_n was not taken at the second edge: ing_valid %b ing_ready %b",
        ing_valid, ing_ready));
    if (first_word_edge > 0)
      first_word_edge = first_word_edge == 2 ? 0 : first_word_edge + 1;

    // Account for the accepted word
    if (transfer) begin
      entry = unit_mem[current_unit];
      if (word_index == int'(entry[15:0])) begin
        push_expectation(current_unit);
        unit_start[current_unit] = cycle;
      end
      word_index++;
      if (word_index == word_end) begin
        current_unit = -1;
        units_sent++;
      end
    end

    // Stall watch: any word under a set limit, and words after the first
    // always under the limit for a codeblock in progress
    if (ing_valid && !ing_ready && rst_core_registered) begin
      stall_count++;
      if (stall_limit > 0 && stall_count == stall_limit)
        fail($sformatf("ing_ready held low for %0d cycles on unit %0d word %0d", stall_limit, current_unit, word_index));
      if (!ing_sop && stall_count == INSIDE_STALL_LIMIT)
        fail($sformatf("ing_ready held low for %0d cycles inside a codeblock, unit %0d word %0d", INSIDE_STALL_LIMIT, current_unit, word_index));
      if (ing_sop && stall_count > longest_first_stall)
        longest_first_stall = stall_count;
      if (!ing_sop && stall_count > longest_inside_stall)
        longest_inside_stall = stall_count;
    end else begin
      stall_count = 0;
    end

    // Drop all traffic once rst_core_n is sampled low
    if (!rst_core_n) begin
      send_queue.delete();
      current_unit = -1;
      ing_valid <= 1'b0;
      ing_sop <= 1'b0;
      ing_eop <= 1'b0;
    end

    // Assert rst_core_n and keep offering words until it is sampled low.
    // A word taken at that first edge belongs to a codeblock that the reset
    // drops, so no record is expected for it.
    if (core_reset_request) begin
      core_reset_request = 1'b0;
      rst_core_n <= 1'b0;
    end

    if (core_release_request) begin
      // Release rst_core_n with a word offered at once
      core_release_request = 1'b0;
      rst_core_n <= 1'b1;
      if (release_unit >= 0) begin
        entry = unit_mem[release_unit];
        current_unit = release_unit;
        current_mode = 0;
        word_index = int'(entry[15:0]);
        word_end = word_index + int'(entry[31:16]);
        ing_valid <= 1'b1;
        ing_llr <= word_mem[word_index][95:0];
        ing_desc <= word_mem[word_index][143:96];
        ing_sop <= word_mem[word_index][144];
        ing_eop <= word_mem[word_index][145];
        first_word_edge = 1;
      end
    end else if (rst_core_n && (!ing_valid || transfer)) begin
      // Hold a paced first word for the open limit or its id
      held = 1'b0;
      if (current_unit < 0 && send_queue.size() > 0 && (send_queue[0] >> 16) == SEND_PACED) begin
        if (outstanding >= paced_limit) begin
          held = 1'b1;
          paced_held_open++;
        end else if (id_open[unit_id(send_queue[0] & 'hFFFF)] != 0) begin
          held = 1'b1;
          paced_held_id++;
        end else if (outstanding + 1 > paced_open_most)
          paced_open_most = outstanding + 1;
      end

      // Offer the next word
      if (current_unit < 0 && send_queue.size() > 0 && !held) begin
        current_unit = send_queue[0] & 'hFFFF;
        current_mode = send_queue[0] >> 16;
        void'(send_queue.pop_front());
        entry = unit_mem[current_unit];
        word_index = int'(entry[15:0]);
        word_end = word_index + int'(entry[31:16]);
      end
      present = current_unit >= 0;
      if (present && current_mode == 1) begin
        ingress_random = next_random(ingress_random);
        present = ingress_random[1:0] != 2'b00;
      end
      if (present)
        present_word(word_index);
      else begin
        ing_valid <= 1'b0;
        ing_sop <= 1'b0;
        ing_eop <= 1'b0;
      end
    end
  end

  // Egress ready and record checker

  int egress_mode = 0;
  int egress_p1 = 0;
  int egress_p2 = 0;
  int egress_count = 0;
  bit egress_hold = 1'b0;
  logic [31:0] egress_random = 32'h8765_4321;

  always @(posedge clk_core) begin : egress_ready_driver
    bit ready;
    ready = 1'b1;
    case (egress_mode)
      1: begin
        egress_random = next_random(egress_random);
        ready = int'(egress_random[7:0]) < egress_p1;
      end
      2: begin
        // Stall for p1 cycles, then accept for p2 cycles
        egress_count++;
        if (egress_count >= egress_p1 + egress_p2)
          egress_count = 0;
        ready = egress_count >= egress_p1;
      end
      3: ready = 1'b0;
      4: begin
        // Let p1 more records out, then hold
        if (egr_valid === 1'b1 && egr_ready && egr_eop === 1'b1)
          egress_count++;
        ready = egress_count < egress_p1;
      end
      5: begin
        // Hold, then let the first transfer fall on a clk_ctrl edge (p1 = 1)
        // or between two (p1 = 0)
        if (egress_count == 0 && ((int'(!cycle[0]) == ctrl_parity) == (egress_p1 == 1)))
          egress_count = 1;
        ready = egress_count != 0;
      end
      default: ready = 1'b1;
    endcase
    if (egress_hold || !rst_core_n)
      ready = 1'b0;
    egr_ready <= ready;
  end

  int record_unit = -1;
  int record_beat = 0;
  int record_beats = 0;
  int record_id = 0;
  logic [1:0] record_core = '0;
  logic [15:0] status_mask = 16'h9FFF;
  longint first_eop_cycle = -1;
  longint last_eop_cycle = -1;
  longint measured_bits = 0;
  int measured_records = 0;
  int window_first = 0;
  int window_last = 0;
  int window_count = 0;
  int window_open [2] = '{0, 0};
  bit quiet_records = 1'b0;
  longint unit_done [UNITS_MAX];
  logic [1:0] unit_core [UNITS_MAX];

  // Records seen at egress, and records that left right behind another
  longint record_start_cycle = 0;
  longint tally_last_end = -10;
  bit tally_last_nack = 1'b0;
  int tally_ack = 0;
  int tally_nack = 0;
  int tally_adjacent = 0;
  int tally_adjacent_nacks = 0;
  int tally_phase [2] = '{0, 0};
  longint tally_gaps [$];

  // Previous-edge samples for the hold rule
  logic past_rst_core_registered = 1'b0;
  logic past_egr_valid = 1'b0;
  logic past_egr_ready = 1'b0;
  logic [127:0] past_egr_data = '0;
  logic past_egr_sop = 1'b0;
  logic past_egr_eop = 1'b0;
  logic [15:0] past_egr_status = '0;

  // Count a record by kind, and a pair whose first record ended the cycle
  // before the second began, by the clk_ctrl phase of the first. Keep the
  // gap to the record before for the collector's pace.
  task automatic tally_record(input logic [15:0] status);
    bit nack;
    nack = !status[6] && status[12:9] != 4'd0;
    if (status[6])
      tally_ack++;
    else if (nack)
      tally_nack++;
    tally_gaps.push_back(record_start_cycle - tally_last_end);
    if (record_start_cycle == tally_last_end + 1) begin
      tally_adjacent++;
      if (nack && tally_last_nack)
        tally_adjacent_nacks++;
      tally_phase[int'(tally_last_end[0]) == ctrl_parity ? 1 : 0]++;
    end
    tally_last_end = cycle;
    tally_last_nack = nack;
  endtask

  function automatic int first_difference(input logic [127:0] got, input logic [127:0] want);
    for (int bit_index = 0; bit_index < 128; bit_index++)
      if (got[bit_index] !== want[bit_index])
        return bit_index;
    return -1;
  endfunction

  always @(posedge clk_core) begin : egress_checker
    logic [151:0] expected;
    logic [63:0] entry;
    int id;
    int difference;

    if (!rst_core_registered) begin
      // Drop every open codeblock and any record in flight
      for (int queue_id = 0; queue_id < 64; queue_id++) begin
        expect_queue[queue_id].delete();
        id_open[queue_id] = 0;
      end
      outstanding = 0;
      record_unit = -1;
      if (armed) begin
        if (ing_ready !== 1'b0)
          fail("ing_ready is not low while the core reset acts");
        if (egr_valid !== 1'b0)
          fail("egr_valid is not low while the core reset acts");
      end
    end else if (armed) begin
      // Control outputs are never unknown
      if ($isunknown(ing_ready) || $isunknown(egr_valid))
        fail($sformatf("unknown control output: ing_ready %b egr_valid %b", ing_ready, egr_valid));
      if (egr_valid === 1'b1 && $isunknown({egr_sop, egr_eop, egr_status}))
        fail($sformatf("unknown egress framing or status: sop %b eop %b status %h", egr_sop, egr_eop, egr_status));

      // Held valid keeps its data
      if (past_rst_core_registered && past_egr_valid && !past_egr_ready) begin
        if (egr_valid !== 1'b1)
          fail("egr_valid dropped before its beat was accepted");
        else if (egr_data !== past_egr_data || egr_sop !== past_egr_sop || egr_eop !== past_egr_eop || egr_status !== past_egr_status)
          fail($sformatf("egress beat changed while held: status %h -> %h, sop %b -> %b, eop %b -> %b, data %h -> %h",
            past_egr_status, egr_status, past_egr_sop, egr_sop, past_egr_eop, egr_eop, past_egr_data, egr_data));
      end

      // Accepted beat
      if (egr_valid === 1'b1 && egr_ready) begin
        if (record_unit < 0) begin
          id = int'(egr_status[5:0]);
          if (egr_sop !== 1'b1)
            fail($sformatf("egress beat outside a record without egr_sop (status %h)", egr_status));
          else if (expect_queue[id].size() == 0)
            fail($sformatf("unexpected record for codeblock id %0d, status %h, data %h", id, egr_status, egr_data));
          else begin
            record_unit = expect_queue[id].pop_front();
            entry = unit_mem[record_unit];

            // Take the allowed alternative when its status is the one offered
            if (entry[63]) begin
              expected = beat_mem[int'(unit_mem[record_unit + 1][47:32])];
              if ((egr_status & status_mask) === (expected[143:128] & status_mask)) begin
                record_unit = record_unit + 1;
                entry = unit_mem[record_unit];
              end
            end
            record_beat = 0;
            record_beats = int'(entry[55:48]);
            record_id = id;
            record_core = egr_status[14:13];
            record_start_cycle = cycle;
          end
        end else if (egr_sop === 1'b1) begin
          fail($sformatf("egr_sop inside the record of id %0d at beat %0d", record_id, record_beat));
        end

        if (record_unit >= 0) begin
          entry = unit_mem[record_unit];
          expected = beat_mem[int'(entry[47:32]) + record_beat];
          if ((egr_status & status_mask) !== (expected[143:128] & status_mask))
            fail($sformatf("record of id %0d (unit %0d) beat %0d: status %h, expected %h (core bits ignored)",
              record_id, record_unit, record_beat, egr_status, expected[143:128]));
          if (egr_status[14:13] !== record_core)
            fail($sformatf("record of id %0d: core field changed from %0d to %0d at beat %0d", record_id, record_core, egr_status[14:13], record_beat));
          difference = first_difference(egr_data, expected[127:0]);
          if (difference >= 0)
            fail($sformatf("record of id %0d (unit %0d) beat %0d: decoded bit %0d is %b, expected %b; data %h, expected %h",
              record_id, record_unit, record_beat, 128 * record_beat + difference, egr_data[difference], expected[difference],
              egr_data, expected[127:0]));
          if (egr_sop !== expected[144] || egr_eop !== expected[145])
            fail($sformatf("record of id %0d beat %0d of %0d: sop %b eop %b, expected sop %b eop %b",
              record_id, record_beat, record_beats, egr_sop, egr_eop, expected[144], expected[145]));
          record_beat++;
          if (egr_eop === 1'b1 || record_beat == record_beats) begin
            if (!quiet_records)
              $display("bench: record id %0d, %0d beats, status %h, checked at cycle %0d", record_id, record_beat, egr_status, cycle);
            // Count the records after the one that opens the window
            window_count++;
            if (window_count == window_first) begin
              first_eop_cycle = cycle;
              window_open[0] = outstanding - 1;
            end else if (window_count > window_first && window_count <= window_last) begin
              measured_bits += 10 * longint'(entry[62:56]);
              measured_records++;
              last_eop_cycle = cycle;
              window_open[1] = outstanding - 1;
            end
            tally_record(egr_status);
            unit_done[record_unit] = cycle;
            unit_core[record_unit] = record_core;
            record_unit = -1;
            id_open[record_id]--;
            outstanding--;
            records_done++;
          end
        end
      end
    end

    past_rst_core_registered <= rst_core_registered;
    past_egr_valid <= egr_valid === 1'b1;
    past_egr_ready <= egr_ready;
    past_egr_data <= egr_data;
    past_egr_sop <= egr_sop;
    past_egr_eop <= egr_eop;
    past_egr_status <= egr_status;
  end

  // AXI4-Lite master and its checks

  logic past_rst_ctrl_n = 1'b0;
  logic past_bvalid = 1'b0;
  logic past_bready = 1'b0;
  logic [1:0] past_bresp = '0;
  logic past_rvalid = 1'b0;
  logic past_rready = 1'b0;
  logic [31:0] past_rdata = '0;
  logic [1:0] past_rresp = '0;
  bit irq_seen = 1'b0;
  int writes_answered = 0;
  int reads_taken = 0;
  int reads_answered = 0;
  int addresses_taken = 0;
  int data_taken = 0;
  longint write_cycle = 0;

  always @(posedge clk_ctrl) begin : axi_checker
    if (!rst_ctrl_n) begin
      if (armed && !past_rst_ctrl_n) begin
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
          fail($sformatf("AXI readys not low while rst_ctrl_n is asserted: aw %b w %b ar %b", s_axi_awready, s_axi_wready, s_axi_arready));
        if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
          fail($sformatf("AXI response while rst_ctrl_n is asserted: bvalid %b rvalid %b", s_axi_bvalid, s_axi_rvalid));
        if (irq !== 1'b0)
          fail("irq is not low while rst_ctrl_n is asserted");
      end
    end else if (armed && past_rst_ctrl_n) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq}))
        fail($sformatf("unknown AXI control output: awready %b wready %b arready %b bvalid %b rvalid %b irq %b",
          s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq));
      if (past_bvalid && !past_bready && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== past_bresp))
        fail("s_axi_bvalid or s_axi_bresp changed before the response was accepted");
      if (past_rvalid && !past_rready && (s_axi_rvalid !== 1'b1 || s_axi_rdata !== past_rdata || s_axi_rresp !== past_rresp))
        fail($sformatf("read response changed before it was accepted: rvalid %b, rdata %h -> %h", s_axi_rvalid, past_rdata, s_axi_rdata));
      if (s_axi_bvalid === 1'b1 && writes_answered >= (addresses_taken < data_taken ? addresses_taken : data_taken))
        fail("s_axi_bvalid without an outstanding write");
      if (s_axi_rvalid === 1'b1 && reads_answered >= reads_taken)
        fail("s_axi_rvalid without an outstanding read");
      if (irq === 1'b1)
        irq_seen = 1'b1;
    end

    // Count handshakes, cleared by the reset of the slave
    if (!rst_ctrl_n) begin
      addresses_taken = 0;
      data_taken = 0;
      writes_answered = 0;
      reads_taken = 0;
      reads_answered = 0;
    end else begin
      if (s_axi_awvalid && s_axi_awready === 1'b1)
        addresses_taken++;
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        data_taken++;
        write_cycle = core_cycles;
      end
      if (s_axi_bvalid === 1'b1 && s_axi_bready)
        writes_answered++;
      if (s_axi_arvalid && s_axi_arready === 1'b1)
        reads_taken++;
      if (s_axi_rvalid === 1'b1 && s_axi_rready)
        reads_answered++;
    end
    past_rst_ctrl_n <= rst_ctrl_n;
    past_bvalid <= s_axi_bvalid === 1'b1;
    past_bready <= s_axi_bready;
    past_bresp <= s_axi_bresp;
    past_rvalid <= s_axi_rvalid === 1'b1;
    past_rready <= s_axi_rready;
    past_rdata <= s_axi_rdata;
    past_rresp <= s_axi_rresp;
  end

  localparam int AXI_TIMEOUT = 4000;
  localparam int WAIT_LIMIT_RACE = 20000;

  // Write one register: order 0 both at once, 1 address first, 2 data first
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, input int gap, input int response_delay);
    bit address_done;
    bit data_done;
    bit took_address;
    bit took_data;
    int waited;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    @(posedge clk_ctrl);
    s_axi_awaddr <= address;
    s_axi_wdata <= data;
    s_axi_wstrb <= strobe;
    s_axi_bready <= response_delay == 0;
    if (order != 2)
      s_axi_awvalid <= 1'b1;
    if (order != 1)
      s_axi_wvalid <= 1'b1;

    // Address and data phases
    while (!(address_done && data_done)) begin
      @(posedge clk_ctrl);
      if (s_axi_bvalid === 1'b1)
        fail($sformatf("write response to %h before its address and data were taken", address));
      took_address = s_axi_awvalid && s_axi_awready === 1'b1;
      took_data = s_axi_wvalid && s_axi_wready === 1'b1;
      if (took_address) begin
        address_done = 1'b1;
        s_axi_awvalid <= 1'b0;
      end
      if (took_data) begin
        data_done = 1'b1;
        s_axi_wvalid <= 1'b0;
      end
      if (order == 1 && took_address && !data_done) begin
        repeat (gap) @(posedge clk_ctrl);
        s_axi_wvalid <= 1'b1;
      end
      if (order == 2 && took_data && !address_done) begin
        repeat (gap) @(posedge clk_ctrl);
        s_axi_awvalid <= 1'b1;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("write to %h not taken: awready %b wready %b", address, s_axi_awready, s_axi_wready));
        return;
      end
    end

    // Response phase, back-pressured when asked
    waited = 0;
    if (response_delay > 0) begin
      while (s_axi_bvalid !== 1'b1) begin
        @(posedge clk_ctrl);
        waited++;
        if (waited > AXI_TIMEOUT) begin
          fail($sformatf("no write response from %h while bready is low", address));
          return;
        end
      end
      repeat (response_delay) @(posedge clk_ctrl);
      s_axi_bready <= 1'b1;
    end
    do begin
      @(posedge clk_ctrl);
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("no write response from %h", address));
        return;
      end
    end while (!(s_axi_bvalid === 1'b1 && s_axi_bready));
    if (s_axi_bresp !== 2'b00)
      fail($sformatf("write to %h answered with bresp %b", address, s_axi_bresp));
    s_axi_bready <= 1'b0;
  endtask

  // Read one register
  task automatic axi_read(input logic [11:0] address, input int response_delay, output logic [31:0] data);
    int waited;
    waited = 0;
    data = '0;
    @(posedge clk_ctrl);
    s_axi_araddr <= address;
    s_axi_arvalid <= 1'b1;
    s_axi_rready <= response_delay == 0;
    do begin
      @(posedge clk_ctrl);
      if (s_axi_rvalid === 1'b1)
        fail($sformatf("read response from %h before its address was taken", address));
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("read of %h not taken: arready %b", address, s_axi_arready));
        return;
      end
    end while (s_axi_arready !== 1'b1);
    s_axi_arvalid <= 1'b0;
    waited = 0;
    if (response_delay > 0) begin
      while (s_axi_rvalid !== 1'b1) begin
        @(posedge clk_ctrl);
        waited++;
        if (waited > AXI_TIMEOUT) begin
          fail($sformatf("no read response from %h while rready is low", address));
          return;
        end
      end
      repeat (response_delay) @(posedge clk_ctrl);
      s_axi_rready <= 1'b1;
    end
    do begin
      @(posedge clk_ctrl);
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("no read response from %h", address));
        return;
      end
    end while (!(s_axi_rvalid === 1'b1 && s_axi_rready));
    data = s_axi_rdata;
    if (s_axi_rresp !== 2'b00)
      fail($sformatf("read of %h answered with rresp %b", address, s_axi_rresp));
    s_axi_rready <= 1'b0;
  endtask

  // Read and write one address in the same cycle
  task automatic axi_read_write(input logic [11:0] address, input logic [31:0] data, input logic [31:0] old_value,
                                input logic [31:0] mask);
    longint read_edge;
    longint write_edge;
    longint edge_count;
    bit address_done;
    bit data_done;
    bit read_done;
    logic [31:0] value;
    bit have_value;
    bit write_answered;
    int waited;
    write_answered = 1'b0;
    address_done = 1'b0;
    data_done = 1'b0;
    read_done = 1'b0;
    have_value = 1'b0;
    read_edge = 0;
    write_edge = 0;
    edge_count = 0;
    waited = 0;
    @(posedge clk_ctrl);
    s_axi_awaddr <= address;
    s_axi_wdata <= data;
    s_axi_wstrb <= 4'hF;
    s_axi_araddr <= address;
    s_axi_awvalid <= 1'b1;
    s_axi_wvalid <= 1'b1;
    s_axi_arvalid <= 1'b1;
    s_axi_bready <= 1'b1;
    s_axi_rready <= 1'b1;
    while (!(address_done && data_done && read_done && have_value && write_answered)) begin
      @(posedge clk_ctrl);
      edge_count++;
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        address_done = 1'b1;
        s_axi_awvalid <= 1'b0;
        write_edge = edge_count > write_edge ? edge_count : write_edge;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        data_done = 1'b1;
        s_axi_wvalid <= 1'b0;
        write_edge = edge_count > write_edge ? edge_count : write_edge;
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        read_done = 1'b1;
        s_axi_arvalid <= 1'b0;
        read_edge = edge_count;
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready && !have_value) begin
        value = s_axi_rdata;
        have_value = 1'b1;
        s_axi_rready <= 1'b0;
      end
      if (s_axi_bvalid === 1'b1 && s_axi_bready && !write_answered) begin
        write_answered = 1'b1;
        s_axi_bready <= 1'b0;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("read and write of %h together did not finish", address));
        return;
      end
    end
    if (read_edge <= write_edge) begin
      if ((value & mask) !== (old_value & mask))
        fail($sformatf("read of %h in the cycle of its write gave %h, expected the old value %h (mask %h)", address, value, old_value, mask));
    end else if ((value & mask) !== (data & mask))
      fail($sformatf("read of %h after its write gave %h, expected %h (mask %h)", address, value, data, mask));
    $display("bench: read and write of %h together, read at edge %0d, write at edge %0d, read %h", address, read_edge, write_edge, value);
  endtask

  // Command interpreter

  task automatic wait_core(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_sent(input int limit);
    int waited;
    waited = 0;
    while (!ingress_idle()) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("ingress did not finish in %0d cycles: unit %0d, word %0d, ing_ready %b", limit, current_unit, word_index, ing_ready));
        return;
      end
    end
  endtask

  function automatic string pending_ids();
    string text;
    text = "";
    for (int id = 0; id < 64; id++)
      if (expect_queue[id].size() > 0)
        text = {text, $sformatf(" %0d(unit %0d)", id, expect_queue[id][0])};
    return text;
  endfunction

  task automatic wait_records(input int limit);
    int waited;
    int last_done;
    wait_sent(limit);
    waited = 0;
    last_done = records_done;
    while (outstanding > 0 || record_unit >= 0) begin
      @(posedge clk_core);
      waited++;
      if (records_done != last_done) begin
        last_done = records_done;
        waited = 0;
      end
      if (waited > limit) begin
        fail($sformatf("no record for %0d cycles; still expected for ids%s", limit, pending_ids()));
        return;
      end
    end
  endtask

  task automatic print_note(input int index);
    logic [255:0] text;
    string message;
    text = note_mem[index];
    message = "";
    for (int byte_index = 31; byte_index >= 0; byte_index--)
      if (text[8 * byte_index +: 8] != 8'h00)
        message = $sformatf("%s%c", message, text[8 * byte_index +: 8]);
    $display("bench: %s", message);
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input int delay);
    logic [31:0] value;
    axi_read(address, delay, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, value, expected, mask));
  endtask

  task automatic release_ctrl(input logic [11:0] write_address, input logic [31:0] write_data,
                              input logic [11:0] read_address, input logic [31:0] read_expected);
    bit address_done;
    bit data_done;
    bit read_done;
    bit write_answered;
    bit read_answered;
    int waited;
    address_done = 1'b0;
    data_done = 1'b0;
    read_done = 1'b0;
    write_answered = 1'b0;
    read_answered = 1'b0;
    waited = 0;
    @(posedge clk_ctrl);
    rst_ctrl_n <= 1'b1;
    s_axi_awaddr <= write_address;
    s_axi_wdata <= write_data;
    s_axi_wstrb <= 4'hF;
    s_axi_araddr <= read_address;
    s_axi_awvalid <= 1'b1;
    s_axi_wvalid <= 1'b1;
    s_axi_arvalid <= 1'b1;
    s_axi_bready <= 1'b1;
    s_axi_rready <= 1'b1;

    // The first edge after reset must take all three
    @(posedge clk_ctrl);
    if (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1 || s_axi_arready !== 1'b1)
      fail($sformatf("AXI not ready in the first cycle after rst_ctrl_n: awready %b wready %b arready %b",
        s_axi_awready, s_axi_wready, s_axi_arready));
    while (1) begin
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        address_done = 1'b1;
        s_axi_awvalid <= 1'b0;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        data_done = 1'b1;
        s_axi_wvalid <= 1'b0;
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        read_done = 1'b1;
        s_axi_arvalid <= 1'b0;
      end
      if (s_axi_bvalid === 1'b1 && s_axi_bready && !write_answered) begin
        write_answered = 1'b1;
        s_axi_bready <= 1'b0;
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready && !read_answered) begin
        read_answered = 1'b1;
        s_axi_rready <= 1'b0;
        if (s_axi_rdata !== read_expected)
          fail($sformatf("first read after rst_ctrl_n of %h gave %h, expected %h", read_address, s_axi_rdata, read_expected));
      end
      if (address_done && data_done && read_done && write_answered && read_answered)
        break;
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail("AXI accesses after rst_ctrl_n did not finish");
        return;
      end
      @(posedge clk_ctrl);
    end
  endtask

  // One trial of a W1C write against a new event of the same bit. The write
  // starts 12 core cycles into the trial and the word that causes the event
  // is queued after a given number of cycles, so that a sweep of trials moves
  // the event across the write.
  task automatic w1c_race(input int offset, input int unit, input logic [31:0] mask);
    logic [31:0] value;
    irq_seen = 1'b0;
    fork
      begin
        repeat (offset) @(posedge clk_core);
        send_queue.push_back(unit);
      end
      begin
        repeat (12) @(posedge clk_core);
        axi_write(12'h00C, mask, 4'hF, 0, 0, 0);
      end
    join
    wait_sent(AXI_TIMEOUT);
    repeat (64) @(posedge clk_ctrl);
    axi_read(12'h00C, 0, value);
    $display("bench: W1C trial at offset %0d: irq seen %0d, IRQ_STATUS %h", offset, irq_seen, value);
    if ((value & mask) == 0 && !irq_seen)
      fail($sformatf("W1C at offset %0d met the event and lost it: IRQ_STATUS %h, irq never rose", offset, value));
  endtask

  // Read a register until it shows a value
  task automatic poll_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                               input int limit);
    logic [31:0] value;
    for (int attempt = 0; attempt < limit; attempt++) begin
      axi_read(address, 0, value);
      if ((value & mask) === (expected & mask)) begin
        $display("bench: register %h reads %h after %0d reads", address, value, attempt + 1);
        return;
      end
      repeat (16) @(posedge clk_ctrl);
    end
    fail($sformatf("register %h never read %h (mask %h) in %0d reads, last %h", address, expected, mask, limit, value));
  endtask

  // Dispatch race trials. Each codeblock of a trial is a pair of units: the
  // first holds its words and, when flagged, the expiry record, and the
  // second the decoded record that may replace it. DISPATCH_EN is written so
  // that the write data is taken k core cycles before the tick edge at which
  // the earliest flagged deadline passes. The register cannot act before the
  // bench hands it over, so at k <= 0 only the expiry record is allowed.
  localparam int RACE_NONE = 1 << 30;
  int race_boundary = RACE_NONE;
  int race_lead = 5;
  localparam int RACE_MARGIN = 256;

  task automatic dispatch_race(input int k_target, input int first_unit, input int count, input bit adaptive);
    logic [31:0] expired_before;
    logic [31:0] ack_before;
    logic [31:0] nack_before;
    logic [31:0] value;
    logic [23:0] start_tick;
    logic [63:0] entry;
    logic [151:0] beat;
    longint edge_cycle;
    longint aim;
    int k_seen;
    int expiries;
    int acks;
    int nacks;
    int unit;
    int words;
    string outcome;

    // Pick the offset from the boundary found so far
    if (adaptive) begin
      if (race_boundary == RACE_NONE) begin
        fail("no decoded outcome seen in the sweep, so the boundary for this trial is unknown");
        return;
      end
      k_target = race_boundary + k_target;
    end

    // Clear the interrupt and take the counters
    axi_write(12'h00C, 32'h7, 4'hF, 0, 0, 0);
    axi_read(12'h02C, 0, expired_before);
    axi_read(12'h024, 0, ack_before);
    axi_read(12'h028, 0, nack_before);

    // Send at once when the rest of the tick holds the words, the settling
    // margin and the lead of the write, else at the start of the next tick.
    // The deadline then passes at the next tick edge either way.
    words = 0;
    for (int index = 0; index < count; index++)
      words += int'(unit_mem[first_unit + 2 * index][31:16]);
    if (int'(core_cycles % 1024) + words + RACE_MARGIN + k_target + race_lead > 1024) begin
      start_tick = time_base();
      while (time_base() == start_tick)
        @(posedge clk_core);
    end
    for (int index = 0; index < count; index++)
      send_queue.push_back(first_unit + 2 * index);
    wait_sent(AXI_TIMEOUT);

    // Find the tick edge and take the write data k cycles before it
    edge_cycle = -1;
    for (int index = 0; index < count; index++) begin
      unit = first_unit + 2 * index;
      if (unit_mem[unit][63] && (edge_cycle < 0 || longint'(unit_deadline[unit]) * 1024 < edge_cycle))
        edge_cycle = longint'(unit_deadline[unit]) * 1024;
    end
    aim = edge_cycle - longint'(k_target) - longint'(race_lead);
    if (core_cycles >= aim)
      fail($sformatf("race trial at k %0d starts too late: cycle %0d, aim %0d", k_target, core_cycles, aim));
    while (core_cycles < aim)
      @(posedge clk_core);
    axi_write(12'h004, 32'h3, 4'hF, 0, 0, 0);
    k_seen = int'(edge_cycle - (write_cycle + 1));

    // Correct the lead in whole clk_ctrl cycles only. The write data is taken
    // on clk_ctrl edges, so one of the two parities of k cannot be reached,
    // and an odd correction would make the aim alternate between them.
    race_lead = race_lead + 2 * ((k_target - k_seen) / 2);

    // Records, counters and the interrupt
    wait_records(WAIT_LIMIT_RACE);
    expiries = 0;
    acks = 0;
    nacks = 0;
    outcome = "";
    for (int index = 0; index < count; index++) begin
      unit = first_unit + 2 * index;
      entry = unit_mem[unit];
      if (unit_done[unit] != 0) begin
        beat = beat_mem[int'(entry[47:32])];
        if (entry[63]) begin
          expiries++;
          outcome = {outcome, $sformatf(" id %0d expired, record out %0d cycles after the edge", beat[133:128],
            unit_done[unit] - (cycle - core_cycles) - edge_cycle)};
        end else begin
          if (beat[134])
            acks++;
          else
            nacks++;
          outcome = {outcome, $sformatf(" id %0d decoded", beat[133:128])};
        end
      end else if (entry[63] && unit_done[unit + 1] != 0) begin
        beat = beat_mem[int'(unit_mem[unit + 1][47:32])];
        if (beat[134])
          acks++;
        else
          nacks++;
        outcome = {outcome, $sformatf(" id %0d decoded", beat[133:128])};
        if (k_seen <= 0)
          fail($sformatf("id %0d was decoded although DISPATCH_EN was written %0d cycles after its deadline passed",
            beat[133:128], -k_seen));
        else if (race_boundary == RACE_NONE || k_seen < race_boundary)
          race_boundary = k_seen;
      end else begin
        fail($sformatf("no record for unit %0d of the race at k %0d", unit, k_seen));
      end
    end
    $display("bench: race at k %0d (aimed %0d):%s", k_seen, k_target, outcome);
    axi_read(12'h02C, 0, value);
    if (value - expired_before != expiries)
      fail($sformatf("CNT_EXPIRED moved by %0d, expected %0d", value - expired_before, expiries));
    axi_read(12'h024, 0, value);
    if (value - ack_before != acks)
      fail($sformatf("CNT_ACK moved by %0d, expected %0d", value - ack_before, acks));
    axi_read(12'h028, 0, value);
    if (value - nack_before != nacks)
      fail($sformatf("CNT_NACK moved by %0d, expected %0d", value - nack_before, nacks));
    axi_read(12'h00C, 0, value);
    if (value[1] !== (expiries > 0))
      fail($sformatf("IRQ_STATUS.EXPIRED is %b after %0d expiry records", value[1], expiries));

    // Every slot free again
    axi_read(12'h008, 0, value);
    if ((value & 32'h00FF001F) !== 32'd18)
      fail($sformatf("STATUS reads %h after the race, expected no busy core slot and 18 free deferral slots", value));

    // Hold dispatch for the next trial
    axi_write(12'h004, 32'h2, 4'hF, 0, 0, 0);
  endtask

  // Lone core trials
  // A trial resets the lone core and drives each slot from its table entry:
  // the header from its start cycle or at an offset from the aim, the beats
  // with a gap after each, and a hold after a given number of beats. Both
  // slots offered at once take turns, as the top's dispatcher does. Every
  // read-out beat is checked against the model, and each slot's header and
  // read-out cycles are kept for the aim and pace commands.
  localparam int TRIALS_MAX = SIDE_TRIALS_MAX / 2;
  localparam int HOLD_SETTLE = 64;
  localparam int AIM_SLACK = 2;
  int trial_go = 0;
  int trial_done = 0;
  int trial_index = 0;
  int trial_limit = 0;
  longint trial_aim = 0;
  longint trial_cycle = 0;
  bit trial_active = 1'b0;
  bit trial_turn = 1'b0;
  int trial_offer = 0;
  logic [127:0] trial_entry [2];
  int trial_next [2];
  longint trial_due [2];
  longint trial_hold_start [2];
  int trial_read_next [2];
  int trial_hold_other [2];
  bit trial_ready_failed [2];
  int trial_refused [TRIALS_MAX][2];
  longint trial_header [TRIALS_MAX][2];
  longint trial_loaded [TRIALS_MAX][2];
  longint trial_first_out [TRIALS_MAX][2];
  longint trial_last_out [TRIALS_MAX][2];

  // Table entry fields
  function automatic int hold_after(input logic [127:0] entry);
    return int'(entry[15:0]);
  endfunction

  function automatic longint hold_for(input logic [127:0] entry);
    return longint'(entry[31:16]);
  endfunction

  function automatic int trial_loads(input logic [127:0] entry);
    return int'(entry[119:112]);
  endfunction

  function automatic int trial_reads(input logic [127:0] entry);
    return int'(entry[127:120]);
  endfunction

  function automatic bit holding(input int slot);
    return trial_hold_start[slot] >= 0 && trial_cycle <= trial_hold_start[slot] + hold_for(trial_entry[slot]);
  endfunction

  always @(posedge clk_side) begin : trial_engine
    logic [127:0] entry;
    logic [327:0] load;
    logic [79:0] expected;
    logic [47:0] lane_mask;
    int slot;
    int other;
    int pick;
    bit due [2];
    bit complete;

    if (!trial_active && trial_go != trial_done) begin
      // Start from both slots' entries
      trial_active = 1'b1;
      trial_cycle = 0;
      trial_turn = 1'b0;
      for (int index = 0; index < 2; index++) begin
        entry = side_trial_mem[2 * trial_index + index];
        trial_entry[index] = entry;
        trial_next[index] = 0;
        trial_due[index] = entry[89] ? trial_aim + longint'(signed'(entry[63:32])) : longint'(entry[63:32]);
        trial_hold_start[index] = -1;
        trial_read_next[index] = 0;
        trial_hold_other[index] = 0;
        trial_ready_failed[index] = 1'b0;
        trial_refused[trial_index][index] = 0;
        trial_header[trial_index][index] = -1;
        trial_loaded[trial_index][index] = -1;
        trial_first_out[trial_index][index] = -1;
        trial_last_out[trial_index][index] = -1;
      end
      trial_out_ready <= 1'b1;
      trial_in_valid <= 1'b0;
    end else if (trial_active) begin
      trial_cycle++;

      // Transfer at this edge, or an offer refused by a full load buffer
      if (trial_in_valid && side_in_ready[trial_offer] !== 1'b1)
        trial_refused[trial_index][trial_offer]++;
      if (trial_in_valid && side_in_ready[trial_offer] === 1'b1) begin
        slot = trial_offer;
        other = 1 - slot;
        entry = trial_entry[slot];
        if (trial_next[slot] == 0) begin
          trial_header[trial_index][slot] = trial_cycle;
          if (entry[89] && trial_cycle > trial_due[slot] + longint'(AIM_SLACK))
            fail($sformatf("lone core trial %0d: slot %0d's aimed header was taken at cycle %0d, more than %0d after its aim %0d",
              trial_index, slot, trial_cycle, AIM_SLACK, trial_due[slot]));
        end
        trial_next[slot]++;
        trial_due[slot] = trial_cycle + 1 + longint'(entry[87:80]);
        if (trial_next[slot] == trial_loads(entry))
          trial_loaded[trial_index][slot] = trial_cycle;
        if (holding(other))
          trial_hold_other[other]++;
        if (trial_next[slot] - 1 == hold_after(entry) && trial_hold_start[slot] < 0 && hold_for(entry) > 0) begin
          trial_hold_start[slot] = trial_cycle;
          trial_due[slot] = trial_cycle + 1 + hold_for(entry);
          $display("bench: lone core slot %0d holds its beats after %0d, from cycle %0d for %0d cycles", slot,
            hold_after(entry), trial_cycle, hold_for(entry));
        end
      end

      // A held slot must stay ready for its next beat
      for (int index = 0; index < 2; index++) begin
        entry = trial_entry[index];
        if (holding(index) && entry[90] && trial_cycle > trial_hold_start[index] + longint'(HOLD_SETTLE)
            && side_in_ready[index] !== 1'b1 && !trial_ready_failed[index]) begin
          trial_ready_failed[index] = 1'b1;
          fail($sformatf("lone core trial %0d: cb_in_ready[%0d] is %b at cycle %0d of its hold, so its held beat could not be taken",
            trial_index, index, side_in_ready[index], trial_cycle - trial_hold_start[index]));
        end
        if (trial_hold_start[index] >= 0 && trial_cycle == trial_hold_start[index] + hold_for(entry)) begin
          other = 1 - index;
          $display("bench: lone core slot %0d released at cycle %0d: slot %0d took %0d transfers in the hold, %0d of %0d in all, %0d of %0d read-out beats",
            index, trial_cycle, other, trial_hold_other[index], trial_next[other], trial_loads(trial_entry[other]),
            trial_read_next[other], trial_reads(trial_entry[other]));
          if (entry[91] && trial_next[other] != trial_loads(trial_entry[other]))
            fail($sformatf("lone core trial %0d: slot %0d took only %0d of its %0d transfers while slot %0d was held",
              trial_index, other, trial_next[other], trial_loads(trial_entry[other]), index));
        end
      end

      // Read-out beat at this edge
      if (side_out_valid === 1'b1 && trial_out_ready) begin
        slot = int'(side_out_status[21]);
        entry = trial_entry[slot];
        if (trial_read_next[slot] >= trial_reads(entry)) begin
          fail($sformatf("lone core trial %0d: read-out beat for slot %0d beyond the %0d expected, status %h",
            trial_index, slot, trial_reads(entry), side_out_status));
        end else begin
          expected = side_read_mem[int'(entry[79:64]) + trial_read_next[slot]];
          lane_mask = ~(48'hFFFF_FFFF_FFFF << expected[77:72]);
          if ((side_out_bits & lane_mask) !== (expected[47:0] & lane_mask))
            fail($sformatf("lone core trial %0d slot %0d beat %0d: bits %h, expected %h (lanes below %0d)",
              trial_index, slot, trial_read_next[slot], side_out_bits & lane_mask, expected[47:0] & lane_mask,
              expected[77:72]));
          if (side_out_status !== expected[71:48])
            fail($sformatf("lone core trial %0d slot %0d beat %0d: status %h, expected %h", trial_index, slot,
              trial_read_next[slot], side_out_status, expected[71:48]));
          if (trial_read_next[slot] == 0)
            trial_first_out[trial_index][slot] = trial_cycle;
          trial_read_next[slot]++;
          if (trial_read_next[slot] == trial_reads(entry))
            trial_last_out[trial_index][slot] = trial_cycle;
        end
      end

      // Finish when both slots are loaded and read out, or at the limit
      complete = 1'b1;
      for (int index = 0; index < 2; index++)
        if (trial_next[index] < trial_loads(trial_entry[index]) || trial_read_next[index] < trial_reads(trial_entry[index]))
          complete = 1'b0;
      if (!complete && trial_cycle >= longint'(trial_limit)) begin
        fail($sformatf("lone core trial %0d stuck for %0d cycles: slot 0 took %0d of %0d transfers and gave %0d of %0d beats, slot 1 took %0d of %0d and gave %0d of %0d, cb_in_ready %b",
          trial_index, trial_limit, trial_next[0], trial_loads(trial_entry[0]), trial_read_next[0],
          trial_reads(trial_entry[0]), trial_next[1], trial_loads(trial_entry[1]), trial_read_next[1],
          trial_reads(trial_entry[1]), side_in_ready));
        complete = 1'b1;
      end
      if (complete) begin
        for (int index = 0; index < 2; index++)
          if (trial_entry[index][92] && trial_refused[trial_index][index] == 0)
            fail($sformatf("lone core trial %0d: slot %0d's load buffer never refused a beat, so it never filled",
              trial_index, index));
        trial_active = 1'b0;
        trial_done = trial_go;
        trial_in_valid <= 1'b0;
        trial_out_ready <= 1'b0;
      end else begin
        // Offer the next transfer, taking turns when both are due
        for (int index = 0; index < 2; index++)
          due[index] = trial_next[index] < trial_loads(trial_entry[index]) && trial_due[index] <= trial_cycle + 1;
        pick = -1;
        if (due[0] && due[1]) begin
          pick = int'(trial_turn);
          trial_turn = !trial_turn;
        end else if (due[0])
          pick = 0;
        else if (due[1])
          pick = 1;
        if (pick >= 0) begin
          load = side_load_mem[int'(trial_entry[pick][111:96]) + trial_next[pick]];
          trial_offer = pick;
          trial_in_valid <= 1'b1;
          trial_in_desc <= load[327:288];
          trial_in_llr <= load[287:0];
        end else begin
          trial_in_valid <= 1'b0;
        end
      end
    end
  end

  // Reset the lone core, run one trial and report each slot's cycles
  task automatic side_trial(input int index, input int limit);
    int ticket;
    logic [127:0] entry;
    logic [79:0] last_read;
    if (!trial_mode || index >= TRIALS_MAX) begin
      fail($sformatf("lone core trial %0d cannot run in test %s", index, test_name));
      return;
    end
    @(negedge clk_core);
    trial_on = 1'b1;
    @(posedge clk_side);
    trial_rst_n <= 1'b0;
    repeat (4) @(posedge clk_side);
    trial_rst_n <= 1'b1;
    trial_index = index;
    trial_limit = limit;
    ticket = trial_go + 1;
    trial_go <= ticket;
    do
      @(posedge clk_side);
    while (trial_done != ticket);
    for (int slot = 0; slot < 2; slot++) begin
      entry = side_trial_mem[2 * index + slot];
      if (trial_reads(entry) > 0) begin
        last_read = side_read_mem[int'(entry[79:64]) + trial_reads(entry) - 1];
        $display("bench: lone core trial %0d slot %0d id %0d, %0d iterations: header at %0d, loaded at %0d (%0d offers refused), read-out %0d to %0d",
          index, slot, last_read[53:48], last_read[57:54], trial_header[index][slot], trial_loaded[index][slot],
          trial_refused[index][slot], trial_first_out[index][slot], trial_last_out[index][slot]);
      end
    end
    @(negedge clk_core);
    trial_on = 1'b0;
  endtask

  // Aim headers at a fraction of one slot's iteration, measured between two
  // trials, or at that slot's first read-out beat when both are the same trial
  task automatic side_aim(input int slot, input int first, input int second, input int fraction);
    longint start;
    longint iteration;
    if (first >= TRIALS_MAX || second >= TRIALS_MAX || trial_first_out[first][slot] < 0
        || trial_first_out[second][slot] < 0) begin
      fail($sformatf("lone core trials %0d and %0d have no read-out of slot %0d to aim from", first, second, slot));
      return;
    end
    start = trial_first_out[first][slot];
    iteration = trial_first_out[second][slot] - start;
    trial_aim = start + (iteration * longint'(fraction)) / 256;
    if (first == second)
      $display("bench: lone core headers aimed from cycle %0d, the first read-out of slot %0d in trial %0d", trial_aim,
        slot, first);
    else
      $display("bench: lone core slot %0d alone takes %0d cycles an iteration; headers aimed at cycle %0d", slot,
        iteration, trial_aim);
  endtask

  // Check one slot's cycles per iteration of the pair between two trials
  // whose caps differ by a given number of iterations
  task automatic side_pace(input logic [23:0] setting, input int first, input int second, input int expected);
    int slot;
    int iterations;
    real tolerance;
    real pace;
    slot = int'(setting[0]);
    iterations = int'(setting[7:4]);
    tolerance = real'(setting[23:8]) / 1000.0;
    if (iterations == 0 || first >= TRIALS_MAX || second >= TRIALS_MAX || trial_first_out[first][slot] < 0
        || trial_first_out[second][slot] < 0) begin
      fail($sformatf("lone core trials %0d and %0d give no pace for slot %0d", first, second, slot));
      return;
    end
    pace = real'(trial_first_out[second][slot] - trial_first_out[first][slot]) / real'(iterations);
    $display("bench: lone core slot %0d, trials %0d and %0d: %0.1f cycles per iteration of the pair, expected %0d within %0.1f%%",
      slot, first, second, pace, expected, 100.0 * tolerance);
    if (pace > real'(expected) * (1.0 + tolerance) || pace < real'(expected) * (1.0 - tolerance))
      fail($sformatf("lone core slot %0d runs %0.1f cycles per iteration of the pair, outside %0d +- %0.1f%%", slot, pace,
        expected, 100.0 * tolerance));
  endtask

  // Headers aimed at the top: a codeblock is queued at a cycle taken from
  // another one's first word, plus the time that a reference codeblock took
  // from its first word to the end of its record, plus an offset
  longint top_aim = -1;

  task automatic aim_top(input int unit, input bit report_only);
    if (unit_done[unit] == 0 || unit_start[unit] < 0) begin
      fail($sformatf("unit %0d has no record to aim from", unit));
      return;
    end
    if (!report_only)
      top_aim = unit_done[unit] - unit_start[unit];
    $display("bench: unit %0d took %0d cycles from its first word to the end of its record", unit,
      unit_done[unit] - unit_start[unit]);
  endtask

  task automatic send_aimed(input int offset, input int unit, input int anchor, input int limit);
    longint target;
    int waited;
    waited = 0;
    while (unit_start[anchor] < 0 && waited <= limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (top_aim < 0 || unit_start[anchor] < 0) begin
      fail($sformatf("unit %0d cannot be aimed: no aim, or unit %0d not sent within %0d cycles", unit, anchor, limit));
      return;
    end
    target = unit_start[anchor] + top_aim + longint'(offset);
    if (cycle >= target) begin
      fail($sformatf("unit %0d aimed at cycle %0d, which has passed (cycle %0d)", unit, target, cycle));
      return;
    end
    while (cycle < target)
      @(posedge clk_core);
    send_queue.push_back(unit);
    $display("bench: unit %0d queued at cycle %0d, %0d cycles from the aim after unit %0d", unit, cycle, offset, anchor);
  endtask

  // Counters against the records seen at egress
  int tally_mark [4];
  int tally_gap_mark = 0;
  int tally_phase_mark [2] = '{0, 0};
  logic [31:0] tally_base_ack;
  logic [31:0] tally_base_nack;

  task automatic tally(input int mode, input int adjacent, input int adjacent_nacks);
    logic [31:0] ack;
    logic [31:0] nack;
    int seen_ack;
    int seen_nack;
    int pairs;
    int nack_pairs;
    case (mode)
      0: begin
        tally_mark = '{tally_ack, tally_nack, tally_adjacent, tally_adjacent_nacks};
        tally_gap_mark = tally_gaps.size();
        axi_read(12'h024, 0, tally_base_ack);
        axi_read(12'h028, 0, tally_base_nack);
      end
      1: begin
        axi_read(12'h024, 0, ack);
        axi_read(12'h028, 0, nack);
        seen_ack = tally_ack - tally_mark[0];
        seen_nack = tally_nack - tally_mark[1];
        pairs = tally_adjacent - tally_mark[2];
        nack_pairs = tally_adjacent_nacks - tally_mark[3];
        $display("bench: %0d ack and %0d NACK records at egress, %0d pairs in adjacent cycles (%0d of two NACKs); CNT_ACK moved %0d, CNT_NACK %0d",
          seen_ack, seen_nack, pairs, nack_pairs, ack - tally_base_ack, nack - tally_base_nack);
        if (ack - tally_base_ack != seen_ack || nack - tally_base_nack != seen_nack)
          fail($sformatf("CNT_ACK moved %0d and CNT_NACK %0d, but egress gave %0d ack and %0d NACK records",
            ack - tally_base_ack, nack - tally_base_nack, seen_ack, seen_nack));
        if (pairs < adjacent || nack_pairs < adjacent_nacks)
          fail($sformatf("only %0d record pairs (%0d of two NACKs) left in adjacent cycles, the test needs %0d (%0d)",
            pairs, nack_pairs, adjacent, adjacent_nacks));
      end
      2: begin
        $display("bench: adjacent record pairs whose first record left on a clk_ctrl edge: %0d, between two: %0d",
          tally_phase[1] - tally_phase_mark[1], tally_phase[0] - tally_phase_mark[0]);
        if (tally_phase[0] == tally_phase_mark[0] || tally_phase[1] == tally_phase_mark[1])
          fail("adjacent records were not seen at both phases of clk_ctrl");
      end
      3: tally_phase_mark = tally_phase;
      default: fail($sformatf("unknown tally mode %0d", mode));
    endcase
  endtask

  // Count the records since the tally's mark, after the first, that began
  // within a gap of the record before
  task automatic pace(input int gap, input int least);
    int pairs;
    longint least_gap;
    pairs = 0;
    least_gap = -1;
    for (int index = tally_gap_mark + 1; index < tally_gaps.size(); index++) begin
      if (tally_gaps[index] <= longint'(gap))
        pairs++;
      if (least_gap < 0 || tally_gaps[index] < least_gap)
        least_gap = tally_gaps[index];
    end
    $display("bench: %0d record pairs began within %0d cycles of the record before, the least gap %0d cycles",
      pairs, gap, least_gap);
    if (pairs < least)
      fail($sformatf("only %0d record pairs began within %0d cycles of the record before (least gap %0d), the collector's pace needs %0d",
        pairs, gap, least_gap, least));
  endtask

  // Wait for a number of cycles from the earliest or latest deadline of some
  // units. When asked, CNT_EXPIRED must then have moved from a base by the
  // number of those units whose deadline has passed.
  task automatic deadline_wait(input int offset, input int first, input int count, input bit latest, input bit check,
                               input int base);
    longint edge_cycle;
    longint target;
    logic [31:0] value;
    int passed;
    string which;
    which = latest ? "latest" : "earliest";
    edge_cycle = -1;
    for (int unit = first; unit < first + count; unit++)
      if (edge_cycle < 0 || (latest ? longint'(unit_deadline[unit]) * 1024 > edge_cycle
                                     : longint'(unit_deadline[unit]) * 1024 < edge_cycle))
        edge_cycle = longint'(unit_deadline[unit]) * 1024;
    target = edge_cycle + longint'(offset);
    if (core_cycles >= target) begin
      fail($sformatf("cycle %0d is already past the point %0d cycles from the %s deadline of units %0d to %0d",
        core_cycles, offset, which, first, first + count - 1));
      return;
    end
    while (core_cycles < target)
      @(posedge clk_core);
    $display("bench: %0d cycles from the %s deadline (tick %0d) of units %0d to %0d", offset, which, edge_cycle / 1024,
      first, first + count - 1);
    if (check) begin
      axi_read(12'h02C, 0, value);
      passed = 0;
      for (int unit = first; unit < first + count; unit++)
        if (longint'(unit_deadline[unit]) * 1024 <= core_cycles)
          passed++;
      $display("bench: CNT_EXPIRED reads %0d with %0d of the %0d deadlines passed", value, passed, count);
      if (value != base + passed)
        fail($sformatf("CNT_EXPIRED reads %0d, expected %0d with %0d of %0d deadlines passed", value, base + passed, passed,
          count));
    end
  endtask

  // Throughput over the window, failing when a codeblock takes a core more
  // cycles than the limit. The rule is in cycles so that it holds at any period.
  task automatic print_figures(input int cores, input int limit);
    longint cycles;
    int count;
    real mbps;
    real core_cycles_per_codeblock;
    count = window_last - window_first;
    cycles = last_eop_cycle - first_eop_cycle;
    if (count < 1 || cores < 1 || measured_records != count || cycles <= 0) begin
      fail($sformatf("no steady-state window: %0d of the %0d records after record %0d were seen", measured_records, count,
        window_first));
      return;
    end
    mbps = real'(measured_bits) / (real'(cycles) * period_ns) * 1000.0;
    core_cycles_per_codeblock = real'(cores) * real'(cycles) / real'(count);
    $display("bench: records %0d to %0d (%0d and %0d codeblocks still open): %0d codeblocks, %0d information bits in %0d core cycles at %f ns",
      window_first, window_last, window_open[0], window_open[1], measured_records, measured_bits, cycles, period_ns);
    $display("bench: %0.1f cycles a codeblock a core over %0d cores, at most %0d allowed", core_cycles_per_codeblock,
      cores, limit);
    $display("bench: paced ingress: at most %0d codeblocks open, first words held %0d cycles at the limit of %0d and %0d for a busy id",
      paced_open_most, paced_held_open, paced_limit, paced_held_id);
    $display("bench: %0d records checked so far, %0d errors", records_done, errors);
    $display("FIGURE throughput_mbps %0.1f", mbps);
    $display("FIGURE cycles %0d", cycles);
    $display("FIGURE core_cycles_per_codeblock %0.1f", core_cycles_per_codeblock);
    if (longint'(cores) * cycles > longint'(limit) * longint'(count))
      fail($sformatf("throughput goal missed: %0.1f cycles a codeblock a core from record %0d to record %0d, more than %0d",
        core_cycles_per_codeblock, window_first, window_last, limit));
  endtask

  task automatic run_commands();
    logic [127:0] command;
    int op;
    logic [23:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [31:0] value;
    logic [23:0] start_tick;
    for (int index = 0; index < CMDS_MAX; index++) begin
      command = cmd_mem[index];
      op = int'(command[127:120]);
      a = command[119:96];
      b = command[95:64];
      c = command[63:32];
      d = command[31:0];
      case (op)
        OP_END: return;
        OP_NOTE: print_note(int'(b));
        OP_WATCHDOG: begin
          watchdog_limit = int'(b);
          watchdog_start = cycle;
        end
        OP_SEND: begin
          if (int'(a) == SEND_PACED)
            paced_limit = int'(d);
          for (int unit = int'(b); unit < int'(b) + int'(c); unit++)
            send_queue.push_back(unit | (int'(a) << 16));
        end
        OP_WAIT_SENT: wait_sent(int'(b));
        OP_WAIT_RECORDS: wait_records(int'(b));
        OP_CYCLES: wait_core(int'(b));
        OP_AXI_WRITE: axi_write(a[11:0], b, a[15:12], int'(a[17:16]), int'(a[23:18]), int'(c));
        OP_AXI_READ: check_read(a[11:0], b, c, int'(d));
        OP_RST_CORE_ON: begin
          egress_hold = 1'b1;
          wait_core(2);
          core_reset_request = 1'b1;
          wait_core(2);
        end
        OP_RST_CORE_OFF: begin
          release_unit = int'(b) - 1;
          egress_hold = 1'b0;
          core_release_request = 1'b1;
          wait_core(2);
        end
        OP_RST_CTRL_ON: begin
          @(posedge clk_ctrl);
          rst_ctrl_n <= 1'b0;
          @(posedge clk_ctrl);
        end
        OP_RST_CTRL_OFF: release_ctrl(a[11:0], b, c[11:0], d);
        OP_EGRESS: begin
          egress_mode = int'(a);
          egress_p1 = int'(b);
          egress_p2 = int'(c);
          egress_count = 0;
        end
        OP_STALL_LIMIT: stall_limit = int'(b);
        OP_EXPECT_IRQ: begin
          @(posedge clk_ctrl);
          if (irq !== b[0])
            fail($sformatf("irq is %b, expected %b", irq, b[0]));
        end
        OP_MARK: begin
          window_first = int'(b);
          window_last = int'(c);
          window_count = 0;
          first_eop_cycle = -1;
          last_eop_cycle = -1;
          measured_bits = 0;
          measured_records = 0;
        end
        OP_FIGURES: print_figures(int'(b), int'(c));
        OP_W1C_RACE: w1c_race(int'(b), int'(c), d);
        OP_CHECK_TIME: begin
          axi_read(12'h014, 0, value);
          if (int'(value[23:0]) > int'(time_base()) + 1 || int'(value[23:0]) + 1 < int'(time_base()) || value[31:24] != 0)
            fail($sformatf("TIME reads %0d, the time base is %0d", value, time_base()));
          else
            $display("bench: TIME reads %0d at time base %0d", value, time_base());
        end
        OP_WAIT_TICKS: begin
          start_tick = time_base();
          while (24'(time_base() - start_tick) < b[23:0])
            @(posedge clk_core);
        end
        OP_AXI_RW: axi_read_write(a[11:0], b, c, d);
        OP_POLL: poll_register(a[11:0], b, c, int'(d));
        OP_RACE: dispatch_race(int'(signed'(a)), int'(b), int'(c), d[0]);
        OP_RECORDS: $display("bench: at least %0d records expected", b);
        OP_CORE: begin
          if (unit_done[b] == 0)
            fail($sformatf("unit %0d has no record, so its core cannot be checked", b));
          else if (unit_core[b] !== c[1:0])
            fail($sformatf("unit %0d was decoded by core %0d, expected core %0d", b, unit_core[b], c[1:0]));
        end
        OP_SIDE: side_trial(int'(b), int'(c));
        OP_SIDE_AIM: side_aim(int'(a[0]), int'(b), int'(c), int'(d));
        OP_SIDE_PACE: side_pace(a, int'(b), int'(c), int'(d));
        OP_TALLY: tally(int'(a), int'(b), int'(c));
        OP_PACE: pace(int'(b), int'(c));
        OP_TOP_AIM: aim_top(int'(b), a[0]);
        OP_SEND_AIMED: send_aimed(int'(signed'(a)), int'(b), int'(c), int'(d));
        OP_DEADLINE_WAIT: deadline_wait(int'(signed'(a)), int'(b), int'(c), d[0], d[1], int'(d[31:8]));
        OP_ORDER: begin
          if (unit_done[b] == 0 || unit_done[c] == 0 || unit_done[b] > unit_done[c])
            fail($sformatf("record of unit %0d (cycle %0d) should leave before that of unit %0d (cycle %0d)",
              b, unit_done[b], c, unit_done[c]));
        end
        default: fail($sformatf("unknown command %h at line %0d of the case", op, index));
      endcase
    end
  endtask

  // Case loading

  function automatic bit known_run(input string name);
    case (name)
      "workload", "small", "rows", "early", "harq", "backpressure", "axi", "reset", "framing", "races", "slots",
      "counting":
        return 1'b1;
      default:
        return 1'b0;
    endcase
  endfunction

  // Runs that also drive the lone core from a trial table
  function automatic bit side_run(input string name);
    return name == "slots";
  endfunction

  // Count the data lines of a hex file, -1 when it cannot be opened
  function automatic int count_entries(input string path);
    int file;
    int entries;
    int position;
    string line;
    file = $fopen(path, "r");
    if (file == 0)
      return -1;
    entries = 0;
    while ($fgets(line, file) > 0) begin
      position = 0;
      while (position < line.len() && (line[position] == " " || line[position] == "\t" || line[position] == "\n"
                                        || line[position] == "\r"))
        position++;
      if (position < line.len() && line[position] != "/")
        entries++;
    end
    $fclose(file);
    return entries;
  endfunction

  task automatic check_file(input string path, input int limit, output int entries);
    entries = count_entries(path);
    if (entries < 0)
      case_problems.push_back($sformatf("cannot read %s", path));
    else if (entries == 0)
      case_problems.push_back($sformatf("%s holds no entries", path));
    else if (entries > limit)
      case_problems.push_back($sformatf("%s holds %0d entries, more than the bench's %0d", path, entries, limit));
  endtask

  // Find the end command and the record count among the commands read
  task automatic check_commands(input string path, input int entries);
    int op;
    int end_index;
    end_index = -1;
    for (int index = 0; index < entries; index++) begin
      op = int'(cmd_mem[index][127:120]);
      if (op == OP_END) begin
        end_index = index;
        break;
      end
      if (op == OP_RECORDS) begin
        if (records_expected >= 0)
          case_problems.push_back($sformatf("%s states its record count twice", path));
        records_expected = int'(cmd_mem[index][95:64]);
      end
    end
    if (end_index < 0)
      case_problems.push_back($sformatf("%s has no end command, so it may be cut short", path));
    else if (end_index == 0)
      case_problems.push_back($sformatf("%s holds no command", path));
    if (end_index != 0 && records_expected < 0)
      case_problems.push_back($sformatf("%s states no record count", path));
  endtask

  task automatic load_case(input string prefix);
    int word_count;
    int unit_count;
    int beat_count;
    int command_count;
    int note_count;
    int side_load_count;
    int side_read_count;
    int side_trial_count;
    check_file({prefix, "_words.hex"}, WORDS_MAX, word_count);
    check_file({prefix, "_units.hex"}, UNITS_MAX, unit_count);
    check_file({prefix, "_beats.hex"}, BEATS_MAX, beat_count);
    check_file({prefix, "_cmds.hex"}, CMDS_MAX, command_count);
    check_file({prefix, "_notes.hex"}, NOTES_MAX, note_count);
    if (side_run(test_name)) begin
      check_file({prefix, "_loads.hex"}, SIDE_LOADS_MAX, side_load_count);
      check_file({prefix, "_reads.hex"}, SIDE_READS_MAX, side_read_count);
      check_file({prefix, "_trials.hex"}, SIDE_TRIALS_MAX, side_trial_count);
    end
    if (case_problems.size() > 0)
      return;
    if (side_run(test_name)) begin
      $readmemh({prefix, "_loads.hex"}, side_load_mem);
      $readmemh({prefix, "_reads.hex"}, side_read_mem);
      $readmemh({prefix, "_trials.hex"}, side_trial_mem);
      $display("bench: lone core table: %0d trials, %0d transfers, %0d read-out beats", side_trial_count / 2,
        side_load_count, side_read_count);
    end
    $readmemh({prefix, "_words.hex"}, word_mem);
    $readmemh({prefix, "_units.hex"}, unit_mem);
    $readmemh({prefix, "_beats.hex"}, beat_mem);
    $readmemh({prefix, "_cmds.hex"}, cmd_mem);
    $readmemh({prefix, "_notes.hex"}, note_mem);
    check_commands({prefix, "_cmds.hex"}, command_count);
    if (case_problems.size() == 0)
      $display("bench: case %s: %0d words, %0d units, %0d beats, %0d commands, at least %0d records",
        prefix, word_count, unit_count, beat_count, command_count, records_expected);
  endtask

  // Slot release on the lone core
  // Slot 1 takes a Z = 24 codeblock at R = 4 with a cap of 1 in half 0, and
  // its read-out is held at cb_out. The slot must not take a transfer until
  // its last beat has left, and must be free again soon after.
  always begin : side_check
    string name;
    event never;
    logic [287:0] llr;
    logic [39:0] header;
    int waited;
    int taken;
    if (!$value$plusargs("test=%s", name) || name != "backpressure")
      @(never);
    side_on = 1'b1;
    for (int lane = 0; lane < 24; lane++)
      llr[6*lane +: 6] = 6'd8;
    for (int lane = 24; lane < 48; lane++)
      llr[6*lane +: 6] = 6'd0;
    header = {2'b00, 4'd1, 1'b0, 1'b0, 1'b1, 6'd0, 6'd5, 4'd1, 6'd4, 7'd24, 1'b1, 1'b1};

    // Reset the lone core
    repeat (4) @(posedge clk_side);
    side_rst_n <= 1'b1;
    repeat (2) @(posedge clk_side);
    $display("bench: lone core, slot 1 release under a held read-out");
    if (side_in_ready !== 2'b11)
      fail($sformatf("lone core: cb_in_ready is %b after reset, expected 11", side_in_ready));

    // Load the header and 24 beats, columns 2 to 13, half 1 empty
    for (int transfer = 0; transfer <= 24; transfer++) begin
      side_in_valid <= 1'b1;
      side_in_desc <= (transfer == 0) ? header : 40'd1;
      side_in_llr <= (transfer % 2 == 1) ? llr : 288'd0;
      waited = 0;
      do begin
        @(posedge clk_side);
        waited++;
        if (waited > 2000) begin
          fail($sformatf("lone core: load transfer %0d not taken in 2000 cycles", transfer));
          break;
        end
      end while (side_in_ready[1] !== 1'b1);
    end
    side_in_valid <= 1'b0;
    side_in_desc <= '0;

    // Hold the read-out and check that the slot stays taken
    waited = 0;
    while (side_out_valid !== 1'b1 && waited < 20000) begin
      @(posedge clk_side);
      waited++;
    end
    if (side_out_valid !== 1'b1)
      fail("lone core: no read-out beat in 20000 cycles");
    for (int hold = 0; hold < SIDE_HOLD; hold++) begin
      @(posedge clk_side);
      if (side_in_ready[1] !== 1'b0) begin
        fail($sformatf("lone core: slot 1 ready for a new codeblock %0d cycles into a held read-out, before its beats have left", hold));
        break;
      end
    end

    // Take the beats, then expect the slot to be free
    side_out_ready <= 1'b1;
    taken = 0;
    waited = 0;
    while (taken < SIDE_BEATS && waited < 1000) begin
      @(posedge clk_side);
      waited++;
      if (side_in_ready[1] !== 1'b0)
        fail($sformatf("lone core: slot 1 ready for a new codeblock with %0d of %0d beats taken", taken, SIDE_BEATS));
      if (side_out_valid === 1'b1) begin
        if (side_out_status !== {2'b00, 1'b1, 7'd24, 1'b0, taken == SIDE_BEATS - 1, taken == 0, 1'b0, 4'd1, 6'd5}
            || side_out_bits[23:0] !== 24'd0)
          fail($sformatf("lone core: beat %0d has status %h and bits %h", taken, side_out_status, side_out_bits[23:0]));
        taken++;
      end
    end
    side_out_ready <= 1'b0;
    if (taken < SIDE_BEATS)
      fail($sformatf("lone core: only %0d of %0d read-out beats left", taken, SIDE_BEATS));
    waited = 0;
    while (side_in_ready[1] !== 1'b1 && waited < 16) begin
      @(posedge clk_side);
      waited++;
    end
    if (side_in_ready[1] !== 1'b1)
      fail("lone core: slot 1 not free 16 cycles after its last beat left");
    $display("bench: lone core, slot 1 free %0d cycles after its last beat left", waited);

    // Stop the lone core's clock while clk_core is low
    @(negedge clk_core);
    side_on = 1'b0;
    side_done = 1'b1;
    @(never);
  end

  // Main sequence

  // Run once: the block ends in $finish, and it is an always block so that
  // its tasks may drive the ports with nonblocking assignments.
  always begin : main
    string prefix;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    prefix = {"tests/cases/", test_name};
    trial_mode = side_run(test_name);
    for (int index = 0; index < CMDS_MAX; index++)
      cmd_mem[index] = '0;
    for (int index = 0; index < UNITS_MAX; index++) begin
      unit_done[index] = 0;
      unit_start[index] = -1;
    end
    for (int index = 0; index < TRIALS_MAX; index++)
      for (int slot = 0; slot < 2; slot++) begin
        trial_header[index][slot] = -1;
        trial_loaded[index][slot] = -1;
        trial_first_out[index][slot] = -1;
        trial_last_out[index][slot] = -1;
      end
    $display("bench: test %s, clk_core period %f ns", test_name, period_ns);

    // Refuse a run whose case cannot be read or is empty
    if (!known_run(test_name))
      case_problems.push_back($sformatf("unknown test name '%s'", test_name));
    else
      load_case(prefix);
    if (case_problems.size() > 0) begin
      foreach (case_problems[index])
        $display("bench: %s", case_problems[index]);
      fail($sformatf("test %s cannot run: %s", test_name, case_problems[0]));
      $display("BENCH FAIL: %0d problems with the case, nothing checked", case_problems.size());
      $finish;
    end

    // Hold both resets for 16 core cycles, then release them
    rst_core_n = 1'b0;
    rst_ctrl_n = 1'b0;
    repeat (16) @(posedge clk_core);
    armed = 1'b1;
    @(posedge clk_ctrl);
    rst_ctrl_n <= 1'b1;
    release_unit = -1;
    core_release_request = 1'b1;
    wait_core(2);

    run_commands();

    // Let stray records show, then close
    wait_core(256);
    if (outstanding > 0 || record_unit >= 0)
      fail($sformatf("test ended with records still expected for ids%s", pending_ids()));
    if (test_name == "backpressure" && !side_done)
      fail("test ended before the lone core's slot release check finished");
    $display("bench: longest ing_ready stall %0d cycles on a first word, %0d inside a codeblock", longest_first_stall, longest_inside_stall);
    $display("bench: %0d records checked, at least %0d expected, %0d units sent, %0d errors", records_done,
      records_expected, units_sent, errors);

    // A run that checked fewer records than its case expects has not run
    if (records_done == 0 && records_expected > 0)
      fail($sformatf("no record was checked, the case expects at least %0d", records_expected));
    else if (records_done < records_expected)
      fail($sformatf("only %0d records were checked, the case expects at least %0d", records_done, records_expected));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
