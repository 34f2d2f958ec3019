// Histogram bank: read-modify-write engine with forwarding around one register file macro.
module histogram_bank
  import lidar_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // EVENTS FROM THE LANE REGISTER
  input  logic                   event_incoming,    // enters the lane register this cycle
  input  logic                   event_valid,
  input  logic [WORD_ADDR_W-1:0] event_word,
  input  logic [1:0]             event_slot,

  // READOUT AND SWEEP
  input  logic                   read_valid,
  input  logic [WORD_ADDR_W-1:0] read_addr,
  input  logic                   clear_valid,
  input  logic [WORD_ADDR_W-1:0] clear_addr,
  output logic [WORD_W-1:0]      rdata,

  output logic                   busy
);

  localparam int SLOTS = WORD_W / COUNT_W;

  logic                   enable_q;
  logic                   engine_clk;
  logic                   read_clk;
  logic                   write_clk;

  // STAGE 0
  logic                   s0_valid_q;
  logic [WORD_ADDR_W-1:0] s0_word_q;
  logic [1:0]             s0_slot_q;
  logic                   match;

  // STAGE 1
  logic                   s1_valid_q;
  logic [WORD_ADDR_W-1:0] s1_word_q;
  logic [1:0]             s1_slot_q;
  logic                   s1_forward_q;
  logic [COUNT_W-1:0]     forward_q;
  logic [COUNT_W-1:0]     stored;
  logic [COUNT_W-1:0]     current;
  logic [COUNT_W-1:0]     incremented;

  // MACRO PORTS
  logic                   ren;
  logic [WORD_ADDR_W-1:0] raddr;
  logic [WORD_W-1:0]      macro_rdata;
  logic                   wen;
  logic [WORD_ADDR_W-1:0] waddr;
  logic [WORD_W-1:0]      wdata;
  logic [WORD_W-1:0]      wmask;

  // CLOCK GATES
  always_ff @(posedge clk) begin
    enable_q <= !rst_n || event_incoming || event_valid || s0_valid_q;
  end

  clock_gate u_engine_clock_gate (
    .clk         (clk),
    .enable      (enable_q),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // The macro clocks pulse only on access cycles.
  clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (ren),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  clock_gate u_write_clock_gate (
    .clk         (clk),
    .enable      (wen),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // STAGE 0: READ AND MATCH
  // The match against the increment now in stage 1 is taken here, a cycle ahead of
  // the macro read data, so that stage 1 holds only the muxes and the incrementer.
  assign match = s1_valid_q && s1_word_q == s0_word_q && s1_slot_q == s0_slot_q;

  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      s0_valid_q <= 1'b0;
      s1_valid_q <= 1'b0;
    end else begin
      s0_valid_q <= event_valid;
      s1_valid_q <= s0_valid_q;
    end

    s0_word_q <= event_word;
    s0_slot_q <= event_slot;
    s1_word_q <= s0_word_q;
    s1_slot_q <= s0_slot_q;
    s1_forward_q <= match;
    forward_q <= incremented;
  end

  // STAGE 1: INCREMENT AND WRITE
  // A read that meets the previous increment's write on one address returns the old
  // word, so the previous result comes from forward_q instead.
  always_comb begin
    stored = macro_rdata[COUNT_W-1:0];
    for (int i = 1; i < SLOTS; i++) begin
      if (s1_slot_q == 2'(i))
        stored = macro_rdata[i*COUNT_W +: COUNT_W];
    end
  end

  assign current = s1_forward_q ? forward_q : stored;
  assign incremented = (&current) ? current : current + 16'd1;

  // MACRO
  assign ren = s0_valid_q || read_valid;
  assign raddr = s0_valid_q ? s0_word_q : read_addr;
  assign wen = s1_valid_q || clear_valid;
  assign waddr = s1_valid_q ? s1_word_q : clear_addr;
  assign wdata = {SLOTS{s1_valid_q ? incremented : 16'd0}};

  always_comb begin
    for (int i = 0; i < SLOTS; i++)
      wmask[i*COUNT_W +: COUNT_W] = (!s1_valid_q || s1_slot_q == 2'(i)) ? '1 : '0;
  end

  hist_ram u_ram (
    .rclk  (read_clk),
    .ren   (ren),
    .raddr (raddr),
    .rdata (macro_rdata),
    .wclk  (write_clk),
    .wen   (wen),
    .waddr (waddr),
    .wdata (wdata),
    .wmask (wmask)
  );

  // ASSERTIONS
  engine_gate_closed : assert property (@(posedge clk) disable iff (scan_en)
    rst_n && !event_incoming && !event_valid && !s0_valid_q |=> !enable_q);

  // macro clocks only with an access
  read_clock_on_read : assert property (@(posedge clk) disable iff (scan_en)
    ren |-> s0_valid_q || read_valid);

  write_clock_on_write : assert property (@(posedge clk) disable iff (scan_en)
    wen |-> s1_valid_q || clear_valid);

  assign rdata = macro_rdata;
  assign busy = s0_valid_q || s1_valid_q;

endmodule
