// Top level of Bartin-FRM: eight slice partitions, their skew buffers at the north band,
// the read side and the compaction network that puts the kept words out on dense_data.
// The read address of a word is registered beside its register files at edge 0, and a
// kept word is read, grouped, merged and rotated to reach the dense output register at edge 6.
module bartin_frm (
  input  logic          core_clk,
  input  logic          rst_n,
  input  logic [127:0]  fec_data_0,
  input  logic          fec_valid_0,
  input  logic [127:0]  fec_data_1,
  input  logic          fec_valid_1,
  input  logic [127:0]  fec_data_2,
  input  logic          fec_valid_2,
  input  logic [127:0]  fec_data_3,
  input  logic          fec_valid_3,
  input  logic [127:0]  fec_data_4,
  input  logic          fec_valid_4,
  input  logic [127:0]  fec_data_5,
  input  logic          fec_valid_5,
  input  logic [127:0]  fec_data_6,
  input  logic          fec_valid_6,
  input  logic [127:0]  fec_data_7,
  input  logic          fec_valid_7,

  output logic [1023:0] dense_data,
  output logic [7:0]    dense_valid,
  output logic [7:0]    dense_oh,
  output logic [7:0]    dense_first,

  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic [8:0]    ring_in,
  output logic [8:0]    ring_out,

  input  logic          scan_clk,
  input  logic          scan_mode,
  input  logic          scan_en,
  input  logic [99:0]   scan_in,
  output logic [99:0]   scan_out
);

  // clocks and resets
  logic clk_core;
  logic clk_div2;
  logic clk_div4;
  logic clk_ring;
  logic rst_root_n;
  logic rst_top_n;
  logic [7:0] rst_slice_n;

  // slice outputs
  logic [7:0][127:0] slice_data;
  logic [7:0]        slice_valid;
  logic [7:0]        slice_sof;
  logic [7:0]        slice_locked;
  logic [8:0]        ring_node_out;
  logic [7:0][8:0]   slice_ring_out;

  // write side
  logic [7:0]        write_enable;
  logic [7:0][6:0]   write_address;
  logic [7:0][127:0] write_data;
  logic [7:0]        locked;
  logic [7:0][6:0]   start_address;
  logic [7:0][7:0]   start_mfas;
  logic [7:0][4:0]   start_omfi;
  logic [7:0]        start_omfi_valid;
  logic [7:0][7:0]   start_count;
  logic [7:0]        omfi_mismatch;

  // read side
  logic [7:0]        read_enable;
  logic [7:0][6:0]   read_address;
  logic [7:0][127:0] read_data;
  logic              read_first;
  logic              advance;
  logic [9:0]        read_position;
  logic [4:0]        read_omfi;
  logic              align_load;
  logic [4:0]        align_omfi;
  logic [7:0]        active;

  // configuration and events
  logic [7:0]        cfg_enable;
  logic [159:0]      cfg_slot_map;
  logic              cfg_load;
  logic              cfg_realign;
  logic [7:0]        ev_skew_error;
  logic [7:0]        ev_misalign;
  logic [7:0]        ev_left;
  logic              ev_align;
  logic              ev_starved;
  logic              ev_map_applied;

  // compaction
  logic [7:0]        keep;
  logic [2:0]        keep_count_west;
  logic [2:0]        keep_count_east;
  logic              group_oh;
  logic              group_first;
  logic [3:0][127:0] west_data;
  logic [2:0]        west_count;
  logic [3:0][127:0] east_data;
  logic [2:0]        east_count;
  logic [7:0][127:0] merged_data;
  logic [3:0]        merged_count;
  logic              merged_oh;
  logic              merged_first;
  logic [7:0][127:0] dense_lanes;
  logic [3:0]        dense_count;

  frm_clock_root u_clock_root (
    .core_clk   (core_clk),
    .ring_clk   (ring_clk),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .rst_n      (rst_n),
    .clk_core   (clk_core),
    .clk_div2   (clk_div2),
    .clk_div4   (clk_div4),
    .clk_ring   (clk_ring),
    .rst_root_n (rst_root_n)
  );

  // The top's own logic takes 4 retiming registers and each partition 2 here and 2
  // inside, so that every core-family register leaves reset on the same edge.
  frm_reset_pipe #(
    .DEPTH (4)
  ) u_reset_pipe_top (
    .clk           (clk_core),
    .rst_n         (rst_root_n),
    .retimed_rst_n (rst_top_n)
  );

  frm_reset_pipe #(
    .DEPTH (2)
  ) u_reset_pipe_0 (
    .clk           (clk_core),
    .rst_n         (rst_root_n),
    .retimed_rst_n (rst_slice_n[0])
  );

  frm_reset_pipe #(
    .DEPTH (2)
  ) u_reset_pipe_1 (
    .clk           (clk_core),
    .rst_n         (rst_root_n),
    .retimed_rst_n (rst_slice_n[1])
  );

  frm_reset_pipe #(
    .DEPTH (2)
  ) u_reset_pipe_2 (
    .clk           (clk_core),
    .rst_n         (rst_root_n),
    .retimed_rst_n (rst_slice_n[2])
  );

  frm_reset_pipe #(
    .DEPTH (2)
  ) u_reset_pipe_3 (
    .clk           (clk_core),
    .rst_n         (rst_root_n),
    .retimed_rst_n (rst_slice_n[3])
  );

  frm_reset_pipe #(
    .DEPTH (2)
  ) u_reset_pipe_4 (
    .clk           (clk_core),
    .rst_n         (rst_root_n),
    .retimed_rst_n (rst_slice_n[4])
  );

  frm_reset_pipe #(
    .DEPTH (2)
  ) u_reset_pipe_5 (
    .clk           (clk_core),
    .rst_n         (rst_root_n),
    .retimed_rst_n (rst_slice_n[5])
  );

  frm_reset_pipe #(
    .DEPTH (2)
  ) u_reset_pipe_6 (
    .clk           (clk_core),
    .rst_n         (rst_root_n),
    .retimed_rst_n (rst_slice_n[6])
  );

  frm_reset_pipe #(
    .DEPTH (2)
  ) u_reset_pipe_7 (
    .clk           (clk_core),
    .rst_n         (rst_root_n),
    .retimed_rst_n (rst_slice_n[7])
  );

  // register ring
  top_ring_node u_ring_node (
    .ring_clk       (clk_ring),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (ring_in),
    .ring_out       (ring_node_out),
    .core_clk       (clk_core),
    .core_rst_n     (rst_top_n),
    .cfg_enable     (cfg_enable),
    .cfg_slot_map   (cfg_slot_map),
    .cfg_valid      (),
    .cfg_load       (cfg_load),
    .cfg_realign    (cfg_realign),
    .st_active      (active),
    .st_running     (active != 8'd0),
    .ev_skew_error  (ev_skew_error),
    .ev_misalign    (ev_misalign),
    .ev_left        (ev_left),
    .ev_align       (ev_align),
    .ev_map_applied (ev_map_applied),
    .ev_starved     (ev_starved),
    .ev_words       (dense_count)
  );

  assign ring_out = slice_ring_out[7];

  // slices

  frm_slice u_slice_0 (
    .core_clk   (clk_core),
    .div2_clk   (clk_div2),
    .div4_clk   (clk_div4),
    .ring_clk   (clk_ring),
    .rst_n      (rst_slice_n[0]),
    .ring_rst_n (ring_rst_n),
    .in_data    (fec_data_0),
    .in_valid   (fec_valid_0),
    .out_data   (slice_data[0]),
    .out_valid  (slice_valid[0]),
    .out_sof    (slice_sof[0]),
    .out_locked (slice_locked[0]),
    .ring_in    (ring_node_out),
    .ring_out   (slice_ring_out[0]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[9:0]),
    .scan_out   (scan_out[9:0])
  );

  frm_slice u_slice_1 (
    .core_clk   (clk_core),
    .div2_clk   (clk_div2),
    .div4_clk   (clk_div4),
    .ring_clk   (clk_ring),
    .rst_n      (rst_slice_n[1]),
    .ring_rst_n (ring_rst_n),
    .in_data    (fec_data_1),
    .in_valid   (fec_valid_1),
    .out_data   (slice_data[1]),
    .out_valid  (slice_valid[1]),
    .out_sof    (slice_sof[1]),
    .out_locked (slice_locked[1]),
    .ring_in    (slice_ring_out[0]),
    .ring_out   (slice_ring_out[1]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:10]),
    .scan_out   (scan_out[19:10])
  );

  frm_slice u_slice_2 (
    .core_clk   (clk_core),
    .div2_clk   (clk_div2),
    .div4_clk   (clk_div4),
    .ring_clk   (clk_ring),
    .rst_n      (rst_slice_n[2]),
    .ring_rst_n (ring_rst_n),
    .in_data    (fec_data_2),
    .in_valid   (fec_valid_2),
    .out_data   (slice_data[2]),
    .out_valid  (slice_valid[2]),
    .out_sof    (slice_sof[2]),
    .out_locked (slice_locked[2]),
    .ring_in    (slice_ring_out[1]),
    .ring_out   (slice_ring_out[2]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[29:20]),
    .scan_out   (scan_out[29:20])
  );

  frm_slice u_slice_3 (
    .core_clk   (clk_core),
    .div2_clk   (clk_div2),
    .div4_clk   (clk_div4),
    .ring_clk   (clk_ring),
    .rst_n      (rst_slice_n[3]),
    .ring_rst_n (ring_rst_n),
    .in_data    (fec_data_3),
    .in_valid   (fec_valid_3),
    .out_data   (slice_data[3]),
    .out_valid  (slice_valid[3]),
    .out_sof    (slice_sof[3]),
    .out_locked (slice_locked[3]),
    .ring_in    (slice_ring_out[2]),
    .ring_out   (slice_ring_out[3]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[39:30]),
    .scan_out   (scan_out[39:30])
  );

  frm_slice u_slice_4 (
    .core_clk   (clk_core),
    .div2_clk   (clk_div2),
    .div4_clk   (clk_div4),
    .ring_clk   (clk_ring),
    .rst_n      (rst_slice_n[4]),
    .ring_rst_n (ring_rst_n),
    .in_data    (fec_data_4),
    .in_valid   (fec_valid_4),
    .out_data   (slice_data[4]),
    .out_valid  (slice_valid[4]),
    .out_sof    (slice_sof[4]),
    .out_locked (slice_locked[4]),
    .ring_in    (slice_ring_out[3]),
    .ring_out   (slice_ring_out[4]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[49:40]),
    .scan_out   (scan_out[49:40])
  );

  frm_slice u_slice_5 (
    .core_clk   (clk_core),
    .div2_clk   (clk_div2),
    .div4_clk   (clk_div4),
    .ring_clk   (clk_ring),
    .rst_n      (rst_slice_n[5]),
    .ring_rst_n (ring_rst_n),
    .in_data    (fec_data_5),
    .in_valid   (fec_valid_5),
    .out_data   (slice_data[5]),
    .out_valid  (slice_valid[5]),
    .out_sof    (slice_sof[5]),
    .out_locked (slice_locked[5]),
    .ring_in    (slice_ring_out[4]),
    .ring_out   (slice_ring_out[5]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[59:50]),
    .scan_out   (scan_out[59:50])
  );

  frm_slice u_slice_6 (
    .core_clk   (clk_core),
    .div2_clk   (clk_div2),
    .div4_clk   (clk_div4),
    .ring_clk   (clk_ring),
    .rst_n      (rst_slice_n[6]),
    .ring_rst_n (ring_rst_n),
    .in_data    (fec_data_6),
    .in_valid   (fec_valid_6),
    .out_data   (slice_data[6]),
    .out_valid  (slice_valid[6]),
    .out_sof    (slice_sof[6]),
    .out_locked (slice_locked[6]),
    .ring_in    (slice_ring_out[5]),
    .ring_out   (slice_ring_out[6]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[69:60]),
    .scan_out   (scan_out[69:60])
  );

  frm_slice u_slice_7 (
    .core_clk   (clk_core),
    .div2_clk   (clk_div2),
    .div4_clk   (clk_div4),
    .ring_clk   (clk_ring),
    .rst_n      (rst_slice_n[7]),
    .ring_rst_n (ring_rst_n),
    .in_data    (fec_data_7),
    .in_valid   (fec_valid_7),
    .out_data   (slice_data[7]),
    .out_valid  (slice_valid[7]),
    .out_sof    (slice_sof[7]),
    .out_locked (slice_locked[7]),
    .ring_in    (slice_ring_out[6]),
    .ring_out   (slice_ring_out[7]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[79:70]),
    .scan_out   (scan_out[79:70])
  );

  // The top's own chains are stitched in layout.
  assign scan_out[99:80] = 20'd0;

  // write side and skew buffers

  skew_write u_skew_write_0 (
    .clk              (clk_core),
    .rst_n            (rst_top_n),
    .slice_data       (slice_data[0]),
    .slice_valid      (slice_valid[0]),
    .slice_sof        (slice_sof[0]),
    .slice_locked     (slice_locked[0]),
    .write_enable     (write_enable[0]),
    .write_address    (write_address[0]),
    .write_data       (write_data[0]),
    .locked           (locked[0]),
    .start_address    (start_address[0]),
    .start_mfas       (start_mfas[0]),
    .start_omfi       (start_omfi[0]),
    .start_omfi_valid (start_omfi_valid[0]),
    .start_count      (start_count[0]),
    .omfi_mismatch    (omfi_mismatch[0])
  );

  frm_skew_ram u_ram_0 (
    .clk           (clk_core),
    .rst_n         (rst_top_n),
    .write_enable  (write_enable[0]),
    .write_address (write_address[0]),
    .write_data    (write_data[0]),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .read_data     (read_data[0])
  );

  skew_write u_skew_write_1 (
    .clk              (clk_core),
    .rst_n            (rst_top_n),
    .slice_data       (slice_data[1]),
    .slice_valid      (slice_valid[1]),
    .slice_sof        (slice_sof[1]),
    .slice_locked     (slice_locked[1]),
    .write_enable     (write_enable[1]),
    .write_address    (write_address[1]),
    .write_data       (write_data[1]),
    .locked           (locked[1]),
    .start_address    (start_address[1]),
    .start_mfas       (start_mfas[1]),
    .start_omfi       (start_omfi[1]),
    .start_omfi_valid (start_omfi_valid[1]),
    .start_count      (start_count[1]),
    .omfi_mismatch    (omfi_mismatch[1])
  );

  frm_skew_ram u_ram_1 (
    .clk           (clk_core),
    .rst_n         (rst_top_n),
    .write_enable  (write_enable[1]),
    .write_address (write_address[1]),
    .write_data    (write_data[1]),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .read_data     (read_data[1])
  );

  skew_write u_skew_write_2 (
    .clk              (clk_core),
    .rst_n            (rst_top_n),
    .slice_data       (slice_data[2]),
    .slice_valid      (slice_valid[2]),
    .slice_sof        (slice_sof[2]),
    .slice_locked     (slice_locked[2]),
    .write_enable     (write_enable[2]),
    .write_address    (write_address[2]),
    .write_data       (write_data[2]),
    .locked           (locked[2]),
    .start_address    (start_address[2]),
    .start_mfas       (start_mfas[2]),
    .start_omfi       (start_omfi[2]),
    .start_omfi_valid (start_omfi_valid[2]),
    .start_count      (start_count[2]),
    .omfi_mismatch    (omfi_mismatch[2])
  );

  frm_skew_ram u_ram_2 (
    .clk           (clk_core),
    .rst_n         (rst_top_n),
    .write_enable  (write_enable[2]),
    .write_address (write_address[2]),
    .write_data    (write_data[2]),
    .read_enable   (read_enable[2]),
    .read_address  (read_address[2]),
    .read_data     (read_data[2])
  );

  skew_write u_skew_write_3 (
    .clk              (clk_core),
    .rst_n            (rst_top_n),
    .slice_data       (slice_data[3]),
    .slice_valid      (slice_valid[3]),
    .slice_sof        (slice_sof[3]),
    .slice_locked     (slice_locked[3]),
    .write_enable     (write_enable[3]),
    .write_address    (write_address[3]),
    .write_data       (write_data[3]),
    .locked           (locked[3]),
    .start_address    (start_address[3]),
    .start_mfas       (start_mfas[3]),
    .start_omfi       (start_omfi[3]),
    .start_omfi_valid (start_omfi_valid[3]),
    .start_count      (start_count[3]),
    .omfi_mismatch    (omfi_mismatch[3])
  );

  frm_skew_ram u_ram_3 (
    .clk           (clk_core),
    .rst_n         (rst_top_n),
    .write_enable  (write_enable[3]),
    .write_address (write_address[3]),
    .write_data    (write_data[3]),
    .read_enable   (read_enable[3]),
    .read_address  (read_address[3]),
    .read_data     (read_data[3])
  );

  skew_write u_skew_write_4 (
    .clk              (clk_core),
    .rst_n            (rst_top_n),
    .slice_data       (slice_data[4]),
    .slice_valid      (slice_valid[4]),
    .slice_sof        (slice_sof[4]),
    .slice_locked     (slice_locked[4]),
    .write_enable     (write_enable[4]),
    .write_address    (write_address[4]),
    .write_data       (write_data[4]),
    .locked           (locked[4]),
    .start_address    (start_address[4]),
    .start_mfas       (start_mfas[4]),
    .start_omfi       (start_omfi[4]),
    .start_omfi_valid (start_omfi_valid[4]),
    .start_count      (start_count[4]),
    .omfi_mismatch    (omfi_mismatch[4])
  );

  frm_skew_ram u_ram_4 (
    .clk           (clk_core),
    .rst_n         (rst_top_n),
    .write_enable  (write_enable[4]),
    .write_address (write_address[4]),
    .write_data    (write_data[4]),
    .read_enable   (read_enable[4]),
    .read_address  (read_address[4]),
    .read_data     (read_data[4])
  );

  skew_write u_skew_write_5 (
    .clk              (clk_core),
    .rst_n            (rst_top_n),
    .slice_data       (slice_data[5]),
    .slice_valid      (slice_valid[5]),
    .slice_sof        (slice_sof[5]),
    .slice_locked     (slice_locked[5]),
    .write_enable     (write_enable[5]),
    .write_address    (write_address[5]),
    .write_data       (write_data[5]),
    .locked           (locked[5]),
    .start_address    (start_address[5]),
    .start_mfas       (start_mfas[5]),
    .start_omfi       (start_omfi[5]),
    .start_omfi_valid (start_omfi_valid[5]),
    .start_count      (start_count[5]),
    .omfi_mismatch    (omfi_mismatch[5])
  );

  frm_skew_ram u_ram_5 (
    .clk           (clk_core),
    .rst_n         (rst_top_n),
    .write_enable  (write_enable[5]),
    .write_address (write_address[5]),
    .write_data    (write_data[5]),
    .read_enable   (read_enable[5]),
    .read_address  (read_address[5]),
    .read_data     (read_data[5])
  );

  skew_write u_skew_write_6 (
    .clk              (clk_core),
    .rst_n            (rst_top_n),
    .slice_data       (slice_data[6]),
    .slice_valid      (slice_valid[6]),
    .slice_sof        (slice_sof[6]),
    .slice_locked     (slice_locked[6]),
    .write_enable     (write_enable[6]),
    .write_address    (write_address[6]),
    .write_data       (write_data[6]),
    .locked           (locked[6]),
    .start_address    (start_address[6]),
    .start_mfas       (start_mfas[6]),
    .start_omfi       (start_omfi[6]),
    .start_omfi_valid (start_omfi_valid[6]),
    .start_count      (start_count[6]),
    .omfi_mismatch    (omfi_mismatch[6])
  );

  frm_skew_ram u_ram_6 (
    .clk           (clk_core),
    .rst_n         (rst_top_n),
    .write_enable  (write_enable[6]),
    .write_address (write_address[6]),
    .write_data    (write_data[6]),
    .read_enable   (read_enable[6]),
    .read_address  (read_address[6]),
    .read_data     (read_data[6])
  );

  skew_write u_skew_write_7 (
    .clk              (clk_core),
    .rst_n            (rst_top_n),
    .slice_data       (slice_data[7]),
    .slice_valid      (slice_valid[7]),
    .slice_sof        (slice_sof[7]),
    .slice_locked     (slice_locked[7]),
    .write_enable     (write_enable[7]),
    .write_address    (write_address[7]),
    .write_data       (write_data[7]),
    .locked           (locked[7]),
    .start_address    (start_address[7]),
    .start_mfas       (start_mfas[7]),
    .start_omfi       (start_omfi[7]),
    .start_omfi_valid (start_omfi_valid[7]),
    .start_count      (start_count[7]),
    .omfi_mismatch    (omfi_mismatch[7])
  );

  frm_skew_ram u_ram_7 (
    .clk           (clk_core),
    .rst_n         (rst_top_n),
    .write_enable  (write_enable[7]),
    .write_address (write_address[7]),
    .write_data    (write_data[7]),
    .read_enable   (read_enable[7]),
    .read_address  (read_address[7]),
    .read_data     (read_data[7])
  );

  // read side
  skew_read u_skew_read (
    .clk              (clk_core),
    .rst_n            (rst_top_n),
    .cfg_enable       (cfg_enable),
    .cfg_realign      (cfg_realign),
    .write_address    (write_address),
    .locked           (locked),
    .start_address    (start_address),
    .start_mfas       (start_mfas),
    .start_omfi       (start_omfi),
    .start_omfi_valid (start_omfi_valid),
    .start_count      (start_count),
    .omfi_mismatch    (omfi_mismatch),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .read_first       (read_first),
    .advance          (advance),
    .read_position    (read_position),
    .read_omfi        (read_omfi),
    .align_load       (align_load),
    .align_omfi       (align_omfi),
    .active           (active),
    .ev_skew_error    (ev_skew_error),
    .ev_misalign      (ev_misalign),
    .ev_left          (ev_left),
    .ev_align         (ev_align),
    .ev_starved       (ev_starved)
  );

  slot_mask u_slot_mask (
    .clk             (clk_core),
    .rst_n           (rst_top_n),
    .cfg_slot_map    (cfg_slot_map),
    .cfg_load        (cfg_load),
    .cfg_realign     (cfg_realign),
    .running         (active != 8'd0),
    .advance         (advance),
    .read_position   (read_position),
    .read_omfi       (read_omfi),
    .align_load      (align_load),
    .align_omfi      (align_omfi),
    .read_enable     (read_enable),
    .read_first      (read_first),
    .keep            (keep),
    .keep_count_west (keep_count_west),
    .keep_count_east (keep_count_east),
    .group_oh        (group_oh),
    .group_first     (group_first),
    .map_applied     (ev_map_applied)
  );

  // compaction
  compact_group u_group_west (
    .clk        (clk_core),
    .rst_n      (rst_top_n),
    .read_data  (read_data[3:0]),
    .keep       (keep[3:0]),
    .keep_count (keep_count_west),
    .lane_data  (west_data),
    .lane_count (west_count)
  );

  compact_group u_group_east (
    .clk        (clk_core),
    .rst_n      (rst_top_n),
    .read_data  (read_data[7:4]),
    .keep       (keep[7:4]),
    .keep_count (keep_count_east),
    .lane_data  (east_data),
    .lane_count (east_count)
  );

  compact_merge u_merge (
    .clk         (clk_core),
    .rst_n       (rst_top_n),
    .west_data   (west_data),
    .west_count  (west_count),
    .east_data   (east_data),
    .east_count  (east_count),
    .group_oh    (group_oh),
    .group_first (group_first),
    .lane_data   (merged_data),
    .lane_count  (merged_count),
    .lane_oh     (merged_oh),
    .lane_first  (merged_first)
  );

  compact_rotate u_rotate (
    .clk         (clk_core),
    .rst_n       (rst_top_n),
    .lane_data   (merged_data),
    .lane_count  (merged_count),
    .lane_oh     (merged_oh),
    .lane_first  (merged_first),
    .dense_data  (dense_lanes),
    .dense_valid (dense_valid),
    .dense_oh    (dense_oh),
    .dense_first (dense_first),
    .dense_count (dense_count)
  );

  assign dense_data = dense_lanes;

  // Dense output checks
  // check_lane is state of the assertions alone: it follows dense_valid and nothing else,
  // so the lane order is checked apart from the rotate step's own pointer.
  logic [2:0] check_lane;
  logic [2:0] check_words;
  logic [6:0] check_out_of_reset;

  always_comb begin
    check_words = 3'd0;
    for (int lane = 0; lane < 8; lane++) begin
      check_words = check_words + 3'(dense_valid[lane]);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_top_n) begin
      check_lane <= 3'd0;
    end else begin
      check_lane <= check_lane + check_words;
    end
  end

  // bit k: the top was out of reset k + 1 edges ago
  always_ff @(posedge clk_core) begin
    check_out_of_reset <= {check_out_of_reset[5:0], rst_top_n};
  end

  // A word kept at the read address register (edge 0) is in the lane after the words of
  // the lower kept slices, counted from check_lane, at the dense output register (edge 6).
  // The checks also wait for the reset port, since gate-level runs start every register
  // at random, the reset pipe included, and judge nothing before the reset has acted.
  // They judge no edge whose look-back of 4 or 7 edges reaches a cycle in reset. A pulse
  // of rst_n of one or two cycles holds the top in reset for only 3 or 4 edges, and the
  // words of the reads before it are gone from the pipeline.
  assert property (@(posedge clk_core) disable iff (!rst_n || rst_top_n !== 1'b1 || check_out_of_reset[3:0] !== 4'hF)
    dense_valid == 8'(({8'((9'd1 << $countones($past(keep, 4))) - 9'd1), 8'((9'd1 << $countones($past(keep, 4))) - 9'd1)} << check_lane) >> 8));

  for (genvar s = 0; s < 8; s++) begin : g_check
    assert property (@(posedge clk_core) disable iff (!rst_n || rst_top_n !== 1'b1 || check_out_of_reset !== 7'h7F)
      $past(keep[s], 4) |-> $past(read_enable[s], 7)
        && dense_lanes[check_lane + 3'($countones($past(keep, 4) & 8'((1 << s) - 1)))] == $past(read_data[s], 4));
  end

endmodule
