// Input register and 128 to 256 bit gearbox from core_clk into div2_clk.
// Valid words are written on core_clk into a four-entry buffer in arrival
// order, and div2_clk reads them back in pairs (entries 0 and 1, then 2 and 3)
// as soon as both words of a pair are written. At most one word arrives per
// core cycle and one pair leaves per div2 cycle, so four entries never overrun.
module slice_gearbox (
  input  logic         core_clk,
  input  logic         div2_clk,
  input  logic         rst_n,

  input  logic [127:0] in_data,
  input  logic         in_valid,

  output logic [255:0] pair_data,
  output logic         pair_valid,
  output logic [1:0]   arrivals
);

  logic [127:0] input_word;
  logic         input_valid;
  logic         input_valid_last;
  logic [127:0] buffer [4];
  logic [2:0]   write_count;
  logic [1:0]   read_count;
  logic [2:0]   fill;
  logic         pair_ready;

  // input register
  always_ff @(posedge core_clk) begin
    input_word <= in_data;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_valid_last <= 1'b0;
    end else begin
      input_valid <= in_valid;
      input_valid_last <= input_valid;
    end
  end

  // The framer counts idle core cycles from these two samples, which a div2
  // edge sees as the last two core cycles.
  assign arrivals = {input_valid, input_valid_last};

  // word buffer
  always_ff @(posedge core_clk) begin
    if (input_valid) begin
      buffer[write_count[1:0]] <= input_word;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_count <= 3'd0;
    end else if (input_valid) begin
      write_count <= write_count + 3'd1;
    end
  end

  // pair read
  assign fill = write_count - {read_count, 1'b0};
  assign pair_ready = fill >= 3'd2;

  always_ff @(posedge div2_clk) begin
    if (!rst_n) begin
      read_count <= 2'd0;
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= pair_ready;
      if (pair_ready) begin
        read_count <= read_count + 2'd1;
      end
    end
  end

  always_ff @(posedge div2_clk) begin
    if (read_count[0]) begin
      pair_data <= {buffer[3], buffer[2]};
    end else begin
      pair_data <= {buffer[1], buffer[0]};
    end
  end

endmodule
