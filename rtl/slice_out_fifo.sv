// Output FIFO from div2_clk to core_clk and the output registers at the north edge.
// Passed 32-byte words are written on div2_clk and read on core_clk as two
// 16-byte words, lower half first. The read side drains a word every core
// cycle, as fast as the write side can fill, so the write side needs no full
// flag. An entry is read from the core edge after its write and is rewritten
// no earlier than two div2 cycles later.
module slice_out_fifo #(
  parameter int DEPTH = 4
) (
  input  logic         write_clk,
  input  logic         read_clk,
  input  logic         rst_n,

  input  logic [255:0] write_data,
  input  logic         write_valid,
  input  logic         write_sof,
  input  logic         locked,

  output logic [127:0] out_data,
  output logic         out_valid,
  output logic         out_sof,
  output logic         out_locked
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);
  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(DEPTH - 1);

  logic [255:0]           entry_data [DEPTH];
  logic [DEPTH-1:0]       entry_sof;
  logic [INDEX_WIDTH-1:0] write_index;
  logic                   write_lap;
  logic [INDEX_WIDTH-1:0] read_index;
  logic                   read_lap;
  logic                   read_upper;
  logic                   available;
  logic [255:0]           read_entry;

  // write side
  always_ff @(posedge write_clk) begin
    if (write_valid) begin
      entry_data[write_index] <= write_data;
      entry_sof[write_index] <= write_sof;
    end
  end

  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      write_index <= '0;
      write_lap <= 1'b0;
    end else if (write_valid) begin
      if (write_index == LAST_INDEX) begin
        write_index <= '0;
        write_lap <= !write_lap;
      end else begin
        write_index <= write_index + 1'b1;
      end
    end
  end

  // read side
  assign available = read_index != write_index || read_lap != write_lap;
  assign read_entry = entry_data[read_index];

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      read_index <= '0;
      read_lap <= 1'b0;
      read_upper <= 1'b0;
    end else if (available) begin
      read_upper <= !read_upper;
      if (read_upper) begin
        if (read_index == LAST_INDEX) begin
          read_index <= '0;
          read_lap <= !read_lap;
        end else begin
          read_index <= read_index + 1'b1;
        end
      end
    end
  end

  // output registers
  always_ff @(posedge read_clk) begin
    if (read_upper) begin
      out_data <= read_entry[255:128];
    end else begin
      out_data <= read_entry[127:0];
    end
  end

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_sof <= 1'b0;
      out_locked <= 1'b0;
    end else begin
      out_valid <= available;
      out_sof <= available && !read_upper && entry_sof[read_index];
      out_locked <= locked;
    end
  end

endmodule
