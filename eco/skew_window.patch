diff --git a/model/frm_model_pkg.sv b/model/frm_model_pkg.sv
index 4b1f20a..5693520 100644
--- a/model/frm_model_pkg.sv
+++ b/model/frm_model_pkg.sv
@@ -50,6 +50,32 @@ package frm_model_pkg;
     return slot_map[SLOTS * slice + slot_of(position, omfi)];
   endfunction
 
+  // skew window
+  localparam int SKEW_WINDOW_MAX = 120;
+
+  // SKEW_WINDOW after a write of 'data': bits 6:0, at most 120
+  function automatic logic [15:0] skew_window_value(logic [15:0] data);
+    if (int'(data[6:0]) > SKEW_WINDOW_MAX) return 16'(SKEW_WINDOW_MAX);
+    return {9'd0, data[6:0]};
+  endfunction
+
+  // An alignment or join window under skew window W. Candidate s writes its MFAS 0 frame
+  // start lag[s] words after the earliest slice of the window (lag 0), and arrives when
+  // lag[s] <= W. The window closes when the last candidate arrives, or in the cycle in
+  // which the earliest slice has written W + 1 words after its frame start. 'close' is
+  // the earliest slice's count of words after its frame start at that cycle.
+  function automatic void window_outcome(int window, int lag [SLICES], logic [7:0] candidates,
+                                         output logic [7:0] arrived, output int close);
+    arrived = '0;
+    close = 0;
+    for (int s = 0; s < SLICES; s++)
+      if (candidates[s] && lag[s] <= window) begin
+        arrived[s] = 1'b1;
+        if (lag[s] > close) close = lag[s];
+      end
+    if ((candidates & ~arrived) != 0) close = window + 1;
+  endfunction
+
   class frm_stream;
     logic [31:0] seed;
     int mfas0;
diff --git a/model/frm_model_test.sv b/model/frm_model_test.sv
index c4dfd23..c2a4507 100644
--- a/model/frm_model_test.sv
+++ b/model/frm_model_test.sv
@@ -106,6 +106,30 @@ module frm_model_test;
       expect_equal(stream.word(1, f + 2, 0) >> 64 & 8'hFF, parity, "SM BIP-8 over planted fields");
     end
 
+    // skew window writes and windows
+    expect_equal(skew_window_value(16'h0000), 0, "SKEW_WINDOW write of 0");
+    expect_equal(skew_window_value(16'h0078), 120, "SKEW_WINDOW write of 120");
+    expect_equal(skew_window_value(16'h0079), 120, "SKEW_WINDOW write of 121");
+    expect_equal(skew_window_value(16'h007F), 120, "SKEW_WINDOW write of 127");
+    expect_equal(skew_window_value(16'hFFFF), 120, "SKEW_WINDOW write of FFFF");
+    expect_equal(skew_window_value(16'h0080), 0, "SKEW_WINDOW write of 0080");
+    expect_equal(skew_window_value(16'h00F0), 112, "SKEW_WINDOW write of 00F0");
+    begin
+      int lag [SLICES];
+      logic [7:0] arrived;
+      int close;
+      lag = '{0, 0, 0, 0, 12, 16, 18, 20};
+      window_outcome(16, lag, 8'hFF, arrived, close);
+      expect_equal(arrived, 8'h3F, "slices within a window of 16");
+      expect_equal(close, 17, "window of 16 closed by a late slice");
+      window_outcome(120, lag, 8'hFF, arrived, close);
+      expect_equal(arrived, 8'hFF, "slices within a window of 120");
+      expect_equal(close, 20, "window closed by the last arrival");
+      window_outcome(0, lag, 8'h0F, arrived, close);
+      expect_equal(arrived, 8'h0F, "window of 0 without late slices");
+      expect_equal(close, 0, "window of 0 closed at once");
+    end
+
     if (errors == 0) $display("MODEL PASS");
     else $display("MODEL FAIL %0d errors", errors);
     $finish;
diff --git a/rtl/bartin_frm.sv b/rtl/bartin_frm.sv
index 1f3978c..3a646f8 100644
--- a/rtl/bartin_frm.sv
+++ b/rtl/bartin_frm.sv
@@ -83,6 +83,7 @@ module bartin_frm (
   // configuration and events
   logic [7:0]        cfg_enable;
   logic [159:0]      cfg_slot_map;
+  logic [6:0]        cfg_window;
   logic              cfg_load;
   logic              cfg_realign;
   logic [7:0]        ev_skew_error;
@@ -206,6 +207,7 @@ module bartin_frm (
     .core_rst_n     (rst_top_n),
     .cfg_enable     (cfg_enable),
     .cfg_slot_map   (cfg_slot_map),
+    .cfg_window     (cfg_window),
     .cfg_valid      (),
     .cfg_load       (cfg_load),
     .cfg_realign    (cfg_realign),
@@ -642,6 +644,7 @@ module bartin_frm (
     .clk              (clk_core),
     .rst_n            (rst_top_n),
     .cfg_enable       (cfg_enable),
+    .cfg_window       (cfg_window),
     .cfg_realign      (cfg_realign),
     .write_address    (write_address),
     .locked           (locked),
diff --git a/rtl/skew_read.sv b/rtl/skew_read.sv
index 47b912b..538345a 100644
--- a/rtl/skew_read.sv
+++ b/rtl/skew_read.sv
@@ -2,13 +2,16 @@
 // slices on a common MFAS 0 frame start, then reads every active slice together whenever each
 // holds a word that is already in its register files. It checks each frame start that it reads,
 // lets candidates join at MFAS 0 frame starts, removes slices that fail, lose lock, are disabled
-// or starve, and reports these events to the ring node. Write-side state arrives through one
+// or starve, and reports these events to the ring node. The alignment and join windows close
+// once a slice has written more than the configured window cfg_window (at most 120) words
+// after its frame start. Write-side state arrives through one
 // register here; read addresses leave from registers here and are registered again beside each pair.
 module skew_read (
   input  logic            clk,
   input  logic            rst_n,
 
   input  logic [7:0]      cfg_enable,
+  input  logic [6:0]      cfg_window,
   input  logic            cfg_realign,
 
   input  logic [7:0][6:0] write_address,
@@ -39,7 +42,6 @@ module skew_read (
 
   localparam logic [9:0] LAST_POSITION = 10'd955;
   localparam logic [4:0] LAST_OMFI = 5'd19;
-  localparam logic [7:0] SKEW_LIMIT = 8'd120;
 
   // Overflow margin. A read decided before edge R uses write addresses registered here
   // at R-1, which the write side took at R-2, so the seen fill F understates the words
@@ -47,7 +49,8 @@ module skew_read (
   // read address at R+2, so the write of the word 128 places later must not reach them
   // before R+3, which holds for F <= 125. A read is issued whenever F = 125 is seen:
   // either every active slice holds a word, or the empty ones starve at that very
-  // decision. A join window stops reads, but it closes at a fill of 122 at the latest.
+  // decision. A join window stops reads, but it closes at a fill of cfg_window + 2, 122 at
+  // the latest, since cfg_window is at most 120.
   localparam logic [6:0] FULL_FILL = 7'd125;
   localparam logic [6:0] JOIN_FILL = 7'd122;
 
@@ -61,6 +64,12 @@ module skew_read (
   logic [7:0][7:0] seen_start_count;
   logic [7:0]      seen_omfi_mismatch;
 
+  // Window compares, made ahead of the read decision so that its loop stays as short as
+  // with fixed limits: the count of each slice against the window as its copy is taken,
+  // and the join fill (the window plus the frame-start word and the word before it).
+  logic [7:0]      seen_over_limit;
+  logic [6:0]      join_fill;
+
   // read state
   logic [7:0]      read_mfas;
   logic            first_pending;
@@ -121,6 +130,8 @@ module skew_read (
       seen_start_omfi_valid <= 8'd0;
       seen_start_count <= {8{8'd255}};
       seen_omfi_mismatch <= 8'd0;
+      seen_over_limit <= 8'hFF;
+      join_fill <= JOIN_FILL;
     end else begin
       seen_write_address <= write_address;
       seen_locked <= locked;
@@ -130,6 +141,10 @@ module skew_read (
       seen_start_omfi_valid <= start_omfi_valid;
       seen_start_count <= start_count;
       seen_omfi_mismatch <= omfi_mismatch;
+      for (int s = 0; s < 8; s++) begin
+        seen_over_limit[s] <= start_count[s] > {1'b0, cfg_window};
+      end
+      join_fill <= cfg_window + 7'd2;
     end
   end
 
@@ -139,8 +154,8 @@ module skew_read (
       fill[s] = seen_write_address[s] - read_address[s];
       nonempty[s] = fill[s] != 7'd0;
       full[s] = fill[s] >= FULL_FILL;
-      join_over[s] = fill[s] >= JOIN_FILL;
-      over_limit[s] = seen_start_count[s] > SKEW_LIMIT;
+      join_over[s] = fill[s] >= join_fill;
+      over_limit[s] = seen_over_limit[s];
       zero_start[s] = seen_start_mfas[s] == 8'd0 && seen_start_omfi_valid[s] && !over_limit[s];
       candidate[s] = cfg_enable[s] && seen_locked[s] && !active[s];
       check_ok[s] = seen_start_address[s] == read_address[s] + 7'd1
@@ -202,8 +217,8 @@ module skew_read (
   assign arrived_now = arrived | match;
   assign over = (arrived & over_limit) != 8'd0 || (joining && (staying & join_over) != 8'd0);
 
-  // A slice first seen at its frame-start word in the cycle in which another passes 120
-  // words is 121 words behind, so it does not join.
+  // A slice first seen at its frame-start word in the cycle in which another passes the
+  // window is one word beyond it, so it does not join.
   always_comb begin
     for (int s = 0; s < 8; s++) begin
       late[s] = over && match[s] && !arrived[s] && seen_start_count[s] == 8'd0;
diff --git a/rtl/top_ring_node.sv b/rtl/top_ring_node.sv
index 3cffe61..d8175cd 100644
--- a/rtl/top_ring_node.sv
+++ b/rtl/top_ring_node.sv
@@ -1,14 +1,16 @@
-// Register ring node of the top (hop 0): slice enables, slot map, status and core counters.
-// An apply copies SLICE_ENABLE and the slot map into a held copy, which core_clk loads
-// into cfg_enable and cfg_slot_map through a four-phase handshake. A snapshot request
+// Register ring node of the top (hop 0): slice enables, skew window, slot map, status and
+// core counters. An apply copies SLICE_ENABLE, SKEW_WINDOW and the slot map into a held copy,
+// which core_clk loads into cfg_enable, cfg_window and cfg_slot_map through a four-phase
+// handshake. A snapshot request
 // crosses the same way, core_clk samples the sticky flags and counters and clears the
 // flags, and the ring side copies the held sample when it sees the acknowledge.
 // An apply starts by itself whenever the core copy is invalid and the core family is out of reset.
 //
 // Crossings:
 //   apply request, ring to core             synchroniser (u_apply_core.u_req_sync)
-//   held_enable, held_slot_map, held_realign
-//     into cfg_enable, cfg_slot_map, cfg_realign  qualified by the synchronized request
+//   held_enable, held_window, held_slot_map, held_realign
+//     into cfg_enable, cfg_window, cfg_slot_map, cfg_realign
+//                                           qualified by the synchronized request
 //   apply acknowledge, core to ring         synchroniser (u_apply.u_ack_sync)
 //   snapshot request, ring to core          synchroniser (u_snapshot_core.u_req_sync)
 //   snapshot acknowledge, core to ring      synchroniser (u_snapshot.u_ack_sync)
@@ -25,6 +27,7 @@ module top_ring_node (
   input  logic         core_rst_n,
   output logic [7:0]   cfg_enable,
   output logic [159:0] cfg_slot_map,
+  output logic [6:0]   cfg_window,
   output logic         cfg_valid,
   output logic         cfg_load,
   output logic         cfg_realign,
@@ -53,10 +56,14 @@ module top_ring_node (
   localparam logic [7:0] ADDR_ALIGN_COUNT  = 8'h09;
   localparam logic [7:0] ADDR_WORDS_HI     = 8'h0A;
   localparam logic [7:0] ADDR_WORDS_LO     = 8'h0B;
+  localparam logic [7:0] ADDR_SKEW_WINDOW  = 8'h0C;
   localparam logic [7:0] ADDR_SLOT_MAP     = 8'h10;
 
   localparam int SLOT_MAP_WORDS = 10;
 
+  // The skew window never exceeds 120 words, on which the buffer's safety rests.
+  localparam logic [6:0] WINDOW_MAX = 7'd120;
+
   logic         reset_n;
   logic [7:0]   read_address;
   logic [15:0]  read_data;
@@ -68,6 +75,7 @@ module top_ring_node (
   logic         write_status;
 
   logic [7:0]   slice_enable;
+  logic [6:0]   skew_window;
   logic [159:0] slot_map;
 
   logic         core_ready;
@@ -86,6 +94,7 @@ module top_ring_node (
   logic         apply_take;
   logic         apply_ack;
   logic [7:0]   held_enable;
+  logic [6:0]   held_window;
   logic [159:0] held_slot_map;
   logic         held_realign;
 
@@ -164,6 +173,15 @@ module top_ring_node (
     end
   end
 
+  // A write of 121 to 127 sets 120.
+  always_ff @(posedge ring_clk) begin
+    if (!reset_n) begin
+      skew_window <= WINDOW_MAX;
+    end else if (write_strobe && write_address == ADDR_SKEW_WINDOW) begin
+      skew_window <= write_data[6:0] > WINDOW_MAX ? WINDOW_MAX : write_data[6:0];
+    end
+  end
+
   always_ff @(posedge ring_clk) begin
     if (!reset_n) begin
       slot_map <= {160{1'b1}};
@@ -243,6 +261,7 @@ module top_ring_node (
   always_ff @(posedge ring_clk) begin
     if (apply_launch) begin
       held_enable <= slice_enable;
+      held_window <= skew_window;
       held_slot_map <= slot_map;
       held_realign <= write_control && write_data[1];
     end
@@ -261,6 +280,7 @@ module top_ring_node (
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
       cfg_enable <= 8'd0;
+      cfg_window <= WINDOW_MAX;
       cfg_slot_map <= 160'd0;
       cfg_valid <= 1'b0;
       cfg_load <= 1'b0;
@@ -268,6 +288,7 @@ module top_ring_node (
     end else begin
       if (apply_take) begin
         cfg_enable <= held_enable;
+        cfg_window <= held_window;
         cfg_slot_map <= held_slot_map;
         cfg_valid <= 1'b1;
       end
@@ -423,6 +444,7 @@ module top_ring_node (
       ADDR_ALIGN_COUNT:  read_data = snapshot_align_count;
       ADDR_WORDS_HI:     read_data = snapshot_words[31:16];
       ADDR_WORDS_LO:     read_data = snapshot_words[15:0];
+      ADDR_SKEW_WINDOW:  read_data = {9'd0, skew_window};
       default:           read_data = 16'd0;
     endcase
     for (int word = 0; word < SLOT_MAP_WORDS; word++) begin
diff --git a/tb/bartin_frm_tb.sv b/tb/bartin_frm_tb.sv
index a15e755..b092527 100644
--- a/tb/bartin_frm_tb.sv
+++ b/tb/bartin_frm_tb.sv
@@ -22,6 +22,7 @@ module bartin_frm_tb;
   localparam int REG_ALIGN_COUNT = 8'h09;
   localparam int REG_WORDS_HI = 8'h0A;
   localparam int REG_WORDS_LO = 8'h0B;
+  localparam int REG_SKEW_WINDOW = 8'h0C;
   localparam int REG_SLOT_MAP = 8'h10;
 
   // slice node registers
@@ -129,14 +130,17 @@ module bartin_frm_tb;
   dense_scoreboard sb;
   string test_name;
 
-  // core clock from +period_ns, ring clock 100 MHz with an unrelated phase
+  // Core clock from +period_ns, ring clock 100 MHz with an unrelated phase. A test may
+  // change core_period_ns, which takes effect from the next core cycle.
+  real core_period_ns;
   initial begin
     real high_ns;
     real low_ns;
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8889;
-    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
-    low_ns = period_ns - high_ns;
+    core_period_ns = period_ns;
     forever begin
+      high_ns = $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
+      low_ns = core_period_ns - high_ns;
       #(low_ns) core_clk = 1'b1;
       #(high_ns) core_clk = 1'b0;
     end
@@ -1473,7 +1477,7 @@ module bartin_frm_tb;
     bit snapshot_long;
     logic [7:0] enable_pattern;
     int map_frame;
-    int top_unmapped [4] = '{8'h0C, 8'h0F, 8'h1A, 8'hFF};
+    int top_unmapped [4] = '{8'h0D, 8'h0F, 8'h1A, 8'hFF};
     int slice_unmapped [4] = '{8'h01, 8'h09, 8'h10, 8'hFF};
 
     // identities and status after power-up
@@ -2287,6 +2291,508 @@ module bartin_frm_tb;
     if (sb.count("leave") != 0) sb.error("a slice left during the workload");
   endtask
 
+  // ---------------------------------------------------------------- skew window
+
+  // Sweeps of test=skew_window. An APPLY of a narrower window moves one ring cycle at a
+  // time across an open alignment window, and a ring reset one ring cycle at a time across
+  // an APPLY while the core clock runs slowly.
+  localparam int EPOCH_PHASE = 4;
+  localparam int WINDOW_APPLY_STEPS = 14;
+  localparam int WINDOW_APPLY_FIRST = -7;
+  localparam int WINDOW_APPLY_LEAD = 400;
+  localparam int SLOW_APPLY_STEPS = 14;
+  localparam real SLOW_CORE_NS = 30.0;
+  localparam real RING_FIRST_EDGE_NS = 8.7;
+
+  // first dense word of an epoch, and the longest run of cycles without a dense word
+  longint epoch_start = 0;
+  longint first_word_cycle = -1;
+  longint close_base = -1;
+  bit gap_watch = 0;
+  longint gap_run = 0;
+  longint gap_longest = 0;
+  longint gap_end = 0;
+
+  always @(negedge core_clk) begin
+    if (monitor_on && !dense_in_reset() && first_word_cycle < 0 && dense_valid != 0) first_word_cycle = cycle;
+    if (gap_watch) begin
+      if (dense_valid == 0) begin
+        gap_run++;
+        if (gap_run > gap_longest) gap_longest = gap_run;
+      end
+      else begin
+        if (gap_run > 0 && gap_run == gap_longest) gap_end = cycle;
+        gap_run = 0;
+      end
+    end
+  end
+
+  // Streams at byte 9 on every slice, slice s starting lag[s] cycles after slice 0, on
+  // the same phase of the divided clocks in every epoch. Each slice passes frame word 0
+  // as the lower half of a 32-byte word, so two slices on one phase of div2_clk write
+  // their frame starts an even number of words apart, and the lags are even. Slices in
+  // 'late' send errored FAS in frames 0 to 9 and lock only from frame 12.
+  task automatic window_epoch(input int lag [SLICES], input logic [7:0] late, output frm_stream stream);
+    int offsets [SLICES];
+    int delays [SLICES];
+    stream = new_stream($urandom_range(19, 0));
+    for (int s = 0; s < SLICES; s++) begin
+      if (lag[s] % 2 != 0) sb.error($sformatf("test set-up: odd lag %0d of slice %0d", lag[s], s));
+      if (late[s]) stream.error_fas(s, 0, 9);
+      offsets[s] = 9;
+      delays[s] = lag[s] + 2;
+    end
+    while (release_edges % EPOCH_PHASE != 0) @(negedge core_clk);
+    first_word_cycle = -1;
+    epoch_start = cycle + 2;
+    start_all(stream, offsets, delays);
+  endtask
+
+  // The alignment at frame 3 against the window model: the slices that arrive, SKEW_ERROR,
+  // and the cycle of the first dense word, which follows the close of the window by a
+  // fixed number of cycles. The first call measures that number.
+  task automatic check_window(frm_stream stream, int window, int lag [SLICES], logic [7:0] candidates, string what);
+    logic [7:0] arrived;
+    int close;
+    longint seen;
+    window_outcome(window, lag, candidates, arrived, close);
+    wait_read(stream, 3, 0, 6000);
+    expect_event("align", 3, arrived, what);
+    seen = first_word_cycle - epoch_start;
+    if (close_base < 0) begin
+      close_base = seen - close;
+      $display("BENCH NOTE first dense word %0d cycles after the streams start, with the window closed at count %0d", seen, close);
+    end
+    else if (seen != close_base + close)
+      sb.error($sformatf("%s: first dense word %0d cycles after the streams start, expected %0d (window closed at count %0d)",
+                         what, seen, close_base + close, close));
+    wait_read(stream, 3, 300, 3000);
+    snapshot(9'h001);
+    add_check(0, REG_ACTIVE, {8'h01, arrived}, 16'hFFFF, what);
+    add_check(0, REG_SKEW_ERROR, {8'h00, candidates & ~arrived}, 16'hFFFF, what);
+    add_check(0, REG_ALIGN_COUNT, 16'd1, 16'hFFFF, what);
+    run_checks();
+  endtask
+
+  // write SKEW_WINDOW, check what it reads, and apply it
+  task automatic apply_window(logic [15:0] data);
+    ring_request_t requests[$];
+    logic [15:0] values[$];
+    wait_config_valid();
+    requests.push_back(request(1, 0, REG_SKEW_WINDOW, data));
+    requests.push_back(request(0, 0, REG_SKEW_WINDOW));
+    requests.push_back(request(1, 0, REG_CONTROL, CONTROL_APPLY));
+    ring_access(requests, values);
+    if (values[1] !== skew_window_value(data))
+      sb.error($sformatf("SKEW_WINDOW reads %h after a write of %h, expected %h", values[1], data, skew_window_value(data)));
+    wait_status_clear(9'h001, STATUS_APPLY_BUSY, "apply");
+  endtask
+
+  // core reset between epochs; the automatic reload loads the ring registers
+  task automatic reset_epoch();
+    core_reset(40);
+    wait_config_valid();
+    sb.apply(8'hFF, '1);
+  endtask
+
+  // Every write of bits 6:0, with other bits 15:7, reads back as the value it leaves.
+  // The last write leaves 112 in the register.
+  task automatic window_register_edges();
+    logic [15:0] writes[$];
+    ring_request_t requests[$];
+    logic [15:0] values[$];
+    expect_top(REG_SKEW_WINDOW, 16'h0078, "SKEW_WINDOW after power-up");
+    writes = '{16'h0000, 16'h0001, 16'h0077, 16'h0078, 16'h0079, 16'h007F, 16'hFFFF, 16'h0080, 16'hFF80,
+               16'h0100, 16'h8000, 16'h00F9, 16'h8078, 16'h5A33};
+    for (int v = 0; v < 128; v++) writes.push_back({7'($urandom), 2'($urandom), 7'(v)});
+    writes.push_back(16'h00F0);
+    for (int first = 0; first < writes.size(); first += 8) begin
+      requests.delete();
+      for (int i = first; i < first + 8 && i < writes.size(); i++) begin
+        requests.push_back(request(1, 0, REG_SKEW_WINDOW, writes[i]));
+        requests.push_back(request(0, 0, REG_SKEW_WINDOW));
+      end
+      ring_access(requests, values);
+      for (int i = 0; 2 * i + 1 < values.size(); i++)
+        if (values[2 * i + 1] !== skew_window_value(writes[first + i]))
+          sb.error($sformatf("SKEW_WINDOW reads %h after a write of %h, expected %h", values[2 * i + 1], writes[first + i],
+                             skew_window_value(writes[first + i])));
+    end
+    add_check(0, REG_SLICE_ENABLE, 16'h00FF, 16'hFFFF, "SLICE_ENABLE after the SKEW_WINDOW writes");
+    add_check(0, REG_SLOT_MAP + 9, 16'hFFFF, 16'hFFFF, "SLOT_MAP_9 after the SKEW_WINDOW writes");
+    add_check(0, REG_STATUS, STATUS_CORE_RESET_SEEN | STATUS_RING_RESET_SEEN | STATUS_CONFIG_VALID, 16'hFFFF,
+              "STATUS after the SKEW_WINDOW writes");
+    run_checks();
+  endtask
+
+  // Alignments under windows loaded by the automatic reload and by APPLY: the reset value,
+  // 112 and 15 from the reload, 0, 1, 119 and 16 from APPLY, and the writes of 127 and FFFF
+  // that set 120. A core reset in mid-traffic keeps SKEW_WINDOW, and a write during an
+  // apply waits for the next one.
+  task automatic window_alignments();
+    frm_stream stream;
+    int lag [SLICES];
+    ring_request_t requests[$];
+    logic [15:0] values[$];
+
+    // reset value in the core copy, 112 in the register
+    lag = '{0, 0, 0, 0, 0, 0, 120, 122};
+    window_epoch(lag, '0, stream);
+    check_window(stream, 120, lag, 8'hFF, "window of 120 from reset");
+    expect_top(REG_SKEW_WINDOW, 16'h0070, "SKEW_WINDOW after the first alignment");
+
+    // core reset alone in mid-traffic, the register read in the first ring cycle after it
+    fork
+      core_reset(40);
+      begin
+        while (rst_n !== 1'b0) @(negedge core_clk);
+        while (rst_n !== 1'b1) @(negedge core_clk);
+        requests.push_back(request(0, 0, REG_SKEW_WINDOW));
+        requests.push_back(request(0, 0, REG_STATUS));
+        ring_access(requests, values, ring_edge + (ring_clk ? 1 : 2));
+        if (values[0] !== 16'h0070) sb.error($sformatf("SKEW_WINDOW %h right after a core reset, expected 0070", values[0]));
+        if ((values[1] & (STATUS_CORE_IN_RESET | STATUS_CONFIG_VALID)) !== STATUS_CORE_IN_RESET)
+          sb.error($sformatf("STATUS %h right after a core reset", values[1]));
+      end
+    join
+    wait_config_valid();
+    sb.apply(8'hFF, '1);
+    expect_top(REG_SKEW_WINDOW, 16'h0070, "SKEW_WINDOW after the reload");
+    lag = '{0, 0, 0, 0, 0, 0, 112, 114};
+    window_epoch(lag, '0, stream);
+    check_window(stream, 112, lag, 8'hFF, "window of 112 from the reload");
+
+    // zero from a write of 0080
+    reset_epoch();
+    apply_window(16'h0080);
+    lag = '{0, 0, 0, 0, 0, 0, 0, 2};
+    window_epoch(lag, '0, stream);
+    check_window(stream, 0, lag, 8'hFF, "window of 0");
+
+    // A write of 15 during the apply of 1 changes only the register. The STATUS read
+    // after it shows that it came while the apply was busy.
+    reset_epoch();
+    reg_write(0, REG_SKEW_WINDOW, 16'h0001);
+    requests.delete();
+    requests.push_back(request(1, 0, REG_CONTROL, CONTROL_APPLY));
+    requests.push_back(request(1, 0, REG_SKEW_WINDOW, 16'h000F));
+    requests.push_back(request(0, 0, REG_STATUS));
+    ring_access(requests, values);
+    if ((values[2] & STATUS_APPLY_BUSY) == 0) sb.error("the write of SKEW_WINDOW did not come during the apply");
+    wait_status_clear(9'h001, STATUS_APPLY_BUSY, "apply");
+    expect_top(REG_SKEW_WINDOW, 16'h000F, "SKEW_WINDOW written during an apply");
+    lag = '{0, 0, 0, 0, 0, 0, 0, 2};
+    window_epoch(lag, '0, stream);
+    check_window(stream, 1, lag, 8'hFF, "window of 1 held at the start of the apply");
+
+    // the next apply, here the reload after a core reset, takes 15
+    reset_epoch();
+    lag = '{0, 0, 0, 0, 0, 14, 16, 124};
+    window_epoch(lag, '0, stream);
+    check_window(stream, 15, lag, 8'hFF, "window of 15 written during the apply before");
+
+    reset_epoch();
+    apply_window(16'd119);
+    lag = '{0, 0, 0, 0, 0, 0, 118, 120};
+    window_epoch(lag, '0, stream);
+    check_window(stream, 119, lag, 8'hFF, "window of 119");
+
+    reset_epoch();
+    apply_window(16'd16);
+    lag = '{0, 0, 0, 0, 12, 16, 18, 20};
+    window_epoch(lag, '0, stream);
+    check_window(stream, 16, lag, 8'hFF, "window of 16");
+
+    // writes above 120 set 120
+    reset_epoch();
+    apply_window(16'h007F);
+    lag = '{0, 0, 0, 0, 0, 0, 120, 122};
+    window_epoch(lag, '0, stream);
+    check_window(stream, 120, lag, 8'hFF, "window of 120 from a write of 127");
+
+    reset_epoch();
+    apply_window(16'd40);
+    apply_window(16'hFFFF);
+    lag = '{0, 0, 0, 0, 0, 60, 120, 122};
+    window_epoch(lag, '0, stream);
+    check_window(stream, 120, lag, 8'hFF, "window of 120 from a write of FFFF");
+
+    // every slice within the window: it closes at the last arrival
+    reset_epoch();
+    lag = '{0, 0, 0, 0, 0, 0, 0, 40};
+    window_epoch(lag, '0, stream);
+    check_window(stream, 120, lag, 8'hFF, "window of 120 closed by the last arrival");
+  endtask
+
+  // ring edge whose rising edge comes last at or before 'at'
+  function automatic longint ring_edge_at(realtime at);
+    return longint'($floor((at - RING_FIRST_EDGE_NS) / 10.0)) + 1;
+  endfunction
+
+  // Each step opens an alignment window under 120 and applies 16 one ring cycle later
+  // against the window's start than the step before. A load before the window gives a
+  // window of 16; one while it is open closes it at once, since slice 0 has written more
+  // than 16 words by then, and slice 6, 60 words late, stays arrived if it came before the
+  // load; one after the window changes nothing. The count at which the window closed,
+  // seen from the first dense word, grows with the step. Where the load closed the window,
+  // that count less the cycles from the window's start to the APPLY header is the
+  // latency of the apply, which may vary by the synchronizers' cycle.
+  task automatic window_meets_apply();
+    frm_stream stream;
+    int lag [SLICES];
+    int closes[$];
+    int early;
+    int crossed;
+    int late;
+    real latency;
+    real latency_low;
+    real latency_high;
+    string outcomes;
+    lag = '{0, 0, 0, 0, 0, 0, 60, 124};
+    early = 0;
+    crossed = 0;
+    late = 0;
+    outcomes = "";
+    for (int step = 0; step < WINDOW_APPLY_STEPS; step++) begin
+      ring_request_t requests[$];
+      logic [15:0] values[$];
+      realtime open_time;
+      longint header_edge;
+      logic [7:0] arrived;
+      int close;
+      reg_write(0, REG_SKEW_WINDOW, 16'd120);
+      reset_epoch();
+      reg_write(0, REG_SKEW_WINDOW, 16'd16);
+      window_epoch(lag, '0, stream);
+
+      // the window opens when slice 0 writes its MFAS 0 frame start, close_base cycles after the start
+      while (cycle < epoch_start + close_base - WINDOW_APPLY_LEAD) @(negedge core_clk);
+      open_time = $realtime + WINDOW_APPLY_LEAD * core_period_ns;
+      header_edge = ring_edge_at(open_time) + WINDOW_APPLY_FIRST + step;
+      requests.push_back(request(1, 0, REG_CONTROL, CONTROL_APPLY));
+      ring_access(requests, values, header_edge);
+      wait_status_clear(9'h001, STATUS_APPLY_BUSY, "apply");
+
+      wait_read(stream, 3, 0, 6000);
+      close = int'(first_word_cycle - epoch_start - close_base);
+      arrived = 8'h3F | (close > 60 ? 8'h40 : 8'h00);
+      expect_event("align", 3, arrived, $sformatf("alignment with an apply of 16 at step %0d, window closed at count %0d", step, close));
+      if (close < 17 || close > 121)
+        sb.error($sformatf("step %0d: window closed at count %0d, outside the windows of 16 and 120", step, close));
+      if (closes.size() > 0 && close < closes[closes.size() - 1])
+        sb.error($sformatf("step %0d: window closed at count %0d, before the step ahead (%0d)", step, close, closes[closes.size() - 1]));
+      latency = real'(close) - (RING_FIRST_EDGE_NS + 10.0 * real'(header_edge - 1) - open_time) / core_period_ns;
+      if (close == 17) early++;
+      else if (close == 121) late++;
+      else begin
+        if (crossed == 0 || latency < latency_low) latency_low = latency;
+        if (crossed == 0 || latency > latency_high) latency_high = latency;
+        crossed++;
+      end
+      closes.push_back(close);
+      outcomes = {outcomes, $sformatf(" %0d (%.1f)", close, latency)};
+      wait_read(stream, 3, 300, 3000);
+      snapshot(9'h001);
+      add_check(0, REG_ACTIVE, {8'h01, arrived}, 16'hFFFF, "ACTIVE after an apply during the window");
+      add_check(0, REG_SKEW_ERROR, {8'h00, ~arrived}, 16'hFFFF, "SKEW_ERROR after an apply during the window");
+      run_checks();
+    end
+    $display("BENCH NOTE counts at which the window closed, and the apply's latency in cycles, one ring cycle later each step:%s", outcomes);
+    if (early == 0 || crossed < 2 || late == 0)
+      sb.error($sformatf("%0d loads before, %0d inside and %0d after the window; the sweep does not cross it", early, crossed, late));
+    else if (latency_high - latency_low > 2.5)
+      sb.error($sformatf("apply latency from %.1f to %.1f cycles over the steps that closed the window", latency_low, latency_high));
+  endtask
+
+  // At 1.125 GHz the core side takes an APPLY's request about 2 ns after it rises, so a
+  // ring reset, which acts on ring edges, can never reach the held copy before the load.
+  // With the core clock at 30 ns the load comes several ring cycles after the request,
+  // and a ring reset one ring cycle later each step meets the request before, while and
+  // after the core side loads the held copy. The core copy then holds the configuration
+  // from before (enables 7F, window 40) or the one held at the APPLY (enables 3F, window
+  // 16), as the next alignment shows. APPLY_BUSY may still read 1 in the first access
+  // after the release, while the slow core side finishes the handshake.
+  task automatic ring_reset_meets_slow_apply();
+    frm_stream stream;
+    int lag [SLICES];
+    ring_request_t packet;
+    logic [8:0] symbols[$];
+    int kept;
+    int loaded;
+    int busy;
+    string outcomes;
+    lag = '{0, 0, 0, 0, 30, 60, 0, 0};
+    busy = 0;
+    packet = request(1, 0, REG_CONTROL, CONTROL_APPLY);
+    packet_symbols(packet, symbols);
+    kept = 0;
+    loaded = 0;
+    outcomes = "";
+    for (int step = 0; step < SLOW_APPLY_STEPS; step++) begin
+      ring_request_t requests[$];
+      logic [15:0] values[$];
+      longint header_edge;
+      longint release_edge;
+      longint edges[$];
+      logic [7:0] arrived;
+      int close;
+      logic [7:0] before_arrived;
+      int before_close;
+      logic [7:0] held_arrived;
+      int held_close;
+      logic [7:0] enabled;
+      requests.push_back(request(1, 0, REG_SLICE_ENABLE, 16'h007F));
+      requests.push_back(request(1, 0, REG_SKEW_WINDOW, 16'd40));
+      ring_access(requests, values);
+      reset_epoch();
+      requests.delete();
+      requests.push_back(request(1, 0, REG_SLICE_ENABLE, 16'h003F));
+      requests.push_back(request(1, 0, REG_SKEW_WINDOW, 16'd16));
+      ring_access(requests, values);
+      window_epoch(lag, '0, stream);
+      wait_cycles(200);
+
+      core_period_ns = SLOW_CORE_NS;
+      @(negedge ring_clk);
+      header_edge = ring_edge + 4;
+      fork
+        ring_send(symbols, header_edge, edges);
+        ring_reset_at(header_edge + 3 + step, release_edge);
+      join
+      requests.delete();
+      requests.push_back(request(0, 0, REG_STATUS));
+      requests.push_back(request(0, 0, REG_SKEW_WINDOW));
+      requests.push_back(request(0, 0, REG_SLICE_ENABLE));
+      ring_access(requests, values, release_edge + 3);
+      if ((values[0] & ~STATUS_APPLY_BUSY) !== (STATUS_RING_RESET_SEEN | STATUS_CONFIG_VALID))
+        sb.error($sformatf("top STATUS %h after a ring reset %0d ring cycles after the D0 of an APPLY", values[0], step));
+      if (values[0] & STATUS_APPLY_BUSY) busy++;
+      if (values[1] !== 16'h0078 || values[2] !== 16'h00FF)
+        sb.error($sformatf("SKEW_WINDOW %h and SLICE_ENABLE %h after a ring reset", values[1], values[2]));
+      wait_status_clear(9'h001, STATUS_APPLY_BUSY, "handshake after a ring reset");
+      core_period_ns = period_ns;
+
+      window_outcome(40, lag, 8'h7F, before_arrived, before_close);
+      window_outcome(16, lag, 8'h3F, held_arrived, held_close);
+      wait_read(stream, 3, 0, 6000);
+      arrived = sb.last("align").slices;
+      close = int'(first_word_cycle - epoch_start - close_base);
+      enabled = 8'hFF;
+      if (arrived === before_arrived && close == before_close) begin
+        kept++;
+        enabled = 8'h7F;
+        outcomes = {outcomes, " kept"};
+      end
+      else if (arrived === held_arrived && close == held_close) begin
+        loaded++;
+        enabled = 8'h3F;
+        outcomes = {outcomes, " loaded"};
+      end
+      else begin
+        outcomes = {outcomes, " neither"};
+        sb.error($sformatf("step %0d: slices %02h aligned with the window closed at count %0d after an APPLY met a ring reset, expected %02h at %0d (before) or %02h at %0d (held)",
+                           step, arrived, close, before_arrived, before_close, held_arrived, held_close));
+      end
+      wait_read(stream, 3, 300, 3000);
+      snapshot(9'h001);
+      add_check(0, REG_ACTIVE, {8'h01, arrived}, 16'hFFFF, "ACTIVE after an APPLY met a ring reset");
+      add_check(0, REG_SKEW_ERROR, {8'h00, enabled & ~arrived}, 16'hFFFF, "SKEW_ERROR after an APPLY met a ring reset");
+      run_checks();
+    end
+    $display("BENCH NOTE applies at a slow core clock met by a ring reset:%s, APPLY_BUSY in the first access after %0d of them",
+             outcomes, busy);
+    if (kept == 0 || loaded == 0)
+      sb.error($sformatf("%0d of %0d applies kept the configuration before; the ring resets do not straddle the load", kept, SLOW_APPLY_STEPS));
+  endtask
+
+  // Join at frame 259 of late-locking slices, with every input valid every cycle and every
+  // slot kept. The reads resume with the frame start exactly 256 frames after the alignment
+  // would have resumed them under the same window, and stop for at most W + 3 cycles.
+  task automatic check_join(frm_stream stream, int window, int lag [SLICES], logic [7:0] late, string what,
+                            output longint longest);
+    logic [7:0] arrived;
+    int close;
+    int joins;
+    longint resumed;
+    window_outcome(window, lag, 8'hFF, arrived, close);
+    joins = sb.count("join");
+    sb.may_join = late;
+    wait_read(stream, 258, 800, 300000);
+    gap_longest = 0;
+    gap_run = 0;
+    gap_end = 0;
+    gap_watch = 1;
+    wait_read(stream, 259, 200, 3000);
+    gap_watch = 0;
+    longest = gap_longest;
+    if ((arrived & late) != 0) expect_event("join", 259, arrived & late, what);
+    else if (sb.count("join") != joins) sb.error($sformatf("%s: a slice joined, none expected", what));
+    resumed = gap_end - epoch_start - 256 * FRAME_WORDS;
+    $display("BENCH NOTE %s: the dense output stopped for %0d cycles, at most %0d", what, gap_longest, window + 3);
+    if (gap_longest > window + 3)
+      sb.error($sformatf("%s: the dense output stopped for %0d cycles, more than W + 3 = %0d", what, gap_longest, window + 3));
+    if (resumed != close_base + close)
+      sb.error($sformatf("%s: reads resumed %0d cycles after the streams start less 256 frames, expected %0d (window closed at count %0d)",
+                         what, resumed, close_base + close, close));
+    snapshot(9'h001);
+    add_check(0, REG_ACTIVE, {8'h01, arrived}, 16'hFFFF, what);
+    add_check(0, REG_SKEW_ERROR, {8'h00, ~arrived}, 16'hFFFF, what);
+    add_check(0, REG_ALIGN_COUNT, (arrived & late) != 0 ? 16'd2 : 16'd1, 16'hFFFF, what);
+    run_checks();
+  endtask
+
+  // Join under a window of 16, loaded before a ring reset alone in mid-traffic. SKEW_WINDOW
+  // reads 120 in the first access after the release and is then written with 100, and the
+  // join still uses 16. Slice 0 aligns alone and stays the only active slice until the
+  // join. Then a join under 120 from a fresh alignment, where slice 0 is the only
+  // candidate and comes too late, so that the window runs its full length.
+  task automatic window_joins(output longint stop_narrow, output longint stop_wide);
+    frm_stream stream;
+    int lag [SLICES];
+    ring_request_t requests[$];
+    logic [15:0] values[$];
+    longint release_edge;
+
+    reg_write(0, REG_SKEW_WINDOW, 16'd16);
+    reset_epoch();
+    lag = '{0, 12, 16, 18, 20, 2, 124, 40};
+    window_epoch(lag, 8'hFE, stream);
+    check_window(stream, 16, lag, 8'h01, "alignment of slice 0 alone before the join under 16");
+
+    @(negedge ring_clk);
+    ring_rst_n = 1'b0;
+    repeat (4) @(negedge ring_clk);
+    ring_rst_n = 1'b1;
+    release_edge = ring_edge;
+    requests.push_back(request(0, 0, REG_SKEW_WINDOW));
+    requests.push_back(request(0, 0, REG_STATUS));
+    requests.push_back(request(1, 0, REG_SKEW_WINDOW, 16'd100));
+    ring_access(requests, values, release_edge + 3);
+    if (values[0] !== 16'h0078) sb.error($sformatf("SKEW_WINDOW %h in the first access after a ring reset", values[0]));
+    if (values[1] !== (STATUS_RING_RESET_SEEN | STATUS_CONFIG_VALID)) sb.error($sformatf("STATUS %h after a ring reset", values[1]));
+    check_join(stream, 16, lag, 8'hFE, "join under 16 kept through a ring reset", stop_narrow);
+    expect_top(REG_SKEW_WINDOW, 16'd100, "SKEW_WINDOW written before the join");
+
+    reg_write(0, REG_SKEW_WINDOW, 16'd120);
+    reset_epoch();
+    lag = '{122, 0, 0, 0, 0, 0, 0, 0};
+    window_epoch(lag, 8'h01, stream);
+    check_window(stream, 120, lag, 8'hFE, "alignment before the join under 120");
+    check_join(stream, 120, lag, 8'h01, "join under 120", stop_wide);
+  endtask
+
+  task automatic test_skew_window();
+    longint stop_narrow;
+    longint stop_wide;
+    set_gaps(1, 0);
+    window_register_edges();
+    window_alignments();
+    window_meets_apply();
+    ring_reset_meets_slow_apply();
+    window_joins(stop_narrow, stop_wide);
+    $display("BENCH NOTE longest stops of the dense output at a join: %0d cycles under 16, %0d under 120", stop_narrow, stop_wide);
+  endtask
+
   // ---------------------------------------------------------------- main
 
   initial begin
@@ -2297,6 +2803,7 @@ module bartin_frm_tb;
       "omfi": limit_ns = 300000.0;
       "relock": limit_ns = 560000.0;
       "offsets": limit_ns = 160000.0;
+      "skew_window": limit_ns = 1000000.0;
       default: limit_ns = 80000.0;
     endcase
     fork
@@ -2331,6 +2838,7 @@ module bartin_frm_tb;
       "snapshots": test_snapshots();
       "ring_reset_busy": test_ring_reset_busy();
       "reset_requests": test_reset_requests();
+      "skew_window": test_skew_window();
       default: sb.error($sformatf("unknown test %s", test_name));
     endcase
 
