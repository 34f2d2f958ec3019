// Core register bus: serves the top registers and reaches each tile's configuration port along the spine.
module register_bus
  import lidar_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // CONTROL DOMAIN
  input  logic                             ctrl_follow,
  input  logic                             ctrl_post,
  input  logic                             write_claim,       // slave raises its write ready
  input  logic                             req_valid,
  input  logic                             req_write,
  input  logic                             req_tile,
  input  logic [2:0]                       req_tile_index,
  input  logic [7:0]                       req_reg,
  input  logic [31:0]                      req_wdata,
  output logic                             resp_valid,
  output logic                             resp_error,
  output logic [31:0]                      resp_rdata,
  output logic                             idle,

  // FRAME CONTROLLER
  input  logic [2:0]                       frame_state,
  input  logic [31:0]                      frame_count,
  input  logic [31:0]                      missed_starts,
  output logic [31:0]                      acq_cycles,
  output logic                             write_accept,
  output logic                             write_in_flight,

  // TILE CONFIGURATION PORTS
  output logic [NUM_TILES-1:0]             cfg_valid,
  output logic [NUM_TILES-1:0]             cfg_write,
  output logic [NUM_TILES*CFG_ADDR_W-1:0]  cfg_addr,
  output logic [NUM_TILES*CFG_DATA_W-1:0]  cfg_wdata,
  input  logic [NUM_TILES-1:0]             cfg_rvalid,
  input  logic [NUM_TILES*CFG_DATA_W-1:0]  cfg_rdata
);

  localparam logic [2:0] FRAME_SWEEP = 3'd0;
  localparam logic [2:0] FRAME_IDLE = 3'd1;
  localparam int HALF_TILES = NUM_TILES / 2;
  localparam logic [1:0] WRITE_WAIT = 2'd2;       // tile register written one cycle after its request
  localparam logic [31:0] ACQ_CYCLES_RESET = 32'd1024;

  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_EXECUTE,
    BUS_WAIT,
    BUS_RESPOND
  } bus_state_t;

  bus_state_t  state_q;
  bus_state_t  state_next;
  logic        enable_q;
  logic        gated_clk;
  logic        take;
  logic        reject;
  logic        claim_q;
  logic        reserved_q;
  logic        write_q;
  logic        tile_q;
  logic [2:0]  tile_index_q;
  logic [7:0]  reg_q;
  logic [31:0] wdata_q;
  logic        error_q;
  logic        write_in_flight_q;
  logic [1:0]  wait_count_q;
  logic [31:0] acq_cycles_q;
  logic [31:0] rdata_q;
  logic        resp_valid_q;
  logic        resp_valid_next;
  logic        idle_q;
  logic        launch;
  logic [31:0] top_rdata;

  // SPINE STAGES
  logic [1:0]                      half_valid_q;
  logic [HALF_TILES-1:0]           half_select_q [2];
  logic                            half_write_q [2];
  logic [CFG_ADDR_W-1:0]           half_addr_q [2];
  logic [CFG_DATA_W-1:0]           half_wdata_q [2];
  logic [NUM_TILES-1:0]            tile_valid_q;
  logic [NUM_TILES-1:0]            tile_write_q;
  logic [CFG_ADDR_W-1:0]           tile_addr_q [NUM_TILES];
  logic [CFG_DATA_W-1:0]           tile_wdata_q [NUM_TILES];
  logic [NUM_TILES-1:0]            return_valid_q;
  logic [CFG_DATA_W-1:0]           return_data_q [NUM_TILES];
  logic [1:0]                      half_return_valid_q;
  logic [CFG_DATA_W-1:0]           half_return_data_q [2];
  logic                            center_return_valid_q;
  logic [CFG_DATA_W-1:0]           center_return_data_q;
  logic                            spine_busy;

  // ACCEPT
  // A write is accepted in the cycle of its AXI handshake, the second core cycle of the
  // control cycle in which the slave raises its write ready. The frame state is checked
  // there and the bus is reserved; the request itself follows one cycle later, and the
  // reservation lapses if the slave answers the write on its own.
  assign write_accept = claim_q && frame_state == FRAME_IDLE;
  assign take = ctrl_follow && req_valid && state_q == BUS_IDLE;
  assign reject = frame_state == FRAME_SWEEP || (req_write && !reserved_q);

  // TOP REGISTERS
  always_comb begin
    case (reg_q)
      8'h40:   top_rdata = acq_cycles_q;
      8'h41:   top_rdata = frame_count;
      8'h42:   top_rdata = missed_starts;
      default: top_rdata = 32'd0;
    endcase
  end

  // NEXT STATE
  always_comb begin
    state_next = state_q;
    case (state_q)
      BUS_IDLE: begin
        if (take)
          state_next = BUS_EXECUTE;
      end

      BUS_EXECUTE: begin
        if (error_q || !tile_q)
          state_next = BUS_RESPOND;
        else
          state_next = BUS_WAIT;
      end

      BUS_WAIT: begin
        if (write_q ? wait_count_q == 2'd0 : center_return_valid_q)
          state_next = BUS_RESPOND;
      end

      BUS_RESPOND: begin
        if (ctrl_post)
          state_next = BUS_IDLE;
      end

      default: begin
        state_next = BUS_IDLE;
      end
    endcase
  end

  assign resp_valid_next = ctrl_post ? state_q == BUS_RESPOND : resp_valid_q;
  assign launch = state_q == BUS_EXECUTE && !error_q && tile_q;
  assign spine_busy = (|half_valid_q) || (|tile_valid_q) || (|return_valid_q) || (|half_return_valid_q) || center_return_valid_q;

  // CLOCK GATE
  always_ff @(posedge clk) begin
    enable_q <= !rst_n || state_next != BUS_IDLE || resp_valid_next || spine_busy
             || (ctrl_follow && write_claim) || write_accept;
  end

  clock_gate u_bus_clock_gate (
    .clk         (clk),
    .enable      (enable_q | (ctrl_follow & (req_valid | write_claim))),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // SEQUENCE
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      state_q <= BUS_IDLE;
      claim_q <= 1'b0;
      reserved_q <= 1'b0;
      write_in_flight_q <= 1'b0;
      resp_valid_q <= 1'b0;
      idle_q <= 1'b1;
      acq_cycles_q <= ACQ_CYCLES_RESET;
    end else begin
      state_q <= state_next;
      resp_valid_q <= resp_valid_next;

      if (ctrl_post)
        idle_q <= state_next == BUS_IDLE;

      claim_q <= ctrl_follow && write_claim;
      reserved_q <= write_accept;

      if (take && req_write && !reject)
        write_in_flight_q <= 1'b1;
      else if (state_next == BUS_RESPOND)
        write_in_flight_q <= 1'b0;

      if (state_q == BUS_EXECUTE && !error_q && !tile_q && write_q && reg_q == 8'h40)
        acq_cycles_q <= wdata_q;
    end
  end

  // REQUEST AND RESPONSE DATA
  always_ff @(posedge gated_clk) begin
    if (take) begin
      write_q <= req_write;
      tile_q <= req_tile;
      tile_index_q <= req_tile_index;
      reg_q <= req_reg;
      wdata_q <= req_wdata;
      error_q <= reject;
    end

    if (state_q == BUS_EXECUTE)
      wait_count_q <= WRITE_WAIT;
    else if (wait_count_q != 2'd0)
      wait_count_q <= wait_count_q - 2'd1;

    if (state_q == BUS_EXECUTE)
      rdata_q <= (error_q || write_q) ? 32'd0 : top_rdata;
    else if (state_q == BUS_WAIT && !write_q && center_return_valid_q)
      rdata_q <= {16'd0, center_return_data_q};
  end

  // SPINE REQUEST STAGES
  // Two register stages carry a request from the south middle to a tile: one per half
  // of the spine, about 250 um out, then one beside each tile.
  always_ff @(posedge gated_clk) begin
    for (int h = 0; h < 2; h++) begin
      half_valid_q[h] <= rst_n && launch && req_half(tile_index_q) == h;
      for (int t = 0; t < HALF_TILES; t++)
        half_select_q[h][t] <= tile_index_q == 3'(h * HALF_TILES + t);
      half_write_q[h] <= write_q;
      half_addr_q[h] <= reg_q;
      half_wdata_q[h] <= wdata_q[CFG_DATA_W-1:0];
    end

    for (int k = 0; k < NUM_TILES; k++) begin
      tile_valid_q[k] <= rst_n && half_valid_q[k / HALF_TILES] && half_select_q[k / HALF_TILES][k % HALF_TILES];
      tile_write_q[k] <= half_write_q[k / HALF_TILES];
      tile_addr_q[k] <= half_addr_q[k / HALF_TILES];
      tile_wdata_q[k] <= half_wdata_q[k / HALF_TILES];
    end
  end

  // SPINE RETURN STAGES
  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < NUM_TILES; k++) begin
      return_valid_q[k] <= rst_n && cfg_rvalid[k];
      return_data_q[k] <= cfg_rdata[k*CFG_DATA_W +: CFG_DATA_W];
    end

    for (int h = 0; h < 2; h++) begin
      half_return_valid_q[h] <= rst_n && (|return_valid_q[h*HALF_TILES +: HALF_TILES]);
      half_return_data_q[h] <= merge_half(h, return_valid_q, return_data_q);
    end

    center_return_valid_q <= rst_n && (|half_return_valid_q);
    center_return_data_q <= (half_return_valid_q[0] ? half_return_data_q[0] : '0)
                          | (half_return_valid_q[1] ? half_return_data_q[1] : '0);
  end

  // HELPERS
  function automatic int req_half(input logic [2:0] index);
    return (int'(index) >= HALF_TILES) ? 1 : 0;
  endfunction

  function automatic logic [CFG_DATA_W-1:0] merge_half(
    input int                    half,
    input logic [NUM_TILES-1:0]  valid,
    input logic [CFG_DATA_W-1:0] data [NUM_TILES]
  );
    logic [CFG_DATA_W-1:0] merged;
    merged = '0;
    for (int t = 0; t < HALF_TILES; t++) begin
      if (valid[half * HALF_TILES + t])
        merged = merged | data[half * HALF_TILES + t];
    end
    return merged;
  endfunction

  // OUTPUTS
  always_comb begin
    for (int k = 0; k < NUM_TILES; k++) begin
      cfg_addr[k*CFG_ADDR_W +: CFG_ADDR_W] = tile_addr_q[k];
      cfg_wdata[k*CFG_DATA_W +: CFG_DATA_W] = tile_wdata_q[k];
    end
  end

  assign cfg_valid = tile_valid_q;
  assign cfg_write = tile_write_q;
  assign resp_valid = resp_valid_q;
  assign resp_error = error_q;
  assign resp_rdata = rdata_q;
  assign idle = idle_q;
  assign acq_cycles = acq_cycles_q;
  assign write_in_flight = write_in_flight_q || reserved_q;

endmodule
