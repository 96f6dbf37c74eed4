// Second compaction step: the east group's lanes go directly above the west group's.
// Both groups deliver zero above their counts, so an OR joins them.
module compact_merge (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [3:0][127:0] west_data,
  input  logic [2:0]        west_count,
  input  logic [3:0][127:0] east_data,
  input  logic [2:0]        east_count,
  input  logic              group_oh,
  input  logic              group_first,

  output logic [7:0][127:0] lane_data,
  output logic [3:0]        lane_count,
  output logic              lane_oh,
  output logic              lane_first
);

  logic [7:0][127:0] east_placed;

  // place east above west
  always_comb begin
    case (west_count)
      3'd0: east_placed = {512'd0, east_data};
      3'd1: east_placed = {384'd0, east_data, 128'd0};
      3'd2: east_placed = {256'd0, east_data, 256'd0};
      3'd3: east_placed = {128'd0, east_data, 384'd0};
      default: east_placed = {east_data, 512'd0};
    endcase
  end

  always_ff @(posedge clk) begin
    lane_data <= {512'd0, west_data} | east_placed;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_count <= 4'd0;
      lane_oh <= 1'b0;
      lane_first <= 1'b0;
    end else begin
      lane_count <= 4'(west_count) + 4'(east_count);
      lane_oh <= group_oh;
      lane_first <= group_first;
    end
  end

endmodule
