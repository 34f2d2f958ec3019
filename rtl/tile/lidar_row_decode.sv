// Row code check and 3-of-9 rank.
module lidar_row_decode
  import lidar_pkg::*;
(
  input  logic [ROW_W-1:0]     row,
  output logic                 row_event,
  output logic                 collision,
  output logic                 code_error,
  output logic [ROW_IDX_W-1:0] index
);

  localparam int WEIGHT_W = $clog2(ROW_W + 1);
  localparam int RANK_W = 7;

  logic [WEIGHT_W-1:0] weight;
  logic [ROW_W-1:0]    lowest;
  logic [ROW_W-1:0]    second;
  logic [ROW_W-1:0]    highest;
  logic [ROW_W-1:0]    remaining;
  logic                seen;
  logic [RANK_W-1:0]   first_term;
  logic [RANK_W-1:0]   second_term;
  logic [RANK_W-1:0]   third_term;
  logic [RANK_W-1:0]   rank;
  logic                weight_three;

  // WEIGHT
  always_comb begin
    weight = '0;
    for (int position = 0; position < ROW_W; position++) begin
      weight = weight + WEIGHT_W'(row[position]);
    end
  end

  // LOWEST, SECOND AND HIGHEST SET BITS
  always_comb begin
    seen = 1'b0;
    for (int position = 0; position < ROW_W; position++) begin
      lowest[position] = row[position] & ~seen;
      seen = seen | row[position];
    end

    remaining = row & ~lowest;
    seen = 1'b0;
    for (int position = 0; position < ROW_W; position++) begin
      second[position] = remaining[position] & ~seen;
      seen = seen | remaining[position];
    end

    seen = 1'b0;
    for (int position = ROW_W - 1; position >= 0; position--) begin
      highest[position] = row[position] & ~seen;
      seen = seen | row[position];
    end
  end

  // RANK C(p1,1) + C(p2,2) + C(p3,3)
  always_comb begin
    first_term = '0;
    second_term = '0;
    third_term = '0;
    for (int position = 0; position < ROW_W; position++) begin
      first_term = first_term | ({RANK_W{lowest[position]}} & RANK_W'(position));
      second_term = second_term | ({RANK_W{second[position]}} & RANK_W'(position * (position - 1) / 2));
      third_term = third_term | ({RANK_W{highest[position]}} & RANK_W'(position * (position - 1) * (position - 2) / 6));
    end
    rank = first_term + second_term + third_term;
  end

  // CLASSES
  assign weight_three = (weight == WEIGHT_W'(3));

  assign row_event = weight_three & (rank < RANK_W'(ROWS));

  assign collision = (weight > WEIGHT_W'(3));

  assign code_error = (weight < WEIGHT_W'(3)) | (weight_three & (rank >= RANK_W'(ROWS)));

  assign index = rank[ROW_IDX_W-1:0];

endmodule
