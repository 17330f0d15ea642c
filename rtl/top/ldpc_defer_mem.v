// Deferral memory

module ldpc_defer_mem (
  input            clk,
  input            rst_n,

  input            write_valid,
  output           write_ready,
  input  [4:0]     write_slot,
  input            write_first,
  input            write_last,
  input  [287:0]   write_beat,

  output           filled_valid,
  input            filled_ready,
  output [4:0]     filled_slot,

  input  [1:0]     read_valid,
  output [1:0]     read_ready,
  input  [9:0]     read_slot,
  input  [13:0]    read_beat,
  input  [1:0]     read_stream,
  input  [1:0]     read_zero,
  input  [1:0]     read_flush,
  output [1:0]     read_data_valid,
  output [575:0]   read_data
);

  // First word of each deferral slot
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

  // Rotating priority among the writer and the two read ports
  function [2:0] round_robin(input [2:0] request, input [1:0] last);
    reg [2:0] grant;
    begin
      grant = 3'd0;
      case (last)
        2'd0: begin
          if (request[1])
            grant = 3'b010;
          else if (request[2])
            grant = 3'b100;
          else if (request[0])
            grant = 3'b001;
        end
        2'd1: begin
          if (request[2])
            grant = 3'b100;
          else if (request[0])
            grant = 3'b001;
          else if (request[1])
            grant = 3'b010;
        end
        default: begin
          if (request[0])
            grant = 3'b001;
          else if (request[1])
            grant = 3'b010;
          else if (request[2])
            grant = 3'b100;
        end
      endcase
      round_robin = grant;
    end
  endfunction

  // Write packing state
  reg  [2:0]   pack_phase;
  reg  [6:0]   pack_word;
  reg  [10:0]  pack_base;
  reg  [223:0] pack_residue;

  // Write queue, four words
  reg  [10:0]  queue_address [0:3];
  reg  [255:0] queue_data [0:3];
  reg          queue_last [0:3];
  reg  [4:0]   queue_slot [0:3];
  reg  [1:0]   queue_read_pointer;
  reg  [1:0]   queue_write_pointer;
  reg  [2:0]   queue_count;

  reg          filled_pending;
  reg  [4:0]   filled_pending_slot;
  reg          last_written;
  reg  [4:0]   last_written_slot;

  // Merge a beat with the residue of the previous one
  wire [2:0]   beat_phase = write_first ? 3'd0 : pack_phase;
  wire [6:0]   beat_word = write_first ? 7'd0 : pack_word;
  wire [10:0]  beat_base = write_first ? slot_base(write_slot) : pack_base;
  wire [223:0] beat_residue = write_first ? 224'd0 : pack_residue;
  wire [511:0] beat_shifted = {224'd0, write_beat} << {beat_phase, 5'd0};
  wire [511:0] beat_merged = beat_shifted | {288'd0, beat_residue};
  wire [10:0]  beat_address = beat_base + {4'd0, beat_word};
  wire [10:0]  beat_address_next = beat_address + 11'd1;
  wire         beat_two_words = write_last || beat_phase == 3'd7;

  assign write_ready = rst_n && queue_count <= 3'd2;
  wire write_accept = write_valid && write_ready;

  // Queue head
  wire [10:0]  head_address = queue_address[queue_read_pointer];
  wire         head_last = queue_last[queue_read_pointer];
  wire         head_request = queue_count != 3'd0 && !(head_last && (filled_pending || last_written));

  // Arbitrate each macro
  reg  [2:0]   macro_request [0:7];
  wire [2:0]   macro_grant [0:7];
  reg  [1:0]   macro_last [0:7];
  reg  [7:0]   macro_enable;
  reg  [7:0]   macro_write;
  reg  [7:0]   macro_address [0:7];
  reg  [255:0] macro_write_data;
  wire [255:0] macro_read_data [0:7];

  wire [1:0]   port_request;
  wire [10:0]  port_address [0:1];
  reg          write_granted;
  reg  [1:0]   port_granted;

  genvar gp;
  genvar gm;

  integer m;

  always @* begin
    for (m = 0; m < 8; m = m + 1) begin
      macro_request[m][0] = head_request && head_address[10:8] == m[2:0];
      macro_request[m][1] = port_request[0] && port_address[0][10:8] == m[2:0];
      macro_request[m][2] = port_request[1] && port_address[1][10:8] == m[2:0];
    end
  end

  generate
    for (gm = 0; gm < 8; gm = gm + 1) begin : g_grant
      assign macro_grant[gm] = round_robin(macro_request[gm], macro_last[gm]);
    end
  endgenerate

  always @* begin
    write_granted = 1'b0;
    port_granted = 2'b00;
    for (m = 0; m < 8; m = m + 1) begin
      write_granted = write_granted | macro_grant[m][0];
      port_granted[0] = port_granted[0] | macro_grant[m][1];
      port_granted[1] = port_granted[1] | macro_grant[m][2];
    end
  end

  // Pack beats into words
  always @(posedge clk) begin
    if (!rst_n) begin
      pack_phase <= 3'd0;
      pack_word <= 7'd0;
      pack_base <= 11'd0;
      pack_residue <= 224'd0;
    end else if (write_accept) begin
      pack_base <= beat_base;
      if (beat_phase == 3'd7) begin
        pack_phase <= 3'd0;
        pack_word <= beat_word + 7'd2;
        pack_residue <= 224'd0;
      end else begin
        pack_phase <= beat_phase + 3'd1;
        pack_word <= beat_word + 7'd1;
        pack_residue <= beat_merged[479:256];
      end
    end
  end

  // Queue the words, and drain one on each write grant
  always @(posedge clk) begin
    if (!rst_n) begin
      queue_read_pointer <= 2'd0;
      queue_write_pointer <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (write_accept) begin
        queue_address[queue_write_pointer] <= beat_address;
        queue_data[queue_write_pointer] <= beat_merged[255:0];
        queue_last[queue_write_pointer] <= 1'b0;
        queue_slot[queue_write_pointer] <= write_slot;
        if (beat_two_words) begin
          queue_address[queue_write_pointer + 2'd1] <= beat_address_next;
          queue_data[queue_write_pointer + 2'd1] <= beat_merged[511:256];
          queue_last[queue_write_pointer + 2'd1] <= write_last;
          queue_slot[queue_write_pointer + 2'd1] <= write_slot;
          queue_write_pointer <= queue_write_pointer + 2'd2;
        end else begin
          queue_write_pointer <= queue_write_pointer + 2'd1;
        end
      end
      if (write_granted)
        queue_read_pointer <= queue_read_pointer + 2'd1;
      queue_count <= queue_count
                     + (write_accept ? (beat_two_words ? 3'd2 : 3'd1) : 3'd0)
                     - (write_granted ? 3'd1 : 3'd0);
    end
  end

  // Report a slot filled once its last word is in the macro
  always @(posedge clk) begin
    if (!rst_n) begin
      last_written <= 1'b0;
      last_written_slot <= 5'd0;
      filled_pending <= 1'b0;
      filled_pending_slot <= 5'd0;
    end else begin
      last_written <= write_granted && head_last;
      if (write_granted && head_last)
        last_written_slot <= queue_slot[queue_read_pointer];
      if (last_written) begin
        filled_pending <= 1'b1;
        filled_pending_slot <= last_written_slot;
      end else if (filled_ready) begin
        filled_pending <= 1'b0;
      end
    end
  end

  assign filled_valid = filled_pending;
  assign filled_slot = filled_pending_slot;

  // Register the macro inputs
  always @(posedge clk) begin
    if (!rst_n) begin
      macro_enable <= 8'd0;
      macro_write <= 8'd0;
      for (m = 0; m < 8; m = m + 1)
        macro_last[m] <= 2'd2;
    end else begin
      for (m = 0; m < 8; m = m + 1) begin
        macro_enable[m] <= |macro_grant[m];
        macro_write[m] <= macro_grant[m][0];
        if (macro_grant[m][0])
          macro_last[m] <= 2'd0;
        else if (macro_grant[m][1])
          macro_last[m] <= 2'd1;
        else if (macro_grant[m][2])
          macro_last[m] <= 2'd2;
      end
    end
  end

  always @(posedge clk) begin
    for (m = 0; m < 8; m = m + 1) begin
      if (macro_grant[m][0])
        macro_address[m] <= head_address[7:0];
      else if (macro_grant[m][1])
        macro_address[m] <= port_address[0][7:0];
      else
        macro_address[m] <= port_address[1][7:0];
    end
    if (write_granted)
      macro_write_data <= queue_data[queue_read_pointer];
  end

  // Place the eight macros
  generate
    for (gm = 0; gm < 8; gm = gm + 1) begin : g_bank
      ldpc_sram_256x256 u_sram (
        .clk        (clk),
        .enable     (macro_enable[gm]),
        .write      (macro_write[gm]),
        .address    (macro_address[gm]),
        .write_data (macro_write_data),
        .read_data  (macro_read_data[gm])
      );
    end
  endgenerate

  // Read ports
  generate
    for (gp = 0; gp < 2; gp = gp + 1) begin : g_port
      reg          a_valid;
      reg  [10:0]  a_first_word;
      reg  [10:0]  a_second_word;
      reg  [2:0]   a_phase;
      reg          a_stream;
      reg          a_zero;
      reg          a_flush;

      reg          b_valid;
      reg  [10:0]  b_first_word;
      reg  [10:0]  b_second_word;
      reg  [2:0]   b_phase;
      reg          b_stream;
      reg          b_zero;
      reg          b_need_first;

      reg  [10:0]  cache_tag [0:1];
      reg  [1:0]   cache_tag_valid;

      reg          tag1_valid;
      reg          tag1_memory;
      reg  [2:0]   tag1_macro;
      reg          tag1_end;
      reg  [2:0]   tag1_phase;
      reg          tag1_stream;
      reg          tag2_valid;
      reg          tag2_memory;
      reg  [2:0]   tag2_macro;
      reg          tag2_end;
      reg  [2:0]   tag2_phase;
      reg          tag2_stream;
      reg          tag3_valid;
      reg          tag3_memory;
      reg          tag3_end;
      reg  [2:0]   tag3_phase;
      reg          tag3_stream;
      reg  [255:0] word_data;
      reg  [255:0] previous_word [0:1];
      reg          beat_valid;
      reg  [287:0] beat_data;

      wire [6:0]   request_beat = read_beat[7 * gp +: 7];
      wire [10:0]  request_word = slot_base(read_slot[5 * gp +: 5]) + {4'd0, request_beat} + {7'd0, request_beat[6:3]};

      wire         issue = b_valid && (b_zero || port_granted[gp]);
      wire         b_done = issue && (b_zero || !b_need_first);
      wire         a_move = a_valid && (!b_valid || b_done);

      // Compare with the word that stage B requests last, since the cache tag
      // is written only after its grant
      wire         b_same_stream = b_valid && !b_zero && b_stream == a_stream;
      wire [10:0]  a_tag = b_same_stream ? b_second_word : cache_tag[a_stream];
      wire         a_tag_valid = b_same_stream || cache_tag_valid[a_stream];
      wire         a_hit = !a_flush && !a_zero && a_tag_valid && a_tag == a_first_word;

      wire [511:0] word_pair = {word_data, previous_word[tag3_stream]};
      wire [287:0] word_pair_beat = word_pair[{1'b0, tag3_phase, 5'd0} +: 288];

      assign port_request[gp] = b_valid && !b_zero;
      assign port_address[gp] = b_need_first ? b_first_word : b_second_word;
      assign read_ready[gp] = rst_n && (!a_valid || a_move);

      // Stage A: word addresses of the beat
      always @(posedge clk) begin
        if (!rst_n) begin
          a_valid <= 1'b0;
        end else if (read_ready[gp]) begin
          a_valid <= read_valid[gp];
          a_first_word <= request_word;
          a_second_word <= request_word + 11'd1;
          a_phase <= request_beat[2:0];
          a_stream <= read_stream[gp];
          a_zero <= read_zero[gp];
          a_flush <= read_flush[gp];
        end
      end

      // Stage B: one word request a cycle, the first word skipped on a cache hit
      always @(posedge clk) begin
        if (!rst_n) begin
          b_valid <= 1'b0;
          b_need_first <= 1'b0;
        end else if (!b_valid || b_done) begin
          b_valid <= a_valid;
          b_first_word <= a_first_word;
          b_second_word <= a_second_word;
          b_phase <= a_phase;
          b_stream <= a_stream;
          b_zero <= a_zero;
          b_need_first <= !a_hit;
        end else if (issue) begin
          b_need_first <= 1'b0;
        end
      end

      // Cache tags follow the granted words
      always @(posedge clk) begin
        if (!rst_n) begin
          cache_tag_valid <= 2'b00;
        end else if (a_move && a_flush) begin
          cache_tag_valid <= 2'b00;
        end else if (port_granted[gp]) begin
          cache_tag_valid[b_stream] <= 1'b1;
        end
        if (port_granted[gp])
          cache_tag[b_stream] <= port_address[gp];
      end

      // Follow each issue through the macro
      always @(posedge clk) begin
        if (!rst_n) begin
          tag1_valid <= 1'b0;
          tag2_valid <= 1'b0;
          tag3_valid <= 1'b0;
          beat_valid <= 1'b0;
        end else begin
          tag1_valid <= issue;
          tag2_valid <= tag1_valid;
          tag3_valid <= tag2_valid;
          beat_valid <= tag3_valid && tag3_end;
        end
      end

      always @(posedge clk) begin
        tag1_memory <= !b_zero;
        tag1_macro <= port_address[gp][10:8];
        tag1_end <= b_done;
        tag1_phase <= b_phase;
        tag1_stream <= b_stream;
        tag2_memory <= tag1_memory;
        tag2_macro <= tag1_macro;
        tag2_end <= tag1_end;
        tag2_phase <= tag1_phase;
        tag2_stream <= tag1_stream;
        tag3_memory <= tag2_memory;
        tag3_end <= tag2_end;
        tag3_phase <= tag2_phase;
        tag3_stream <= tag2_stream;
        if (tag2_valid && tag2_memory)
          word_data <= macro_read_data[tag2_macro];
      end

      // Extract the beat from two words
      always @(posedge clk) begin
        if (tag3_valid && tag3_end)
          beat_data <= tag3_memory ? word_pair_beat : 288'd0;
        if (tag3_valid && tag3_memory)
          previous_word[tag3_stream] <= word_data;
      end

      assign read_data_valid[gp] = beat_valid;
      assign read_data[288 * gp +: 288] = beat_data;
    end
  endgenerate

`ifndef SYNTHESIS
  // Check one access per macro in a cycle
  always @(posedge clk) begin
    if (rst_n) begin
      for (m = 0; m < 8; m = m + 1)
        assert ($onehot0(macro_grant[m]))
        else $error("deferral macro %0d granted to two requesters", m);
      assert (!(write_accept && queue_count > 3'd2))
      else $error("deferral write queue overflow");
    end
  end
`endif

endmodule
