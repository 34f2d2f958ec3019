// Four-state check: no control output of lidar_top is unknown once the resets have acted.
module xcheck_tb;

  import lidar_pkg::*;

  // CLOCK
  logic clk = 1'b0;
  longint cycle = 0;

  always begin
    #0.357;
    clk = 1'b1;
    cycle++;
    #0.357;
    clk = 1'b0;
  end

  // DUT
  logic rst_core_n = 1'b0;
  logic rst_ctrl_n = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;
  logic [NUM_COLS-1:0] col_strobe = '0;
  logic [NUM_COLS*COARSE_W-1:0] col_coarse = '0;
  logic [NUM_COLS*FINE_W-1:0] col_fine = '0;
  logic [NUM_COLS*ROW_W-1:0] col_row = '0;
  logic [NUM_COLS-1:0] col_grant;
  logic frame_start = 1'b0;
  logic ctrl_phase;
  logic ro_valid;
  logic [WORD_W-1:0] ro_data;
  logic ro_last;
  logic axil_awvalid = 1'b0;
  logic axil_awready;
  logic [15:0] axil_awaddr = '0;
  logic axil_wvalid = 1'b0;
  logic axil_wready;
  logic [31:0] axil_wdata = '0;
  logic axil_bvalid;
  logic [1:0] axil_bresp;
  logic axil_arvalid = 1'b0;
  logic axil_arready;
  logic [15:0] axil_araddr = '0;
  logic axil_rvalid;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;

  lidar_top dut (
    .clk          (clk),
    .rst_core_n   (rst_core_n),
    .rst_ctrl_n   (rst_ctrl_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out),
    .col_strobe   (col_strobe),
    .col_coarse   (col_coarse),
    .col_fine     (col_fine),
    .col_row      (col_row),
    .col_grant    (col_grant),
    .frame_start  (frame_start),
    .ctrl_phase   (ctrl_phase),
    .ro_valid     (ro_valid),
    .ro_data      (ro_data),
    .ro_last      (ro_last),
    .ro_ready     (1'b1),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (4'hF),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (1'b1),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (1'b1),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp)
  );

  int unknown_count = 0;
  int words = 0;
  longint increments = 0;

  // CHECK, in the middle of each cycle from the fifth on
  always @(negedge clk) begin
    if (cycle >= 5) begin
      if ($isunknown({col_grant, ctrl_phase, ro_valid, ro_last, axil_awready, axil_wready,
                      axil_bvalid, axil_arready, axil_rvalid})) begin
        unknown_count++;
        if (unknown_count <= 10)
          $display("cycle %0d: unknown control output: grant %b phase %b ro_valid %b ro_last %b aw %b w %b b %b ar %b r %b",
                   cycle, ^col_grant, ctrl_phase, ro_valid, ro_last, axil_awready, axil_wready,
                   axil_bvalid, axil_arready, axil_rvalid);
      end
      if (axil_bvalid === 1'b1 && $isunknown(axil_bresp))
        unknown_count++;
      if (axil_rvalid === 1'b1 && $isunknown({axil_rresp, axil_rdata}))
        unknown_count++;
      if (ro_valid === 1'b1) begin
        if ($isunknown(ro_data))
          unknown_count++;
        words++;
        for (int i = 0; i < 4; i++)
          increments += ro_data[16*i +: 16];
      end
    end
  end

  // AXI ACCESS ON CONTROL EDGES
  task automatic control_edge();
    do
      @(negedge clk);
    while (ctrl_phase !== 1'b1);
    @(posedge clk);
    #0.1;
  endtask

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data);
    int waited;
    axil_awaddr = addr;
    axil_wdata = data;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!(ctrl_phase === 1'b1 && axil_awready === 1'b1) && waited < 200);
    @(posedge clk);
    #0.1;
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!(ctrl_phase === 1'b1 && axil_bvalid === 1'b1) && waited < 200);
    @(posedge clk);
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data);
    int waited;
    axil_araddr = addr;
    axil_arvalid = 1'b1;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!(ctrl_phase === 1'b1 && axil_arready === 1'b1) && waited < 200);
    @(posedge clk);
    #0.1;
    axil_arvalid = 1'b0;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!(ctrl_phase === 1'b1 && axil_rvalid === 1'b1) && waited < 200);
    data = axil_rdata;
    @(posedge clk);
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] status;
    repeat (10) @(negedge clk);
    rst_core_n = 1'b1;
    rst_ctrl_n = 1'b1;

    // sweep, then ready and idle
    status = '0;
    for (int i = 0; i < 40 && status[6:0] !== 7'h11; i++)
      axi_read(16'h0004, status);
    if (status[6:0] !== 7'h11)
      $display("STATUS %h after the sweep", status);

    // a short frame with four events
    axi_write(16'h0100, 32'd16);
    @(negedge clk);
    frame_start = 1'b1;
    @(negedge clk);
    frame_start = 1'b0;
    repeat (6) @(negedge clk);
    for (int c = 0; c < 4; c++) begin
      col_strobe[c * 33] = 1'b1;
      col_fine[FINE_W * c * 33 +: FINE_W] = 15'h001F;
      col_row[ROW_W * c * 33 +: ROW_W] = 9'b000000111;
    end
    @(negedge clk);
    col_strobe = '0;

    // readout of every word
    repeat (4096 + 400) @(negedge clk);
    axi_read(16'h0104, status);
    if (status !== 32'd1)
      $display("FRAME_COUNT %h", status);
    if (words != FRAME_WORDS || increments != 4)
      $display("%0d words and %0d increments read out, expected %0d and 4", words, increments, FRAME_WORDS);

    // control reset alone, then core reset alone
    rst_ctrl_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_ctrl_n = 1'b1;
    rst_core_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_core_n = 1'b1;
    repeat (200) @(negedge clk);
    axi_read(16'h0000, status);
    if (status !== 32'h4C44_1008)
      $display("ID %h", status);

    if (unknown_count == 0 && words == FRAME_WORDS && increments == 4)
      $display("XCHECK PASS");
    else
      $error("XCHECK FAIL: %0d unknown values", unknown_count);
    $finish;
  end

  initial begin
    #20000;
    $error("XCHECK FAIL: time-out");
    $finish;
  end

endmodule
