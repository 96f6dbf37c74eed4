// First compaction step: the kept words of four slices move to the lowest lanes, in slice order.
// Lanes above the count are zero, which the merge step relies on.
module compact_group (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [3:0][127:0] read_data,
  input  logic [3:0]        keep,
  input  logic [2:0]        keep_count,

  output logic [3:0][127:0] lane_data,
  output logic [2:0]        lane_count
);

  logic [3:0][1:0]   rank;
  logic [3:0][127:0] packed_data;

  // lane of each slice's word
  assign rank[0] = 2'd0;
  assign rank[1] = {1'b0, keep[0]};
  assign rank[2] = 2'(keep[0]) + 2'(keep[1]);
  assign rank[3] = 2'(keep[0]) + 2'(keep[1]) + 2'(keep[2]);

  // pack
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      packed_data[lane] = '0;
      for (int slice = lane; slice < 4; slice++) begin
        if (keep[slice] && rank[slice] == 2'(lane)) begin
          packed_data[lane] = packed_data[lane] | read_data[slice];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    lane_data <= packed_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_count <= 3'd0;
    end else begin
      lane_count <= keep_count;
    end
  end

endmodule
