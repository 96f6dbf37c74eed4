// Skew buffer of one slice: two 128x64 register files side by side, with the read port's
// address register (edge 0) and data register (edge 2) placed beside them.
module frm_skew_ram (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         write_enable,
  input  logic [6:0]   write_address,
  input  logic [127:0] write_data,

  input  logic         read_enable,
  input  logic [6:0]   read_address,
  output logic [127:0] read_data
);

  logic         bank_read_enable;
  logic [6:0]   bank_read_address;
  logic [127:0] bank_data;

  // read address register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_read_enable <= 1'b0;
      bank_read_address <= 7'd0;
    end else begin
      bank_read_enable <= read_enable;
      bank_read_address <= read_address;
    end
  end

  fakeregfile_128x64 u_bank_0 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (bank_read_enable),
    .wen_in    (write_enable),
    .raddr_in  (bank_read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data[63:0]),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (bank_data[63:0])
  );

  fakeregfile_128x64 u_bank_1 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (bank_read_enable),
    .wen_in    (write_enable),
    .raddr_in  (bank_read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data[127:64]),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (bank_data[127:64])
  );

  // Read data is taken every cycle without an enable; words of cycles without a
  // read are never kept downstream.
  always_ff @(posedge clk) begin
    read_data <= bank_data;
  end

endmodule
