// Write side of one slice's skew buffer, beside its register files. Every word that the
// slice passes on goes through the write register to the next address. The record of the
// newest frame start keeps its address, MFAS, predicted OMFI and the words written after
// it; the OMFI byte of frame word 717 is checked against the prediction and predicts the next frame.
module skew_write (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] slice_data,
  input  logic         slice_valid,
  input  logic         slice_sof,
  input  logic         slice_locked,

  output logic         write_enable,
  output logic [6:0]   write_address,
  output logic [127:0] write_data,

  output logic         locked,
  output logic [6:0]   start_address,
  output logic [7:0]   start_mfas,
  output logic [4:0]   start_omfi,
  output logic         start_omfi_valid,
  output logic [7:0]   start_count,
  output logic         omfi_mismatch
);

  localparam logic [9:0] OMFI_POSITION = 10'd717;

  logic [6:0] next_address;
  logic [9:0] position;
  logic       omfi_word;
  logic [7:0] omfi_received;
  logic [4:0] next_omfi;
  logic       next_omfi_valid;

  assign next_address = write_address + 7'd1;
  assign omfi_word = slice_valid && !slice_sof && position == OMFI_POSITION - 10'd1;
  assign omfi_received = slice_data[127:120];

  // write register
  always_ff @(posedge clk) begin
    write_data <= slice_data;
  end

  // The first word after reset goes to address 0, and write_address always holds
  // the address of the newest word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_address <= 7'd127;
      locked <= 1'b0;
    end else begin
      write_enable <= slice_valid;
      locked <= slice_locked;
      if (slice_valid) begin
        write_address <= next_address;
      end
    end
  end

  // frame position of the newest word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= 10'd0;
    end else if (slice_valid) begin
      position <= slice_sof ? 10'd0 : position + 10'd1;
    end
  end

  // OMFI check and prediction
  // A prediction is made only from an OMFI received in the frame just before, so
  // a frame cut short before word 717 leaves the next one unpredicted. Frames that
  // the slice drops leave no words, so a fall of its lock also ends the prediction.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      omfi_mismatch <= 1'b0;
      next_omfi <= 5'd0;
      next_omfi_valid <= 1'b0;
    end else begin
      omfi_mismatch <= omfi_word && start_omfi_valid && omfi_received != {3'd0, start_omfi};
      if (locked && !slice_locked) begin
        next_omfi_valid <= 1'b0;
      end else if (omfi_word) begin
        next_omfi <= omfi_received == 8'd19 ? 5'd0 : omfi_received[4:0] + 5'd1;
        next_omfi_valid <= omfi_received < 8'd20;
      end else if (slice_valid && slice_sof) begin
        next_omfi_valid <= 1'b0;
      end
    end
  end

  // frame-start record
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_address <= 7'd0;
      start_mfas <= 8'd0;
      start_omfi <= 5'd0;
      start_omfi_valid <= 1'b0;
      start_count <= 8'd255;
    end else if (slice_valid) begin
      if (slice_sof) begin
        start_address <= next_address;
        start_mfas <= slice_data[55:48];
        start_omfi <= next_omfi;
        start_omfi_valid <= next_omfi_valid && position == 10'd955;
        start_count <= 8'd0;
      end else if (start_count != 8'd255) begin
        start_count <= start_count + 8'd1;
      end
    end
  end

endmodule
