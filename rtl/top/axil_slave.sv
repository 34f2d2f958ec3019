// AXI4-Lite slave on the control clock, one access at a time, handing core accesses to the register bus.
module axil_slave
  import lidar_pkg::*;
(
  input  logic        clk,                        // control clock
  input  logic        reset,                      // synchronized control reset, active high
  input  logic        scan_en,

  // AXI4-LITE
  input  logic        axil_awvalid,
  output logic        axil_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] axil_awaddr,                // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  // REQUEST TO THE CORE
  output logic        req_valid,
  output logic        req_write,
  output logic        req_tile,                   // tile register, else top register
  output logic [2:0]  req_tile_index,
  output logic [7:0]  req_reg,
  output logic [31:0] req_wdata,

  // FROM THE CORE
  input  logic        resp_valid,
  input  logic        resp_error,
  input  logic [31:0] resp_rdata,
  input  logic        bus_idle,
  input  logic        core_ready,
  input  logic [2:0]  frame_state
);

  localparam logic [1:0]  RESP_OKAY = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;
  localparam logic [31:0] ID_VALUE = {16'h4C44, 8'(COLS_PER_TILE), 8'(NUM_TILES)};

  typedef enum logic [2:0] {
    SLAVE_START,
    SLAVE_IDLE,
    SLAVE_ACCEPT,
    SLAVE_WAIT,
    SLAVE_WRITE_RESP,
    SLAVE_READ_RESP
  } slave_state_t;

  slave_state_t state_q;
  logic         enable_q;
  logic         gated_clk;
  logic         awready_q;
  logic         wready_q;
  logic         arready_q;
  logic         bvalid_q;
  logic [1:0]   bresp_q;
  logic         rvalid_q;
  logic [31:0]  rdata_q;
  logic [1:0]   rresp_q;
  logic         write_q;
  logic [13:0]  word_q;
  logic [31:0]  wdata_q;
  logic         strobe_full_q;
  logic         req_valid_q;
  logic         req_write_q;
  logic         req_tile_q;
  logic [2:0]   req_tile_index_q;
  logic [7:0]   req_reg_q;

  // DECODE
  logic [5:0]   tile_block;
  logic [5:0]   tile_offset;
  logic         hit_id;
  logic         hit_status;
  logic         hit_acq_cycles;
  logic         hit_frame_count;
  logic         hit_missed;
  logic         hit_tile;
  logic         hit_core;
  logic         mapped;
  logic         writable;
  logic         local_error;
  logic         core_error;
  logic [31:0]  local_rdata;

  assign tile_block = word_q[13:8];
  assign tile_offset = tile_block - 6'd4;
  assign hit_id = word_q == 14'h0000;
  assign hit_status = word_q == 14'h0001;
  assign hit_acq_cycles = word_q == 14'h0040;
  assign hit_frame_count = word_q == 14'h0041;
  assign hit_missed = word_q == 14'h0042;
  assign hit_tile = tile_block >= 6'd4 && tile_offset < 6'(NUM_TILES);
  assign hit_core = hit_acq_cycles | hit_frame_count | hit_missed | hit_tile;
  assign mapped = hit_id | hit_status | hit_core;
  assign writable = hit_acq_cycles | hit_tile;
  assign local_error = write_q ? (!strobe_full_q || !writable) : !mapped;
  assign core_error = hit_core && !core_ready;
  assign local_rdata = hit_id ? ID_VALUE : {25'd0, frame_state, 3'd0, core_ready};

  // CLOCK GATE
  always_ff @(posedge clk) begin
    enable_q <= reset | axil_awvalid | axil_wvalid | axil_arvalid | (state_q != SLAVE_IDLE);
  end

  clock_gate u_axil_clock_gate (
    .clk         (clk),
    .enable      (enable_q | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ACCESS SEQUENCE
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      state_q <= SLAVE_START;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
      req_valid_q <= 1'b0;
    end else begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
      req_valid_q <= 1'b0;

      case (state_q)
        // Responses of an access cut off by this reset are dropped here.
        SLAVE_START: begin
          if (bus_idle)
            state_q <= SLAVE_IDLE;
        end

        SLAVE_IDLE: begin
          if (axil_awvalid && axil_wvalid) begin
            awready_q <= 1'b1;
            wready_q <= 1'b1;
            state_q <= SLAVE_ACCEPT;
          end else if (axil_arvalid) begin
            arready_q <= 1'b1;
            state_q <= SLAVE_ACCEPT;
          end
        end

        SLAVE_ACCEPT: begin
          if (local_error || core_error) begin
            if (write_q) begin
              bvalid_q <= 1'b1;
              state_q <= SLAVE_WRITE_RESP;
            end else begin
              rvalid_q <= 1'b1;
              state_q <= SLAVE_READ_RESP;
            end
          end else if (hit_core) begin
            req_valid_q <= 1'b1;
            state_q <= SLAVE_WAIT;
          end else begin
            rvalid_q <= 1'b1;
            state_q <= SLAVE_READ_RESP;
          end
        end

        SLAVE_WAIT: begin
          if (resp_valid || !core_ready) begin
            if (write_q) begin
              bvalid_q <= 1'b1;
              state_q <= SLAVE_WRITE_RESP;
            end else begin
              rvalid_q <= 1'b1;
              state_q <= SLAVE_READ_RESP;
            end
          end
        end

        SLAVE_WRITE_RESP: begin
          if (axil_bready) begin
            bvalid_q <= 1'b0;
            state_q <= SLAVE_IDLE;
          end
        end

        SLAVE_READ_RESP: begin
          if (axil_rready) begin
            rvalid_q <= 1'b0;
            state_q <= SLAVE_IDLE;
          end
        end

        default: begin
          state_q <= SLAVE_START;
        end
      endcase
    end
  end

  // ACCESS DATA
  always_ff @(posedge gated_clk) begin
    if (state_q == SLAVE_IDLE) begin
      if (axil_awvalid && axil_wvalid) begin
        write_q <= 1'b1;
        word_q <= axil_awaddr[15:2];
        wdata_q <= axil_wdata;
        strobe_full_q <= axil_wstrb == 4'hF;
      end else begin
        write_q <= 1'b0;
        word_q <= axil_araddr[15:2];
      end
    end

    if (state_q == SLAVE_ACCEPT) begin
      req_write_q <= write_q;
      req_tile_q <= hit_tile;
      req_tile_index_q <= tile_offset[2:0];
      req_reg_q <= word_q[7:0];
    end
  end

  // RESPONSE DATA
  always_ff @(posedge gated_clk) begin
    if (state_q == SLAVE_ACCEPT) begin
      bresp_q <= (local_error || core_error) ? RESP_SLVERR : RESP_OKAY;
      rresp_q <= (local_error || core_error) ? RESP_SLVERR : RESP_OKAY;
      rdata_q <= (local_error || core_error || hit_core) ? 32'd0 : local_rdata;
    end

    if (state_q == SLAVE_WAIT) begin
      if (resp_valid) begin
        bresp_q <= resp_error ? RESP_SLVERR : RESP_OKAY;
        rresp_q <= resp_error ? RESP_SLVERR : RESP_OKAY;
        rdata_q <= resp_error ? 32'd0 : resp_rdata;
      end else begin
        bresp_q <= RESP_SLVERR;
        rresp_q <= RESP_SLVERR;
        rdata_q <= 32'd0;
      end
    end
  end

  // OUTPUTS
  assign axil_awready = awready_q;
  assign axil_wready = wready_q;
  assign axil_arready = arready_q;
  assign axil_bvalid = bvalid_q;
  assign axil_bresp = bresp_q;
  assign axil_rvalid = rvalid_q;
  assign axil_rdata = rdata_q;
  assign axil_rresp = rresp_q;

  assign req_valid = req_valid_q;
  assign req_write = req_write_q;
  assign req_tile = req_tile_q;
  assign req_tile_index = req_tile_index_q;
  assign req_reg = req_reg_q;
  assign req_wdata = wdata_q;

endmodule
