// Register ring protocol engine shared by the top node and the slice nodes.
// Every symbol is registered once on its way through, and a header leaves with HOP
// decremented. The node that sees HOP 0 serves the packet: it sets ACK, captures the
// addressed register at A and puts it in place of D1 and D0 for a read, or raises a
// write strobe in the cycle after D0 for a write.
module ring_port (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        reset_n,
  input  logic [8:0]  ring_in,
  output logic [8:0]  ring_out,
  output logic [7:0]  read_address,
  input  logic [15:0] read_data,
  output logic        write_strobe,
  output logic [7:0]  write_address,
  output logic [15:0] write_data
);

  localparam logic [1:0] IDLE      = 2'd0;
  localparam logic [1:0] ADDRESS   = 2'd1;
  localparam logic [1:0] DATA_HIGH = 2'd2;
  localparam logic [1:0] DATA_LOW  = 2'd3;

  logic        header;
  logic [3:0]  hop;
  logic [1:0]  position;
  logic        served;
  logic        write_packet;
  logic [15:0] data;

  // ring reset
  frm_reset_sync u_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .sync_rst_n (reset_n)
  );

  assign header = ring_in[8];
  assign hop = ring_in[3:0];
  assign read_address = ring_in[7:0];

  // packet position
  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      position <= IDLE;
      served <= 1'b0;
      write_packet <= 1'b0;
    end else if (header) begin
      position <= ADDRESS;
      served <= hop == 4'd0;
      write_packet <= ring_in[7];
    end else begin
      case (position)
        ADDRESS:   position <= DATA_HIGH;
        DATA_HIGH: position <= DATA_LOW;
        default:   position <= IDLE;
      endcase
    end
  end

  // register address and data
  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      write_address <= 8'd0;
      data <= 16'd0;
    end else if (!header && served) begin
      case (position)
        ADDRESS: begin
          write_address <= ring_in[7:0];
          data <= read_data;
        end
        DATA_HIGH: begin
          if (write_packet) data[15:8] <= ring_in[7:0];
        end
        DATA_LOW: begin
          if (write_packet) data[7:0] <= ring_in[7:0];
        end
        default: ;
      endcase
    end
  end

  assign write_data = data;

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      write_strobe <= 1'b0;
    end else begin
      write_strobe <= !header && served && write_packet && position == DATA_LOW;
    end
  end

  // outgoing symbol
  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      ring_out <= 9'd0;
    end else if (header) begin
      ring_out <= {ring_in[8:7], ring_in[6] | (hop == 4'd0), ring_in[5:4], hop - 4'd1};
    end else if (served && !write_packet && position == DATA_HIGH) begin
      ring_out <= {1'b0, data[15:8]};
    end else if (served && !write_packet && position == DATA_LOW) begin
      ring_out <= {1'b0, data[7:0]};
    end else begin
      ring_out <= ring_in;
    end
  end

endmodule
