// Row code check and the three terms of its 3-of-9 rank.
module lidar_row_decode
  import lidar_pkg::*;
(
  input  logic [ROW_W-1:0] row,
  output logic             row_event,
  output logic             collision,
  output logic             code_error,
  output logic [2:0]       first_term,
  output logic [4:0]       second_term,
  output logic [5:0]       third_term
);

  localparam int WEIGHT_W = $clog2(ROW_W + 1);

  logic [WEIGHT_W-1:0] weight;
  logic [ROW_W-1:0]    lowest;
  logic [ROW_W-1:0]    second;
  logic [ROW_W-1:0]    highest;
  logic [ROW_W-1:0]    remaining;
  logic                seen;
  logic                weight_three;
  logic                rank_high;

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

  // RANK TERMS C(p1,1), C(p2,2), C(p3,3)
  // The widths hold every term of a rank below 64. The sum is taken in the next stage.
  always_comb begin
    first_term = '0;
    second_term = '0;
    third_term = '0;
    for (int position = 0; position < ROW_W; position++) begin
      first_term = first_term | ({3{lowest[position]}} & 3'(position));
      second_term = second_term | ({5{second[position]}} & 5'(position * (position - 1) / 2));
      third_term = third_term | ({6{highest[position]}} & 6'(position * (position - 1) * (position - 2) / 6));
    end
  end

  // RANKS OF 64 AND ABOVE
  // Decoded from the bit positions directly, so the check waits for no sum.
  always_comb begin
    rank_high = 1'b0;
    for (int third = 2; third < ROW_W; third++) begin
      for (int middle = 1; middle < third; middle++) begin
        for (int first = 0; first < middle; first++) begin
          if (first + middle * (middle - 1) / 2 + third * (third - 1) * (third - 2) / 6 >= ROWS) begin
            rank_high = rank_high | (lowest[first] & second[middle] & highest[third]);
          end
        end
      end
    end
  end

  // CLASSES
  assign weight_three = (weight == WEIGHT_W'(3));

  assign row_event = weight_three & ~rank_high;

  assign collision = (weight > WEIGHT_W'(3));

  assign code_error = (weight < WEIGHT_W'(3)) | (weight_three & rank_high);

endmodule
