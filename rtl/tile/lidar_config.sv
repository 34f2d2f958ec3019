// Tile registers behind the one-cycle configuration request port.
module lidar_config
  import lidar_pkg::*;
(
  input  logic                              clk,
  input  logic                              root_clk,
  input  logic                              reset,
  input  logic                              scan_en,

  // REQUEST PORT
  input  logic                              cfg_valid,
  input  logic                              cfg_write,
  input  logic [CFG_ADDR_W-1:0]             cfg_addr,
  input  logic [CFG_DATA_W-1:0]             cfg_wdata,
  output logic                              cfg_rvalid,
  output logic [CFG_DATA_W-1:0]             cfg_rdata,
  output logic                              request_pending,

  // SETTINGS
  output logic                              coinc_enable,
  output logic [7:0]                        coinc_window,
  output logic [3:0]                        bin_shift,
  output logic [COLS_PER_TILE*TIME_W-1:0]   offsets,

  // COUNTERS
  output logic                              counter_clear,
  input  logic [7*32-1:0]                   counts
);

  localparam int COUNTERS = 7;
  localparam int COUNTER_W = 32;
  localparam int HALF_W = 16;

  localparam logic [CFG_ADDR_W-1:0] CONTROL_ADDR = 8'h00;
  localparam logic [CFG_ADDR_W-1:0] WINDOW_ADDR = 8'h01;
  localparam logic [CFG_ADDR_W-1:0] SHIFT_ADDR = 8'h02;
  localparam logic [CFG_ADDR_W-1:0] OFFSET_BASE = 8'h10;
  localparam logic [CFG_ADDR_W-1:0] COUNTER_BASE = 8'h20;

  logic                    request_enable;
  logic                    request_clk;
  logic                    request_valid_q;
  logic                    request_taken;
  logic                    request_write_q;
  logic [CFG_ADDR_W-1:0]   request_addr_q;
  logic [TIME_W-1:0]       request_wdata_q;

  logic                    write_enable;
  logic                    read_enable;
  logic                    offset_hit;
  logic [CFG_ADDR_W-1:0]   offset_index;
  logic                    counter_hit;
  logic [CFG_ADDR_W-1:0]   counter_index;
  logic                    counter_high;
  logic [COUNTER_W-1:0]    counter_value;

  logic                    coinc_enable_q;
  logic [7:0]              coinc_window_q;
  logic [3:0]              bin_shift_q;
  logic [TIME_W-1:0]       offset_q [COLS_PER_TILE];
  logic [HALF_W-1:0]       holding_q;
  logic [CFG_DATA_W-1:0]   read_data;
  logic                    rvalid_q;
  logic [CFG_DATA_W-1:0]   rdata_q;

  // REQUEST CAPTURE
  // The request is captured on its own gate, since the root gate opens a cycle later.
  assign request_enable = cfg_valid | reset;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_enable),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write_q <= cfg_write;
    request_addr_q <= cfg_addr;
    request_wdata_q <= cfg_wdata[TIME_W-1:0];
  end

  // Free-running, so that the request lasts one cycle. The reset register is one cycle behind
  // rst_n, so a request in a reset cycle is refused here.
  always_ff @(posedge clk) begin
    request_valid_q <= cfg_valid;
  end

  assign request_taken = request_valid_q & ~reset;

  assign request_pending = request_valid_q;

  // DECODE
  assign write_enable = request_taken & request_write_q;
  assign read_enable = request_taken & ~request_write_q;

  assign offset_index = request_addr_q - OFFSET_BASE;
  assign offset_hit = (request_addr_q >= OFFSET_BASE) && (offset_index < CFG_ADDR_W'(COLS_PER_TILE));

  assign counter_index = (request_addr_q - COUNTER_BASE) >> 1;
  assign counter_high = request_addr_q[0];
  assign counter_hit = (request_addr_q >= COUNTER_BASE) && (counter_index < CFG_ADDR_W'(COUNTERS));

  assign counter_clear = write_enable & (request_addr_q == CONTROL_ADDR) & request_wdata_q[1];

  // SETTINGS
  always_ff @(posedge root_clk) begin
    if (reset) begin
      coinc_enable_q <= 1'b0;
      coinc_window_q <= '0;
      bin_shift_q <= '0;
      for (int column = 0; column < COLS_PER_TILE; column++) begin
        offset_q[column] <= '0;
      end
    end else if (write_enable) begin
      if (request_addr_q == CONTROL_ADDR) begin
        coinc_enable_q <= request_wdata_q[0];
      end
      if (request_addr_q == WINDOW_ADDR) begin
        coinc_window_q <= request_wdata_q[7:0];
      end
      if (request_addr_q == SHIFT_ADDR) begin
        bin_shift_q <= request_wdata_q[3:0];
      end
      for (int column = 0; column < COLS_PER_TILE; column++) begin
        if (offset_hit && (offset_index == CFG_ADDR_W'(column))) begin
          offset_q[column] <= request_wdata_q;
        end
      end
    end
  end

  assign coinc_enable = coinc_enable_q;
  assign coinc_window = coinc_window_q;
  assign bin_shift = bin_shift_q;

  always_comb begin
    for (int column = 0; column < COLS_PER_TILE; column++) begin
      offsets[column*TIME_W +: TIME_W] = offset_q[column];
    end
  end

  // READ DATA
  always_comb begin
    counter_value = '0;
    for (int counter = 0; counter < COUNTERS; counter++) begin
      if (counter_index == CFG_ADDR_W'(counter)) begin
        counter_value = counts[counter*COUNTER_W +: COUNTER_W];
      end
    end
  end

  always_comb begin
    read_data = '0;
    if (request_addr_q == CONTROL_ADDR) begin
      read_data = CFG_DATA_W'(coinc_enable_q);
    end else if (request_addr_q == WINDOW_ADDR) begin
      read_data = CFG_DATA_W'(coinc_window_q);
    end else if (request_addr_q == SHIFT_ADDR) begin
      read_data = CFG_DATA_W'(bin_shift_q);
    end else if (offset_hit) begin
      for (int column = 0; column < COLS_PER_TILE; column++) begin
        if (offset_index == CFG_ADDR_W'(column)) begin
          read_data = CFG_DATA_W'(offset_q[column]);
        end
      end
    end else if (counter_hit) begin
      read_data = counter_high ? holding_q : counter_value[HALF_W-1:0];
    end
  end

  // COUNTER HOLDING REGISTER
  // A low-half read keeps the high half, so the next high-half read gives a consistent value.
  always_ff @(posedge root_clk) begin
    if (reset) begin
      holding_q <= '0;
    end else if (read_enable && counter_hit && !counter_high) begin
      holding_q <= counter_value[COUNTER_W-1:HALF_W];
    end
  end

  // RESPONSE
  always_ff @(posedge root_clk) begin
    if (reset) begin
      rvalid_q <= 1'b0;
      rdata_q <= '0;
    end else begin
      rvalid_q <= read_enable;
      rdata_q <= read_enable ? read_data : '0;
    end
  end

  assign cfg_rvalid = rvalid_q;
  assign cfg_rdata = rdata_q;

endmodule
