// Read side of the skew buffers, at the centre of the band. It aligns the enabled and locked
// slices on a common MFAS 0 frame start, then reads every active slice together whenever each
// holds a word that is already in its register files. It checks each frame start that it reads,
// lets candidates join at MFAS 0 frame starts, removes slices that fail, lose lock, are disabled
// or starve, and reports these events to the ring node. Write-side state arrives through one
// register here; read addresses leave from registers here and are registered again beside each pair.
module skew_read (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [7:0]      cfg_enable,
  input  logic            cfg_realign,

  input  logic [7:0][6:0] write_address,
  input  logic [7:0]      locked,
  input  logic [7:0][6:0] start_address,
  input  logic [7:0][7:0] start_mfas,
  input  logic [7:0][4:0] start_omfi,
  input  logic [7:0]      start_omfi_valid,
  input  logic [7:0][7:0] start_count,
  input  logic [7:0]      omfi_mismatch,

  output logic [7:0]      read_enable,
  output logic [7:0][6:0] read_address,
  output logic            read_first,
  output logic            advance,
  output logic [9:0]      read_position,
  output logic [4:0]      read_omfi,
  output logic            align_load,
  output logic [4:0]      align_omfi,
  output logic [7:0]      active,

  output logic [7:0]      ev_skew_error,
  output logic [7:0]      ev_misalign,
  output logic [7:0]      ev_left,
  output logic            ev_align,
  output logic            ev_starved
);

  localparam logic [9:0] LAST_POSITION = 10'd955;
  localparam logic [4:0] LAST_OMFI = 5'd19;
  localparam logic [7:0] SKEW_LIMIT = 8'd120;

  // Overflow margin. A read decided before edge R uses write addresses registered here
  // at R-1, which the write side took at R-2, so the seen fill F understates the words
  // loaded into the write register by at most 3 by edge R+1. The register files sample the
  // read address at R+2, so the write of the word 128 places later must not reach them
  // before R+3, which holds for F <= 125. A read is issued whenever F = 125 is seen:
  // either every active slice holds a word, or the empty ones starve at that very
  // decision. A join window stops reads, but it closes at a fill of 122 at the latest.
  localparam logic [6:0] FULL_FILL = 7'd125;
  localparam logic [6:0] JOIN_FILL = 7'd122;

  // centre copies of the write side
  logic [7:0][6:0] seen_write_address;
  logic [7:0]      seen_locked;
  logic [7:0][6:0] seen_start_address;
  logic [7:0][7:0] seen_start_mfas;
  logic [7:0][4:0] seen_start_omfi;
  logic [7:0]      seen_start_omfi_valid;
  logic [7:0][7:0] seen_start_count;
  logic [7:0]      seen_omfi_mismatch;

  // read state
  logic [7:0]      read_mfas;
  logic            first_pending;
  logic            join_done;

  // window state
  logic            window;
  logic            window_join;
  logic [4:0]      window_omfi_held;
  logic [7:0]      arrived;

  // per slice
  logic [7:0][6:0] fill;
  logic [7:0]      nonempty;
  logic [7:0]      full;
  logic [7:0]      join_over;
  logic [7:0]      over_limit;
  logic [7:0]      mfas_zero;
  logic [7:0]      zero_start;
  logic [7:0]      candidate;
  logic [7:0]      check_ok;

  // removal and read decision
  logic [7:0]      leave_fixed;
  logic [7:0]      staying;
  logic            any_full;
  logic [7:0]      starve;
  logic [7:0]      fed;
  logic            all_ready;
  logic            frame_start;
  logic [7:0]      fail;
  logic [7:0]      active_next;

  // windows
  logic [7:0]      fresh;
  logic            open_align;
  logic            open_join;
  logic            window_on;
  logic            joining;
  logic [4:0]      opener_omfi;
  logic [4:0]      window_omfi;
  logic [7:0]      match;
  logic [7:0]      arrived_now;
  logic            over;
  logic [7:0]      late;
  logic [7:0]      joiners;
  logic            all_arrived;
  logic            waiting;
  logic            abandon;
  logic            close;
  logic            window_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_write_address <= '0;
      seen_locked <= 8'd0;
      seen_start_address <= '0;
      seen_start_mfas <= '0;
      seen_start_omfi <= '0;
      seen_start_omfi_valid <= 8'd0;
      seen_start_count <= {8{8'd255}};
      seen_omfi_mismatch <= 8'd0;
    end else begin
      seen_write_address <= write_address;
      seen_locked <= locked;
      seen_start_address <= start_address;
      seen_start_mfas <= start_mfas;
      seen_start_omfi <= start_omfi;
      seen_start_omfi_valid <= start_omfi_valid;
      seen_start_count <= start_count;
      seen_omfi_mismatch <= omfi_mismatch;
    end
  end

  // per slice state
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      fill[s] = seen_write_address[s] - read_address[s];
      nonempty[s] = fill[s] != 7'd0;
      full[s] = fill[s] >= FULL_FILL;
      join_over[s] = fill[s] >= JOIN_FILL;
      over_limit[s] = seen_start_count[s] > SKEW_LIMIT;
      mfas_zero[s] = seen_start_mfas[s] == 8'd0;
      zero_start[s] = mfas_zero[s] && seen_start_omfi_valid[s] && !over_limit[s];
      candidate[s] = cfg_enable[s] && seen_locked[s] && !active[s];
      check_ok[s] = seen_start_address[s] == read_address[s] + 7'd1
                    && seen_start_mfas[s] == read_mfas
                    && seen_start_omfi_valid[s]
                    && seen_start_omfi[s] == read_omfi;
    end
  end

  // removal
  assign leave_fixed = active & (~cfg_enable | ~seen_locked | seen_omfi_mismatch);
  assign staying = active & ~leave_fixed;
  assign any_full = |(staying & full);
  assign starve = any_full ? staying & ~nonempty : 8'd0;
  assign fed = staying & ~starve;

  // read decision
  // After a starve every remaining slice holds a word, so a full slice always lets the read go.
  assign all_ready = (staying & ~nonempty) == 8'd0 || any_full;
  assign frame_start = read_position == 10'd0;
  assign advance = all_ready && !window_on && fed != 8'd0;
  assign fail = advance && frame_start ? fed & ~check_ok : 8'd0;
  assign active_next = fed & ~fail;

  // window opening
  assign fresh = candidate & zero_start;
  assign open_align = !window && active == 8'd0 && fresh != 8'd0;
  assign open_join = !window && active != 8'd0 && frame_start && read_mfas == 8'd0 && candidate != 8'd0 && !join_done;
  assign window_on = window || open_align || open_join;
  assign joining = window ? window_join : open_join;

  // The lowest slice that opens an alignment window gives its OMFI.
  always_comb begin
    opener_omfi = 5'd0;
    for (int s = 7; s >= 0; s--) begin
      if (fresh[s]) begin
        opener_omfi = seen_start_omfi[s];
      end
    end
  end

  always_comb begin
    if (window) begin
      window_omfi = window_omfi_held;
    end else if (open_join) begin
      window_omfi = read_omfi;
    end else begin
      window_omfi = opener_omfi;
    end
  end

  // arrivals
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      match[s] = fresh[s] && seen_start_omfi[s] == window_omfi;
    end
  end

  assign arrived_now = arrived | match;
  assign over = (arrived & over_limit) != 8'd0 || (joining && (staying & join_over) != 8'd0);

  // A slice first seen at its frame-start word in the cycle in which another passes 120
  // words is 121 words behind, so it does not join.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      late[s] = over && match[s] && !arrived[s] && seen_start_count[s] == 8'd0;
    end
  end

  // closing
  // A join waits until every staying slice shows its MFAS 0 frame start, which a pause
  // of its input can hold back. Until then no arrival is kept, so a candidate arrives only
  // if it is still within the window once the staying slices have reached the join.
  assign joiners = candidate & arrived_now & ~late & ~seen_omfi_mismatch;
  assign all_arrived = (candidate & ~arrived_now) == 8'd0;
  assign waiting = joining && (staying & ~mfas_zero) != 8'd0;
  assign abandon = window_on && (joining ? fed == 8'd0 : (candidate & arrived_now) == 8'd0);
  assign close = window_on && !abandon && ((all_arrived && !waiting) || over);
  assign window_next = window_on && !close && !abandon;
  assign align_load = close && !joining && joiners != 8'd0;
  assign align_omfi = window_omfi;

  // active set and read registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 8'd0;
      read_enable <= 8'd0;
      read_first <= 1'b0;
      first_pending <= 1'b0;
      join_done <= 1'b0;
    end else if (cfg_realign) begin
      active <= 8'd0;
      read_enable <= 8'd0;
      read_first <= 1'b0;
      first_pending <= 1'b0;
      join_done <= 1'b0;
    end else begin
      active <= active_next | (close ? joiners : 8'd0);
      read_enable <= advance ? active_next : 8'd0;
      read_first <= advance && first_pending;
      if (close && joiners != 8'd0) begin
        first_pending <= 1'b1;
      end else if (advance) begin
        first_pending <= 1'b0;
      end
      if (close) begin
        join_done <= 1'b1;
      end else if (advance) begin
        join_done <= 1'b0;
      end
    end
  end

  // read addresses
  // A joining slice is set one word before its frame start, so that the next read takes it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_address <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (close && joiners[s]) begin
          read_address[s] <= seen_start_address[s] - 7'd1;
        end else if (advance) begin
          read_address[s] <= read_address[s] + 7'd1;
        end
      end
    end
  end

  // common frame position, MFAS and OMFI
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_position <= 10'd0;
      read_mfas <= 8'd0;
      read_omfi <= 5'd0;
    end else if (align_load) begin
      read_position <= 10'd0;
      read_mfas <= 8'd0;
      read_omfi <= window_omfi;
    end else if (advance) begin
      if (read_position == LAST_POSITION) begin
        read_position <= 10'd0;
        read_mfas <= read_mfas + 8'd1;
        read_omfi <= read_omfi == LAST_OMFI ? 5'd0 : read_omfi + 5'd1;
      end else begin
        read_position <= read_position + 10'd1;
      end
    end
  end

  // windows
  always_ff @(posedge clk) begin
    if (!rst_n || cfg_realign) begin
      window <= 1'b0;
      window_join <= 1'b0;
      window_omfi_held <= 5'd0;
      arrived <= 8'd0;
    end else begin
      window <= window_next;
      window_join <= joining;
      window_omfi_held <= window_omfi;
      arrived <= window_next && !waiting ? arrived_now : 8'd0;
    end
  end

  // events
  // A realign empties the active set without LEFT events, but an OMFI mismatch seen in
  // the same cycle is still reported.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_skew_error <= 8'd0;
      ev_misalign <= 8'd0;
      ev_left <= 8'd0;
      ev_align <= 1'b0;
      ev_starved <= 1'b0;
    end else begin
      ev_misalign <= seen_omfi_mismatch | (cfg_realign ? 8'd0 : fail);
      if (cfg_realign) begin
        ev_skew_error <= 8'd0;
        ev_left <= 8'd0;
        ev_align <= 1'b0;
        ev_starved <= 1'b0;
      end else begin
        ev_skew_error <= close ? candidate & ~joiners & ~seen_omfi_mismatch : 8'd0;
        ev_left <= (active & (~cfg_enable | ~seen_locked)) | starve;
        ev_align <= close && joiners != 8'd0;
        ev_starved <= starve != 8'd0;
      end
    end
  end

endmodule
