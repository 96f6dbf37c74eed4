// Last compaction step and the dense output register. The merged words are rotated to
// start at the lane after the last one used, and the 3-bit lane pointer then advances by
// the count; this pointer is the only single-cycle loop of the compaction network.
module compact_rotate (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [7:0][127:0] lane_data,
  input  logic [3:0]        lane_count,
  input  logic              lane_oh,
  input  logic              lane_first,

  output logic [7:0][127:0] dense_data,
  output logic [7:0]        dense_valid,
  output logic [7:0]        dense_oh,
  output logic [7:0]        dense_first,
  output logic [3:0]        dense_count
);

  logic [2:0]        pointer;
  logic [7:0]        used_lanes;
  logic [7:0]        valid_rotated;
  logic [7:0][127:0] data_rotated;

  logic [7:0][127:0] rotate_data;
  logic [7:0]        rotate_valid;
  logic [7:0]        rotate_oh;
  logic [7:0]        rotate_first;
  logic [3:0]        rotate_count;

  // lane valids
  assign used_lanes = 8'((9'd1 << lane_count) - 9'd1);
  assign valid_rotated = (used_lanes << pointer) | (used_lanes >> (4'd8 - 4'(pointer)));

  // rotate
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      data_rotated[lane] = lane_data[3'(lane) - pointer];
    end
  end

  // rotate register and lane pointer
  always_ff @(posedge clk) begin
    rotate_data <= data_rotated;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 3'd0;
      rotate_valid <= 8'd0;
      rotate_oh <= 8'd0;
      rotate_first <= 8'd0;
      rotate_count <= 4'd0;
    end else begin
      pointer <= pointer + lane_count[2:0];
      rotate_valid <= valid_rotated;
      rotate_oh <= lane_oh ? valid_rotated : 8'd0;
      rotate_first <= lane_first ? valid_rotated & (8'd1 << pointer) : 8'd0;
      rotate_count <= lane_count;
    end
  end

  // dense output register
  always_ff @(posedge clk) begin
    dense_data <= rotate_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dense_valid <= 8'd0;
      dense_oh <= 8'd0;
      dense_first <= 8'd0;
      dense_count <= 4'd0;
    end else begin
      dense_valid <= rotate_valid;
      dense_oh <= rotate_oh;
      dense_first <= rotate_first;
      dense_count <= rotate_count;
    end
  end

endmodule
