// AXI4-Lite register file

module ldpc_regfile (
  input         clk_ctrl,
  input         rst_n,

  // AXI4-Lite slave
  // Every field sits in byte 0, so address bits 1:0, write data bits 31:8
  // and the upper strobes are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input         s_axi_awvalid,
  output        s_axi_awready,
  input  [11:0] s_axi_awaddr,
  input         s_axi_wvalid,
  output        s_axi_wready,
  input  [31:0] s_axi_wdata,
  input  [3:0]  s_axi_wstrb,
  output        s_axi_bvalid,
  input         s_axi_bready,
  output [1:0]  s_axi_bresp,
  input         s_axi_arvalid,
  output        s_axi_arready,
  input  [11:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output        s_axi_rvalid,
  input         s_axi_rready,
  output [31:0] s_axi_rdata,
  output [1:0]  s_axi_rresp,

  output        irq,

  // configuration
  output        cfg_dispatch_en,
  output        cfg_early_term_en,
  output [3:0]  cfg_iter_shift,

  // status from clk_core
  input  [4:0]  st_free_slots,
  input  [6:0]  st_open,
  input  [7:0]  st_busy_slots,
  input  [23:0] st_time,
  input  [2:0]  irq_events,
  input  [31:0] cnt_arrived,
  input  [31:0] cnt_ack,
  input  [31:0] cnt_nack,
  input  [31:0] cnt_expired,
  input  [31:0] cnt_dropped,
  input  [31:0] cnt_retx
);

  localparam [9:0] ADDR_ID = 10'h000;
  localparam [9:0] ADDR_CONTROL = 10'h001;
  localparam [9:0] ADDR_STATUS = 10'h002;
  localparam [9:0] ADDR_IRQ_STATUS = 10'h003;
  localparam [9:0] ADDR_IRQ_ENABLE = 10'h004;
  localparam [9:0] ADDR_TIME = 10'h005;
  localparam [9:0] ADDR_CNT_ARRIVED = 10'h008;
  localparam [9:0] ADDR_CNT_ACK = 10'h009;
  localparam [9:0] ADDR_CNT_NACK = 10'h00A;
  localparam [9:0] ADDR_CNT_EXPIRED = 10'h00B;
  localparam [9:0] ADDR_CNT_DROPPED = 10'h00C;
  localparam [9:0] ADDR_CNT_RETX = 10'h00D;
  localparam [31:0] ID_VALUE = 32'h4C445043;

  // Registers
  reg       dispatch_en;
  reg       early_term_en;
  reg [3:0] iter_shift;
  reg [2:0] irq_status;
  reg [2:0] irq_enable;
  reg       irq_q;

  // Write address and data, in either order
  reg        aw_full;
  reg [9:0]  aw_word;
  reg        w_full;
  reg [6:0]  w_fields;
  reg        w_low_strobe;
  reg        b_valid;

  wire aw_fire = s_axi_awvalid && s_axi_awready;
  wire w_fire = s_axi_wvalid && s_axi_wready;
  wire write_go = aw_full && w_full;

  // Hold the readys and the responses low during rst_ctrl_n
  // The reset port gates them in the same cycle, unlike the core reset,
  // because the path runs port to port within a 1.96 ns control cycle.
  assign s_axi_awready = rst_n && !aw_full && !b_valid;
  assign s_axi_wready = rst_n && !w_full && !b_valid;
  assign s_axi_bvalid = rst_n && b_valid;
  assign s_axi_bresp = 2'b00;

  always @(posedge clk_ctrl) begin
    if (!rst_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      if (aw_fire)
        aw_full <= 1'b1;
      else if (write_go)
        aw_full <= 1'b0;
      if (w_fire)
        w_full <= 1'b1;
      else if (write_go)
        w_full <= 1'b0;
      if (write_go)
        b_valid <= 1'b1;
      else if (s_axi_bready)
        b_valid <= 1'b0;
    end
  end

  always @(posedge clk_ctrl) begin
    if (aw_fire)
      aw_word <= s_axi_awaddr[11:2];
    if (w_fire) begin
      w_fields <= {s_axi_wdata[7:4], s_axi_wdata[2:0]};
      w_low_strobe <= s_axi_wstrb[0];
    end
  end

  // Update the registers
  wire       low_byte = write_go && w_low_strobe;
  wire [2:0] irq_clear = (low_byte && aw_word == ADDR_IRQ_STATUS) ? w_fields[2:0] : 3'd0;
  wire [2:0] irq_status_next = (irq_status & ~irq_clear) | irq_events;
  wire [2:0] irq_enable_next = (low_byte && aw_word == ADDR_IRQ_ENABLE) ? w_fields[2:0] : irq_enable;

  always @(posedge clk_ctrl) begin
    if (!rst_n) begin
      dispatch_en <= 1'b1;
      early_term_en <= 1'b1;
      iter_shift <= 4'd0;
      irq_status <= 3'd0;
      irq_enable <= 3'd0;
      irq_q <= 1'b0;
    end else begin
      if (low_byte && aw_word == ADDR_CONTROL) begin
        dispatch_en <= w_fields[0];
        early_term_en <= w_fields[1];
        iter_shift <= w_fields[6:3];
      end
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq_q <= |(irq_status_next & irq_enable_next);
    end
  end

  assign irq = irq_q;
  assign cfg_dispatch_en = dispatch_en;
  assign cfg_early_term_en = early_term_en;
  assign cfg_iter_shift = iter_shift;

  // Read
  reg        r_valid;
  reg [31:0] r_data;
  reg [31:0] read_value;

  wire ar_fire = s_axi_arvalid && s_axi_arready;

  assign s_axi_arready = rst_n && !r_valid;
  assign s_axi_rvalid = rst_n && r_valid;
  assign s_axi_rdata = r_data;
  assign s_axi_rresp = 2'b00;

  always @(*) begin
    case (s_axi_araddr[11:2])
      ADDR_ID:          read_value = ID_VALUE;
      ADDR_CONTROL:     read_value = {24'd0, iter_shift, 2'd0, early_term_en, dispatch_en};
      ADDR_STATUS:      read_value = {8'd0, st_busy_slots, 1'd0, st_open, 3'd0, st_free_slots};
      ADDR_IRQ_STATUS:  read_value = {29'd0, irq_status};
      ADDR_IRQ_ENABLE:  read_value = {29'd0, irq_enable};
      ADDR_TIME:        read_value = {8'd0, st_time};
      ADDR_CNT_ARRIVED: read_value = cnt_arrived;
      ADDR_CNT_ACK:     read_value = cnt_ack;
      ADDR_CNT_NACK:    read_value = cnt_nack;
      ADDR_CNT_EXPIRED: read_value = cnt_expired;
      ADDR_CNT_DROPPED: read_value = cnt_dropped;
      ADDR_CNT_RETX:    read_value = cnt_retx;
      default:          read_value = 32'd0;
    endcase
  end

  always @(posedge clk_ctrl) begin
    if (!rst_n)
      r_valid <= 1'b0;
    else if (ar_fire)
      r_valid <= 1'b1;
    else if (s_axi_rready)
      r_valid <= 1'b0;
  end

  always @(posedge clk_ctrl) begin
    if (ar_fire)
      r_data <= read_value;
  end

endmodule
