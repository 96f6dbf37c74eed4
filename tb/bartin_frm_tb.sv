// Self-checking top-level testbench of bartin_frm.
// Each slice input carries frames from the reference model at a chosen byte
// offset, skew and valid pattern. Every dense word is matched in order against
// the model's reads, the lane order and markers are checked every cycle, and the
// register ring is driven by a master that checks every reply. +test selects the
// scenario and +period_ns sets the core clock.
`timescale 1ns/1ps
module bartin_frm_tb;
  import frm_model_pkg::*;
  import bartin_frm_tb_pkg::*;

  // top node registers
  localparam int REG_ID = 8'h00;
  localparam int REG_SLICE_ENABLE = 8'h01;
  localparam int REG_CONTROL = 8'h02;
  localparam int REG_STATUS = 8'h03;
  localparam int REG_ACTIVE = 8'h04;
  localparam int REG_SKEW_ERROR = 8'h05;
  localparam int REG_MISALIGN = 8'h06;
  localparam int REG_LEFT = 8'h07;
  localparam int REG_EVENTS = 8'h08;
  localparam int REG_ALIGN_COUNT = 8'h09;
  localparam int REG_WORDS_HI = 8'h0A;
  localparam int REG_WORDS_LO = 8'h0B;
  localparam int REG_SLOT_MAP = 8'h10;

  // slice node registers
  localparam int REG_ALARMS = 8'h04;
  localparam int REG_BIP_ERRORS = 8'h05;
  localparam int REG_OOF_COUNT = 8'h06;
  localparam int REG_FRAME_COUNT = 8'h07;
  localparam int REG_OFFSET = 8'h08;

  localparam logic [15:0] CONTROL_APPLY = 16'h0001;
  localparam logic [15:0] CONTROL_REALIGN = 16'h0002;
  localparam logic [15:0] CONTROL_SNAPSHOT = 16'h0004;

  localparam logic [15:0] STATUS_APPLY_BUSY = 16'h0001;
  localparam logic [15:0] STATUS_APPLY_REFUSED = 16'h0002;
  localparam logic [15:0] STATUS_SNAP_BUSY = 16'h0004;
  localparam logic [15:0] STATUS_SNAP_REFUSED = 16'h0008;
  localparam logic [15:0] STATUS_CORE_RESET_SEEN = 16'h0010;
  localparam logic [15:0] STATUS_RING_RESET_SEEN = 16'h0020;
  localparam logic [15:0] STATUS_CORE_IN_RESET = 16'h0040;
  localparam logic [15:0] STATUS_CONFIG_VALID = 16'h0080;

  localparam logic [8:0] ALL_NODES = 9'h1FF;
  localparam logic [8:0] SLICE_NODES = 9'h1FE;

  // Ring-cycle sweeps of test=snapshots and test=resets. Each step moves a request or
  // a release one ring cycle later, and each sweep checks that it met both outcomes.
  localparam int SNAPSHOT_STEPS = 8;
  localparam int SNAPSHOT_LEAD = 130;
  localparam int RESET_STEPS = 10;
  localparam int RESET_FIRST_EDGE = 4;
  localparam int JOINT_STEPS = 10;
  localparam int JOINT_FIRST_EDGE = 8;

  // Sweeps of test=ring_reset_busy and test=reset_requests. A ring reset or the fall of
  // rst_n moves one ring cycle at a time against a packet, or an APPLY moves against the
  // end of CORE_IN_RESET. Offsets count ring cycles after the header or the D0 of the
  // packet at its node.
  localparam int CUT_STEPS = 9;
  localparam int RING_APPLY_STEPS = 7;
  localparam int RING_SNAPSHOT_STEPS = 7;
  localparam int RELOAD_STEPS = 10;
  localparam int RELOAD_FIRST_EDGE = 2;
  localparam int FALL_STEPS = 10;
  localparam int FALL_FIRST = -3;

  // clocks and resets
  real period_ns;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  longint cycle = 0;
  longint ring_edge = 0;
  int release_edges = 0;
  int fall_edges = 0;
  int since_fall = 0;
  int ring_reset_edges = 0;

  // ports
  logic [127:0] fec_data [SLICES];
  logic fec_valid [SLICES];
  logic [1023:0] dense_data;
  logic [7:0] dense_valid;
  logic [7:0] dense_oh;
  logic [7:0] dense_first;
  logic [8:0] ring_in = '0;
  logic [8:0] ring_out;
  logic [99:0] scan_out;

  bartin_frm dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .fec_data_0  (fec_data[0]),
    .fec_valid_0 (fec_valid[0]),
    .fec_data_1  (fec_data[1]),
    .fec_valid_1 (fec_valid[1]),
    .fec_data_2  (fec_data[2]),
    .fec_valid_2 (fec_valid[2]),
    .fec_data_3  (fec_data[3]),
    .fec_valid_3 (fec_valid[3]),
    .fec_data_4  (fec_data[4]),
    .fec_valid_4 (fec_valid[4]),
    .fec_data_5  (fec_data[5]),
    .fec_valid_5 (fec_valid[5]),
    .fec_data_6  (fec_data[6]),
    .fec_valid_6 (fec_valid[6]),
    .fec_data_7  (fec_data[7]),
    .fec_valid_7 (fec_valid[7]),
    .dense_data  (dense_data),
    .dense_valid (dense_valid),
    .dense_oh    (dense_oh),
    .dense_first (dense_first),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .scan_clk    (scan_clk),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (100'b0),
    .scan_out    (scan_out)
  );

  dense_scoreboard sb;
  string test_name;

  // core clock from +period_ns, ring clock 100 MHz with an unrelated phase
  initial begin
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8889;
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) core_clk = 1'b1;
      #(high_ns) core_clk = 1'b0;
    end
  end

  initial begin
    #3.7;
    forever #5 ring_clk = ~ring_clk;
  end

  // core_reset restarts since_fall at the fall of rst_n. It counts on through the rise,
  // so that edge 9 after the fall is found after a short pulse too.
  always @(posedge core_clk) begin
    cycle++;
    since_fall++;
    if (rst_n) begin
      release_edges++;
      fall_edges = 0;
    end
    else begin
      release_edges = 0;
      fall_edges++;
    end
  end

  always @(posedge ring_clk) begin
    ring_edge++;
    if (ring_rst_n) ring_reset_edges = 0;
    else ring_reset_edges++;
  end

  // ---------------------------------------------------------------- slice inputs

  frm_stream drive_stream [SLICES];
  int drive_prefix [SLICES];
  longint drive_index [SLICES];
  longint drive_start [SLICES];
  longint junk_until [SLICES];
  bit junk_fas = 0;
  bit drive_on [SLICES];
  bit drive_stopped [SLICES];
  longint drive_taken [SLICES];
  longint pause_from = 0;
  longint pause_until = 0;
  int gap_block = 1;
  int gap_miss = 0;
  bit gap_common = 0;
  logic [31:0] gap_mask [SLICES + 1];
  int gap_phase [SLICES + 1];

  initial begin
    for (int s = 0; s < SLICES; s++) begin
      drive_stream[s] = null;
      drive_prefix[s] = 0;
      drive_index[s] = 0;
      drive_start[s] = 0;
      junk_until[s] = 0;
      drive_on[s] = 0;
      drive_stopped[s] = 0;
      drive_taken[s] = 0;
      fec_valid[s] = 1'b0;
      fec_data[s] = '0;
    end
    for (int s = 0; s <= SLICES; s++) begin
      gap_mask[s] = '0;
      gap_phase[s] = 0;
    end
  end

  function automatic word_t random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // gap pattern: gap_miss idle cycles at random places in every block of gap_block;
  // pattern SLICES is the one that every slice shares when the gaps are common
  function automatic bit gap_take(int slice);
    if (gap_phase[slice] == 0) begin
      gap_mask[slice] = '0;
      for (int k = 0; k < gap_miss; k++) begin
        int place;
        do place = $urandom_range(gap_block - 1, 0); while (gap_mask[slice][place]);
        gap_mask[slice][place] = 1'b1;
      end
    end
    gap_take = !gap_mask[slice][gap_phase[slice]];
    gap_phase[slice] = (gap_phase[slice] + 1) % gap_block;
  endfunction

  always @(negedge core_clk) begin
    bit common_take;
    common_take = gap_common ? gap_take(SLICES) : 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      fec_valid[s] = 1'b0;
      fec_data[s] = random_word();
      if (cycle < junk_until[s]) begin
        fec_valid[s] = 1'b1;
        if (junk_fas) fec_data[s][47:0] = FAS;
      end
      else if (drive_on[s] && cycle >= drive_start[s] && !(cycle >= pause_from && cycle < pause_until)) begin
        if (gap_common ? common_take : gap_take(s)) begin
          if (!drive_stopped[s]) begin
            fec_valid[s] = 1'b1;
            fec_data[s] = drive_stream[s].input_word(s, drive_prefix[s], drive_index[s]);
          end
          drive_index[s]++;
        end
      end
      if (fec_valid[s] && rst_n && release_edges >= 10) drive_taken[s]++;
    end
  end

  // start a stream whose frames sit at byte 'offset' of the slice's 32-byte words
  function automatic void start_stream(int slice, frm_stream stream, int offset, int delay);
    drive_stream[slice] = stream;
    drive_prefix[slice] = wrap(offset - 16 * int'(drive_taken[slice] % 2), 32);
    drive_index[slice] = 0;
    drive_start[slice] = cycle + delay;
    drive_stopped[slice] = 0;
    gap_phase[slice] = 0;
    drive_on[slice] = 1;
  endfunction

  // every input idle for 'length' cycles, the streams resume where they stopped
  task automatic pause_inputs(int length);
    @(negedge core_clk);
    pause_from = cycle;
    pause_until = cycle + length;
    wait_cycles(length + 1);
  endtask

  function automatic void stop_all_inputs();
    for (int s = 0; s < SLICES; s++) drive_on[s] = 0;
  endfunction

  function automatic void set_gaps(int block, int miss, bit common = 0);
    gap_block = block;
    gap_miss = miss;
    gap_common = common;
    for (int s = 0; s <= SLICES; s++) gap_phase[s] = 0;
  endfunction

  // ---------------------------------------------------------------- dense output

  bit monitor_on = 0;
  bit flow_expected = 0;
  int lane = 0;
  longint words_out = 0;
  longint words_in_fall = 0;
  longint last_word_cycle = 0;
  bit stall_reported = 0;

  // last stop of the dense output: its length and the read that ended it
  int idle_cycles = 0;
  int stop_length = 0;
  longint stop_index = -1;

  function automatic logic [7:0] lane_run(int first_lane, int count);
    logic [15:0] run;
    run = ((16'd1 << count) - 16'd1) << first_lane;
    return run[7:0] | run[15:8];
  endfunction

  // the dense output is idle from edge 9 after the fall of rst_n to edge 10 after its rise
  function automatic bit dense_in_reset();
    return since_fall >= 9 && (!rst_n || release_edges <= 10);
  endfunction

  always @(negedge core_clk) begin
    if (sb != null) sb.cycle = cycle;
    if (monitor_on && dense_in_reset()) begin
      if ({dense_valid, dense_oh, dense_first} !== '0)
        sb.error($sformatf("dense_valid %b oh %b first %b while the core family is in reset (%0d edges after the %s of rst_n)",
                           dense_valid, dense_oh, dense_first, rst_n ? release_edges : fall_edges, rst_n ? "rise" : "fall"));
    end
    else if (monitor_on) begin
      int count;
      count = $countones(dense_valid);
      if ($isunknown({dense_valid, dense_oh, dense_first}))
        sb.error($sformatf("X on dense_valid %b oh %b first %b", dense_valid, dense_oh, dense_first));
      if (dense_valid != lane_run(lane, count))
        sb.error($sformatf("lane order broken: dense_valid %b, next lane %0d", dense_valid, lane));
      if ((dense_oh & ~dense_valid) != 0 || (dense_first & ~dense_valid) != 0)
        sb.error($sformatf("markers on idle lanes: valid %b oh %b first %b", dense_valid, dense_oh, dense_first));
      for (int k = 0; k < 8; k++)
        if (dense_valid[k] && $isunknown(dense_data[128*k +: 128])) sb.error($sformatf("X on dense lane %0d", k));
      if (count == 0) idle_cycles++;
      else begin
        if (idle_cycles > 0 && sb.running) begin
          stop_length = idle_cycles;
          stop_index = sb.read_index();
        end
        idle_cycles = 0;
      end
      for (int k = 0; k < count; k++) begin
        int at;
        at = (lane + k) % 8;
        sb.push(dense_data[128*at +: 128], dense_oh[at], dense_first[at]);
      end
      lane = (lane + count) % 8;
      words_out += count;
      if (since_fall <= 8) words_in_fall += count;
      if (count > 0) last_word_cycle = cycle;
      sb.step();
      if (flow_expected && sb.running && cycle - last_word_cycle > 600 && !stall_reported) begin
        sb.error("dense output stalled for 600 cycles while the active set runs");
        stall_reported = 1;
      end
    end
  end

  // ---------------------------------------------------------------- register ring master

  typedef struct {
    bit write;
    int hop;
    int address;
    logic [15:0] data;
    logic [1:0] reserved;
  } ring_request_t;

  typedef struct {
    logic [8:0] header;
    logic [7:0] body [3];
    int length;
    longint taken_edge;
  } ring_reply_t;

  typedef struct {
    longint taken_edge;
    logic [8:0] symbol;
  } ring_symbol_t;

  ring_reply_t replies[$];
  ring_reply_t open_reply;
  bit reply_open = 0;

  // symbols without a header that must leave ring_out after the given ring edges
  ring_symbol_t bare_symbols[$];

  // Ring_out is 0 from edge 1 of a ring reset. At power-up ring_rst_n has no falling
  // edge, so the synchronizer first resets at edge 1 and ring_out at edge 2.
  always @(negedge ring_clk) begin
    while (bare_symbols.size() > 0 && bare_symbols[0].taken_edge < ring_edge) begin
      sb.error($sformatf("symbol %h did not leave ring_out after ring edge %0d", bare_symbols[0].symbol, bare_symbols[0].taken_edge));
      void'(bare_symbols.pop_front());
    end
    if (!ring_rst_n) begin
      reply_open = 0;
      if (ring_reset_edges >= (ring_edge == ring_reset_edges ? 2 : 1) && ring_out !== 9'd0)
        sb.error($sformatf("ring_out %h at edge %0d of the ring reset", ring_out, ring_reset_edges));
    end
    else if (ring_out[8]) begin
      if (reply_open) replies.push_back(open_reply);
      open_reply.header = ring_out;
      open_reply.length = 0;
      open_reply.taken_edge = ring_edge;
      reply_open = 1;
    end
    else if (reply_open) begin
      open_reply.body[open_reply.length] = ring_out[7:0];
      open_reply.length++;
      if (open_reply.length == 3) begin
        replies.push_back(open_reply);
        reply_open = 0;
      end
    end
    else if (ring_out !== 9'd0 && sb != null) begin
      if (bare_symbols.size() > 0 && bare_symbols[0].taken_edge == ring_edge && bare_symbols[0].symbol === ring_out)
        void'(bare_symbols.pop_front());
      else
        sb.error($sformatf("stray ring symbol %h", ring_out));
    end
  end

  function automatic logic [8:0] header_symbol(ring_request_t request);
    return {1'b1, request.write, 1'b0, request.reserved, 4'(request.hop)};
  endfunction

  function automatic void packet_symbols(ring_request_t request, output logic [8:0] symbols[$]);
    symbols = '{header_symbol(request), {1'b0, 8'(request.address)}, {1'b0, request.data[15:8]}, {1'b0, request.data[7:0]}};
  endfunction

  // send symbols back to back; the first symbol is taken at ring edge 'at_edge' when given
  task automatic ring_send(input logic [8:0] symbols[$], input longint at_edge, output longint header_edges[$]);
    header_edges.delete();
    @(negedge ring_clk);
    if (at_edge > 0) begin
      while (ring_edge < at_edge - 1) @(negedge ring_clk);
      if (ring_edge != at_edge - 1) sb.error("ring master missed its start edge");
    end
    foreach (symbols[i]) begin
      if (i > 0) @(negedge ring_clk);
      ring_in = symbols[i];
      if (symbols[i][8]) header_edges.push_back(ring_edge + 1);
    end
    @(negedge ring_clk);
    ring_in = '0;
  endtask

  task automatic ring_collect(input int count, output ring_reply_t got[$]);
    int waited;
    waited = 0;
    while (replies.size() < count && waited < 40) begin
      @(negedge ring_clk);
      waited++;
    end
    got = replies;
    replies.delete();
    if (got.size() != count) sb.error($sformatf("ring returned %0d packets, %0d sent", got.size(), count));
  endtask

  function automatic ring_request_t request(bit write, int hop, int address, logic [15:0] data = 16'h5AA5);
    ring_request_t r;
    r.write = write;
    r.hop = hop;
    r.address = address;
    r.data = data;
    r.reserved = 2'b00;
    return r;
  endfunction

  // Ring jobs run in one server process and read-position waits in another.
  // The simulator copies a timed task into every caller, so the callers only
  // post a job and wait for it.
  typedef enum {JOB_ACCESS, JOB_NODES, JOB_POLL, JOB_CHECK} job_kind_t;

  typedef struct {
    int hop;
    int address;
    logic [15:0] expected;
    logic [15:0] mask;
    string what;
  } reg_check_t;

  job_kind_t job_kind = JOB_ACCESS;
  ring_request_t job_requests[$];
  logic [15:0] job_data[$];
  logic [15:0] job_values [9];
  logic [8:0] job_nodes = '0;
  int job_address = 0;
  logic [15:0] job_bits = '0;
  logic [15:0] job_want = '0;
  string job_what = "";
  reg_check_t job_checks[$];
  longint job_edge = 0;
  bit job_busy = 0;

  task automatic ring_job();
    job_busy = 1;
    wait (!job_busy);
  endtask

  task automatic ring_access(input ring_request_t requests[$], output logic [15:0] data[$], input longint at_edge = 0);
    job_kind = JOB_ACCESS;
    job_requests = requests;
    job_edge = at_edge;
    ring_job();
    data = job_data;
  endtask

  // requests of the job's next ring burst
  function automatic void job_burst(output ring_request_t requests[$]);
    requests.delete();
    case (job_kind)
      JOB_ACCESS: requests = job_requests;
      JOB_CHECK: foreach (job_checks[i]) requests.push_back(request(0, job_checks[i].hop, job_checks[i].address));
      default: for (int h = 0; h < 9; h++) if (job_nodes[h]) requests.push_back(request(0, h, job_kind == JOB_POLL ? REG_STATUS : job_address));
    endcase
  endfunction

  // results of a burst; 1 when the job is done
  function automatic bit job_result(logic [15:0] data[$]);
    int next;
    bit busy;
    job_data = data;
    case (job_kind)
      JOB_ACCESS: return 1;
      JOB_CHECK: begin
        foreach (job_checks[i])
          if (i < data.size() && (data[i] & job_checks[i].mask) !== (job_checks[i].expected & job_checks[i].mask))
            sb.error($sformatf("%s: node %0d register %h reads %h, expected %h (mask %h)", job_checks[i].what,
                               job_checks[i].hop, job_checks[i].address, data[i], job_checks[i].expected, job_checks[i].mask));
        job_checks.delete();
        return 1;
      end
      default: begin
        next = 0;
        busy = 0;
        for (int h = 0; h < 9; h++) begin
          job_values[h] = '0;
          if (job_nodes[h] && next < data.size()) begin
            job_values[h] = data[next];
            if ((data[next] & job_bits) != job_want) busy = 1;
            next++;
          end
        end
        return job_kind == JOB_NODES || !busy;
      end
    endcase
  endfunction

  // every reply is checked and read data returned in order
  function automatic void check_replies(ring_request_t requests[$], ring_reply_t got[$], longint edges[$], output logic [15:0] data[$]);
    data.delete();
    foreach (requests[i]) begin
      logic [8:0] expected;
      logic [15:0] value;
      bit served;
      if (i >= got.size()) begin
        data.push_back('x);
        continue;
      end
      served = requests[i].hop <= 8;
      expected = {1'b1, requests[i].write, served, requests[i].reserved, 4'(requests[i].hop - 9)};
      value = {got[i].body[1], got[i].body[2]};
      if (got[i].header !== expected)
        sb.error($sformatf("ring reply header %h, expected %h (hop %0d address %h)", got[i].header, expected, requests[i].hop, requests[i].address));
      if (got[i].length != 3 || got[i].body[0] !== 8'(requests[i].address))
        sb.error($sformatf("ring reply to hop %0d address %h malformed", requests[i].hop, requests[i].address));
      if (got[i].taken_edge != edges[i] + 8)
        sb.error($sformatf("ring packet took %0d ring cycles through the ring, expected 9", got[i].taken_edge - edges[i] + 1));
      if ((requests[i].write || !served) && value !== requests[i].data)
        sb.error($sformatf("ring packet data changed from %h to %h (hop %0d)", requests[i].data, value, requests[i].hop));
      data.push_back(value);
    end
  endfunction

  // packets back to back, polled up to 40 times
  initial begin
    forever begin
      ring_request_t requests[$];
      logic [8:0] symbols[$];
      longint edges[$];
      ring_reply_t got[$];
      logic [15:0] data[$];
      bit done;
      wait (job_busy);
      done = 0;
      for (int tries = 0; tries < 40 && !done; tries++) begin
        job_burst(requests);
        symbols.delete();
        foreach (requests[i]) begin
          symbols.push_back(header_symbol(requests[i]));
          symbols.push_back({1'b0, 8'(requests[i].address)});
          symbols.push_back({1'b0, requests[i].data[15:8]});
          symbols.push_back({1'b0, requests[i].data[7:0]});
        end
        replies.delete();
        ring_send(symbols, tries == 0 ? job_edge : 0, edges);
        ring_collect(requests.size(), got);
        check_replies(requests, got, edges, data);
        done = job_result(data);
      end
      if (!done) sb.error($sformatf("%s still busy after 40 polls", job_what));
      job_busy = 0;
    end
  end

  task automatic reg_write(int hop, int address, logic [15:0] value);
    ring_request_t requests[$];
    logic [15:0] data[$];
    requests.push_back(request(1, hop, address, value));
    ring_access(requests, data);
  endtask

  task automatic reg_read(int hop, int address, output logic [15:0] value);
    ring_request_t requests[$];
    logic [15:0] data[$];
    requests.push_back(request(0, hop, address));
    ring_access(requests, data);
    value = data[0];
  endtask

  function automatic void add_check(int hop, int address, logic [15:0] expected, logic [15:0] mask, string what);
    reg_check_t entry;
    entry.hop = hop;
    entry.address = address;
    entry.expected = expected;
    entry.mask = mask;
    entry.what = what;
    job_checks.push_back(entry);
  endfunction

  // the checks added so far, read in one burst
  task automatic run_checks();
    job_kind = JOB_CHECK;
    job_edge = 0;
    ring_job();
  endtask

  task automatic reg_expect(int hop, int address, logic [15:0] expected, logic [15:0] mask, string what);
    add_check(hop, address, expected, mask, what);
    run_checks();
  endtask

  // read one register at several nodes in one burst
  task automatic reg_read_nodes(logic [8:0] nodes, int address, output logic [15:0] values [9]);
    job_kind = JOB_NODES;
    job_nodes = nodes;
    job_address = address;
    job_edge = 0;
    ring_job();
    values = job_values;
  endtask

  task automatic wait_status_clear(logic [8:0] nodes, logic [15:0] bits, string what, logic [15:0] want = '0);
    job_kind = JOB_POLL;
    job_nodes = nodes;
    job_bits = bits;
    job_want = want;
    job_what = what;
    job_edge = 0;
    ring_job();
  endtask

  task automatic snapshot(logic [8:0] nodes);
    ring_request_t requests[$];
    logic [15:0] data[$];
    for (int h = 0; h < 9; h++) if (nodes[h]) requests.push_back(request(1, h, REG_CONTROL, CONTROL_SNAPSHOT));
    ring_access(requests, data);
    wait_status_clear(nodes, STATUS_SNAP_BUSY, "snapshot");
  endtask

  task automatic wait_config_valid();
    wait_status_clear(9'h001, STATUS_APPLY_BUSY | STATUS_CONFIG_VALID, "configuration load", STATUS_CONFIG_VALID);
  endtask

  // write the configuration registers, then apply it
  task automatic write_config(logic [7:0] enable, logic [159:0] slot_map);
    ring_request_t requests[$];
    logic [15:0] data[$];
    requests.push_back(request(1, 0, REG_SLICE_ENABLE, {8'h00, enable}));
    for (int i = 0; i < 10; i++) requests.push_back(request(1, 0, REG_SLOT_MAP + i, slot_map[16*i +: 16]));
    ring_access(requests, data);
  endtask

  task automatic apply_config(logic [7:0] enable, logic [159:0] slot_map);
    wait_config_valid();
    write_config(enable, slot_map);
    reg_write(0, REG_CONTROL, CONTROL_APPLY);
    sb.apply(enable, slot_map);
    wait_status_clear(9'h001, STATUS_APPLY_BUSY, "apply");
  endtask

  // ---------------------------------------------------------------- sequencing helpers

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  frm_stream wait_stream = null;
  longint wait_target = 0;
  int wait_limit = 0;
  bit wait_busy = 0;

  // wait until the scoreboard has checked the read at (frame, position) of a stream
  task automatic wait_read(frm_stream stream, int frame, int position, int limit = 8000);
    wait_stream = stream;
    wait_target = longint'(frame) * FRAME_WORDS + position;
    wait_limit = limit;
    wait_busy = 1;
    wait (!wait_busy);
  endtask

  initial begin
    forever begin
      bit reached;
      wait (wait_busy);
      reached = 0;
      for (int waited = 0; waited < wait_limit && !reached; waited++) begin
        reached = sb.running && sb.stream == wait_stream && sb.read_index() > wait_target;
        if (!reached) @(negedge core_clk);
      end
      if (!reached)
        sb.error($sformatf("no dense output reached frame %0d word %0d within %0d cycles", wait_target / FRAME_WORDS,
                           wait_target % FRAME_WORDS, wait_limit));
      wait_busy = 0;
    end
  end

  // wait until every driven input has sent word 'position' of frame 'frame'
  task automatic wait_input(int frame, int position, int limit = 20000);
    longint target;
    bit reached;
    target = longint'(frame) * FRAME_WORDS + position;
    reached = 0;
    foreach (drive_index[s])
      if (drive_on[s] && drive_index[s] > target)
        sb.error($sformatf("test sequence late: input of slice %0d already past frame %0d word %0d", s, frame, position));
    for (int waited = 0; waited < limit && !reached; waited++) begin
      reached = 1;
      for (int s = 0; s < SLICES; s++) if (drive_on[s] && drive_index[s] <= target) reached = 0;
      if (!reached) @(negedge core_clk);
    end
    if (!reached) sb.error($sformatf("inputs did not reach frame %0d word %0d within %0d cycles", frame, position, limit));
  endtask

  task automatic wait_mid_frame();
    while (!(sb.running && sb.position >= 200 && sb.position < 500)) @(negedge core_clk);
  endtask

  // everything in flight is gone from edge 9 after the fall, which a pulse of rst_n
  // shorter than 9 cycles reaches only after its rise
  function automatic void drop_at_reset();
    if (since_fall == 9) begin
      sb.reset();
      lane = 0;
    end
  endfunction

  // Core reset held for 'hold' cycles, any width from one. The slices in 'junk_slices' get
  // valid junk until edge 10 and 'stream' from edge 11, its frames at byte 5s mod 32 of
  // their 32-byte words. The monitor goes on checking the dense output against the model
  // through edge 8 after the fall. With 'ring_phase' the release comes just after a rising
  // edge of ring_clk.
  task automatic core_reset(int hold, logic [7:0] junk_slices = '0, frm_stream stream = null, bit ring_phase = 0);
    @(negedge core_clk);
    rst_n = 1'b0;
    since_fall = 0;
    flow_expected = 0;
    words_in_fall = 0;
    stop_all_inputs();
    for (int k = 0; k < hold; k++) begin
      for (int s = 0; s < SLICES; s++) if (junk_slices[s]) junk_until[s] = cycle + 2;
      @(negedge core_clk);
      drop_at_reset();
    end
    if (ring_phase) begin
      @(posedge ring_clk);
      @(negedge core_clk);
    end
    rst_n = 1'b1;
    for (int s = 0; s < SLICES; s++) drive_taken[s] = 0;
    for (int s = 0; s < SLICES; s++)
      if (junk_slices[s]) begin
        junk_until[s] = cycle + 10;
        start_stream(s, stream, 5 * s, 10);
      end
    while (release_edges < 10) begin
      @(negedge core_clk);
      drop_at_reset();
    end
    lane = 0;
    words_out = 0;
    last_word_cycle = cycle;
    stall_reported = 0;
  endtask

  function automatic logic [159:0] random_map(int percent);
    logic [159:0] value;
    for (int i = 0; i < 160; i++) value[i] = $urandom_range(99, 0) < percent;
    return value;
  endfunction

  function automatic frm_stream new_stream(int first_omfi);
    frm_stream stream;
    stream = new($urandom, 253, first_omfi);
    return stream;
  endfunction

  // streams on every slice: offsets and start delays per slice
  task automatic start_all(frm_stream stream, int offsets [SLICES], int delays [SLICES]);
    sb.next_stream = stream;
    $display("BENCH streams at cycle %0d: offsets %p, start delays %p", cycle, offsets, delays);
    for (int s = 0; s < SLICES; s++) start_stream(s, stream, offsets[s], delays[s]);
    flow_expected = 1;
  endtask

  function automatic void expect_event(string kind, int frame, logic [7:0] slices, string what);
    sb_event_t entry;
    entry = sb.last(kind);
    if (entry.frame != frame || entry.slices !== slices)
      sb.error($sformatf("%s: last %s at frame %0d slices %02h, expected frame %0d slices %02h",
                         what, kind, entry.frame, entry.slices, frame, slices));
  endfunction

  task automatic expect_top(int address, logic [15:0] expected, string what);
    reg_expect(0, address, expected, 16'hFFFF, what);
  endtask

  // words counter of the top node against the bench's own count
  task automatic check_word_counter();
    longint earlier;
    longint after;
    logic [15:0] high;
    logic [15:0] low;
    longint counted;
    earlier = words_out;
    snapshot(9'h001);
    after = words_out;
    reg_read(0, REG_WORDS_HI, high);
    reg_read(0, REG_WORDS_LO, low);
    counted = {high, low};
    if (counted + 64 < earlier || counted > after + 64)
      sb.error($sformatf("WORDS %0d outside the %0d to %0d words seen around the snapshot", counted, earlier, after));
  endtask

  // cycle in which a slice's input sends the first byte of a frame, while it has been valid
  // in every cycle since its start
  function automatic longint frame_sent(int slice, int frame);
    return drive_start[slice] + (longint'(frame) * FRAME_WORDS * 16 + drive_prefix[slice]) / 16;
  endfunction

  // cycles from the last input frame start of the alignment at 'frame' to its first dense word
  function automatic longint align_delay(logic [7:0] slices, int frame);
    sb_event_t aligned;
    longint last_sent;
    aligned = sb.last("align");
    last_sent = 0;
    for (int s = 0; s < SLICES; s++) if (slices[s] && frame_sent(s, frame) > last_sent) last_sent = frame_sent(s, frame);
    return aligned.cycle - last_sent;
  endfunction

  // ---------------------------------------------------------------- tests

  // Every byte offset: four epochs of eight slices, each epoch after a loss of input.
  // Where the 32-byte word of the first FAS has room, a second FAS follows 9 bytes
  // after the true one, and the lower offset must win.
  task automatic test_offsets();
    int blocks [4] = '{8, 16, 4, 16};
    int misses [4] = '{1, 1, 1, 3};
    logic [15:0] values [9];
    logic [15:0] frames_before [9];
    logic [15:0] bip_before [9];
    logic [7:0] doubled;
    int oof_expected;
    oof_expected = 0;
    for (int h = 0; h < 9; h++) frames_before[h] = '0;
    for (int phase = 0; phase < 4; phase++) begin
      frm_stream stream;
      int offsets [SLICES];
      int delays [SLICES];
      stream = new_stream($urandom_range(19, 0));
      doubled = '0;
      for (int s = 0; s < SLICES; s++) begin
        offsets[s] = (8 * phase + 5 * s) % 32;
        delays[s] = $urandom_range(40, 0);
        if (offsets[s] + 9 < 32) begin
          stream.plant_fas(s, 0, 9);
          doubled[s] = 1'b1;
        end
        case (phase)
          0: begin
            stream.error_fas(s, 6, 9);
            stream.error_fas(s, 11, 15);
          end
          1: begin
            stream.error_mfas(s, 9, 12);
            stream.error_mfas(s, 14, 18);
            stream.error_mfas(s, 20, 20);
          end
          2: stream.bip_bad_frame[s] = 10;
          default: ;
        endcase
      end
      set_gaps(blocks[phase], misses[phase]);
      start_all(stream, offsets, delays);
      wait_read(stream, 3, 0, 6000);
      expect_event("align", 3, 8'hFF, "alignment");

      // slices with two FAS in their first word pass as many frames as the others
      wait_read(stream, 4, 250, 3000);
      snapshot(SLICE_NODES);
      reg_read_nodes(SLICE_NODES, REG_FRAME_COUNT, values);
      for (int s = 1; s < SLICES; s++)
        if (16'(values[s + 1] - frames_before[s + 1]) !== 16'(values[1] - frames_before[1]))
          sb.error($sformatf("epoch %0d: %0d frames passed by slice %0d and %0d by slice 0 (two FAS in the first word of slices %02h)",
                             phase, 16'(values[s + 1] - frames_before[s + 1]), s, 16'(values[1] - frames_before[1]), doubled));
      reg_read_nodes(SLICE_NODES, REG_ALARMS, values);
      for (int s = 0; s < SLICES; s++)
        if (values[s + 1][1:0] !== 2'b11 || (phase == 0 && values[s + 1][4] !== 1'b0))
          sb.error($sformatf("slice %0d ALARMS %h in epoch %0d", s, values[s + 1], phase));
      wait_read(stream, 4, 900, 3000);

      snapshot(SLICE_NODES);
      reg_read_nodes(SLICE_NODES, REG_OFFSET, values);
      for (int s = 0; s < SLICES; s++)
        if ((values[s + 1] & 16'h001F) !== 16'(offsets[s]))
          sb.error($sformatf("slice %0d OFFSET %h, expected %0d", s, values[s + 1], offsets[s]));
      reg_read_nodes(SLICE_NODES, REG_ALARMS, values);
      for (int s = 0; s < SLICES; s++)
        if (values[s + 1][1:0] !== 2'b11 || (phase == 0 && values[s + 1][4] !== 1'b0))
          sb.error($sformatf("slice %0d ALARMS %h in epoch %0d", s, values[s + 1], phase));
      reg_read_nodes(SLICE_NODES, REG_OOF_COUNT, values);
      for (int s = 0; s < SLICES; s++)
        if (values[s + 1] !== 16'(oof_expected)) sb.error($sformatf("slice %0d OOF_COUNT %0d, expected %0d", s, values[s + 1], oof_expected));
      if (phase == 0) begin
        reg_read_nodes(SLICE_NODES, REG_BIP_ERRORS, values);
        for (int s = 0; s < SLICES; s++)
          if (values[s + 1] !== 16'h0) sb.error($sformatf("slice %0d BIP_ERRORS %0d", s, values[s + 1]));
      end

      case (phase)
        0: offsets_fas_errors(stream, oof_expected);
        1: offsets_mfas_errors(stream);
        2: begin
          // SM BIP-8 of frame 10 wrong on every slice
          wait_input(9, 100);
          snapshot(SLICE_NODES);
          reg_read_nodes(SLICE_NODES, REG_BIP_ERRORS, bip_before);
          wait_input(11, 300);
          snapshot(SLICE_NODES);
          reg_read_nodes(SLICE_NODES, REG_BIP_ERRORS, values);
          for (int s = 0; s < SLICES; s++)
            if (16'(values[s + 1] - bip_before[s + 1]) !== 16'd1)
              sb.error($sformatf("slice %0d BIP_ERRORS went from %0d to %0d over one errored SM BIP-8", s, bip_before[s + 1], values[s + 1]));
          reg_read_nodes(SLICE_NODES, REG_ALARMS, values);
          for (int s = 0; s < SLICES; s++)
            if (values[s + 1][4] !== 1'b1) sb.error($sformatf("slice %0d ALARMS %h after a BIP error", s, values[s + 1]));
        end
        default: ;
      endcase

      // loss of input on every slice; the frame counts stand still until the next epoch
      for (int s = 0; s < SLICES; s++) sb.allow_leave(s, sb.read_index());
      stop_all_inputs();
      flow_expected = 0;
      wait_cycles(150);
      snapshot(ALL_NODES);
      expect_top(REG_ACTIVE, 0, "ACTIVE after loss of input on every slice");
      reg_read_nodes(SLICE_NODES, REG_ALARMS, values);
      for (int s = 0; s < SLICES; s++)
        if (values[s + 1][5] !== 1'b1) sb.error($sformatf("slice %0d ALARMS %h after loss of input in epoch %0d", s, values[s + 1], phase));
      reg_read_nodes(SLICE_NODES, REG_FRAME_COUNT, frames_before);
      sb.stop();
      oof_expected++;
    end
    snapshot(9'h001);
    expect_top(REG_ALIGN_COUNT, 4, "ALIGN_COUNT after four epochs");
    expect_top(REG_ACTIVE, 0, "ACTIVE after loss of input");
  endtask

  // Errored FAS in frames 6 to 9 keep SYNC, the fifth in frames 11 to 15 takes every
  // slice out of frame. The slices regain SYNC before the epoch ends.
  task automatic offsets_fas_errors(frm_stream stream, inout int oof_expected);
    logic [15:0] values [9];
    wait_read(stream, 12, 300, 9000);
    snapshot(SLICE_NODES);
    reg_read_nodes(SLICE_NODES, REG_ALARMS, values);
    for (int s = 0; s < SLICES; s++)
      if (values[s + 1][2:0] !== 3'b011) sb.error($sformatf("slice %0d ALARMS %h after four errored FAS", s, values[s + 1]));
    if (sb.count("leave") != 0) sb.error("a slice left after four errored FAS");

    // the frame with the fifth errored FAS is not passed on
    for (int s = 0; s < SLICES; s++) sb.allow_leave(s, 14 * FRAME_WORDS + 800);
    flow_expected = 0;
    wait_input(18, 500);
    sb.stop();
    snapshot(ALL_NODES);
    expect_top(REG_ACTIVE, 16'h0000, "ACTIVE after every slice went out of frame");
    expect_top(REG_LEFT, 16'h00FF, "LEFT after every slice went out of frame");
    reg_read_nodes(SLICE_NODES, REG_ALARMS, values);
    for (int s = 0; s < SLICES; s++)
      if (values[s + 1][2:0] !== 3'b111) sb.error($sformatf("slice %0d ALARMS %h after out of frame and SYNC again", s, values[s + 1]));
    oof_expected++;
    reg_read_nodes(SLICE_NODES, REG_OOF_COUNT, values);
    for (int s = 0; s < SLICES; s++)
      if (values[s + 1] !== 16'(oof_expected)) sb.error($sformatf("slice %0d OOF_COUNT %0d, expected %0d", s, values[s + 1], oof_expected));
  endtask

  // Wrong MFAS in frames 9 to 12 fail the frame-start check but keep multiframe
  // alignment; five in frames 14 to 18 lose it. With a wrong MFAS in frame 20 as
  // well, frames 21 and 22 are the first consecutive pair that regains it.
  task automatic offsets_mfas_errors(frm_stream stream);
    logic [15:0] values [9];
    for (int s = 0; s < SLICES; s++) sb.allow_leave(s, 9 * FRAME_WORDS);
    flow_expected = 0;
    wait_input(15, 300);
    sb.stop();
    snapshot(ALL_NODES);
    expect_top(REG_ACTIVE, 16'h0000, "ACTIVE after a wrong MFAS on every slice");
    expect_top(REG_MISALIGN, 16'h00FF, "MISALIGN after a wrong MFAS on every slice");
    reg_read_nodes(SLICE_NODES, REG_ALARMS, values);
    for (int s = 0; s < SLICES; s++)
      if (values[s + 1][3:0] !== 4'b0011) sb.error($sformatf("slice %0d ALARMS %h after four wrong MFAS", s, values[s + 1]));

    wait_input(18, 300);
    snapshot(SLICE_NODES);
    reg_read_nodes(SLICE_NODES, REG_ALARMS, values);
    for (int s = 0; s < SLICES; s++)
      if (values[s + 1][3:0] !== 4'b1001) sb.error($sformatf("slice %0d ALARMS %h after five wrong MFAS", s, values[s + 1]));
    wait_input(20, 400);
    snapshot(SLICE_NODES);
    reg_read_nodes(SLICE_NODES, REG_ALARMS, values);
    for (int s = 0; s < SLICES; s++)
      if (values[s + 1][3:0] !== 4'b0001) sb.error($sformatf("slice %0d ALARMS %h in frame 20, before a consecutive MFAS pair", s, values[s + 1]));
    wait_input(22, 500);
    snapshot(SLICE_NODES);
    reg_read_nodes(SLICE_NODES, REG_ALARMS, values);
    for (int s = 0; s < SLICES; s++)
      if (values[s + 1][3:0] !== 4'b0011) sb.error($sformatf("slice %0d ALARMS %h in frame 22, after a consecutive MFAS pair", s, values[s + 1]));
  endtask

  // One kept slot, a stream that starts at OMFI 10, read across OMFI 0 and MFAS 0.
  // Slice 4 sends a wrong OMFI in frame 100, leaves with MISALIGN and rejoins at MFAS 0.
  task automatic test_omfi();
    frm_stream stream;
    logic [159:0] slot_map;
    int offsets [SLICES];
    int delays [SLICES];
    longint earlier;
    sb_event_t left;
    logic [15:0] values [9];
    slot_map = '0;
    slot_map[20 * 3 + 7] = 1'b1;
    apply_config(8'hFF, slot_map);
    stream = new_stream(10);
    stream.omfi_bad_frame[4] = 100;
    for (int s = 0; s < SLICES; s++) begin
      offsets[s] = $urandom_range(31, 0);
      delays[s] = $urandom_range(60, 0);
    end

    // slice 4 leads the reads by about 60 words, so it leaves before its word 717 is read
    delays[4] = 0;
    delays[0] = 60;
    start_all(stream, offsets, delays);
    wait_read(stream, 3, 0, 6000);
    expect_event("align", 3, 8'hFF, "alignment");
    if (stream.omfi(3) != 13) sb.error("stream set-up");
    wait_read(stream, 12, 0, 9000);
    earlier = sb.checked;

    // wrong OMFI of slice 4 in frame 100
    wait_read(stream, 99, 0, 90000);
    snapshot(9'h001);
    expect_top(REG_MISALIGN, 16'h0000, "MISALIGN before the wrong OMFI");
    sb.allow_leave(4, 100 * FRAME_WORDS + OMFI_WORD - 100);
    wait_read(stream, 101, 100, 3000);
    left = sb.last("leave");
    if (sb.active[4] || left.slices != 8'h10 || left.frame != 100 || left.position != OMFI_WORD)
      sb.error($sformatf("slice 4 did not leave at word 717 of frame 100 (left at frame %0d word %0d)", left.frame, left.position));
    snapshot(9'h001);
    expect_top(REG_MISALIGN, 16'h0010, "MISALIGN after a wrong OMFI of slice 4");
    expect_top(REG_ACTIVE, 16'h01EF, "ACTIVE after a wrong OMFI of slice 4");
    expect_top(REG_LEFT, 16'h0000, "LEFT after a wrong OMFI");

    // The prediction follows the wrong value, so frame 101 fails the check too and
    // frame 102 passes it.
    wait_read(stream, 102, 100, 3000);
    snapshot(9'h001);
    expect_top(REG_MISALIGN, 16'h0010, "MISALIGN from the prediction after a wrong OMFI");
    wait_read(stream, 103, 100, 3000);
    snapshot(9'h001);
    expect_top(REG_MISALIGN, 16'h0000, "MISALIGN once the prediction has recovered");

    // 63 idle cycles on every input are no loss of input
    snapshot(SLICE_NODES);
    pause_inputs(63);
    wait_read(stream, 105, 0, 3000);
    if (sb.count("leave") != 1) sb.error("a slice left after 63 idle input cycles");
    snapshot(SLICE_NODES);
    reg_read_nodes(SLICE_NODES, REG_ALARMS, values);
    for (int s = 0; s < SLICES; s++)
      if (values[s + 1][5:0] !== 6'b000011) sb.error($sformatf("slice %0d ALARMS %h after 63 idle input cycles", s, values[s + 1]));

    // slice 4 rejoins at MFAS 0
    sb.may_join = 8'h10;
    wait_read(stream, 258, 955, 160000);
    wait_read(stream, 260, 100, 3000);
    expect_event("join", 259, 8'h10, "rejoin of slice 4 at MFAS 0");
    snapshot(9'h001);
    expect_top(REG_ACTIVE, 16'h01FF, "ACTIVE after the rejoin");
    expect_top(REG_SKEW_ERROR, 16'h0000, "SKEW_ERROR at the rejoin");
    expect_top(REG_MISALIGN, 16'h0000, "MISALIGN at the rejoin");

    // 4 overhead words of each slice in each frame and 47 or 48 words of slot 7
    if (sb.checked - earlier < 240 * (32 + 47) - 160 * 4)
      sb.error($sformatf("only %0d words checked over 248 frames", sb.checked - earlier));
    if (sb.count("align") != 1 || sb.count("leave") != 1 || sb.count("join") != 1)
      sb.error("active set changed other than by slice 4");

    // 64 idle cycles on every input are a loss of input
    for (int s = 0; s < SLICES; s++) sb.allow_leave(s, sb.read_index());
    flow_expected = 0;
    pause_inputs(64);
    wait_cycles(100);
    sb.stop();
    snapshot(ALL_NODES);
    expect_top(REG_ACTIVE, 16'h0000, "ACTIVE after 64 idle input cycles");
    expect_top(REG_LEFT, 16'h00FF, "LEFT after 64 idle input cycles");
    reg_read_nodes(SLICE_NODES, REG_ALARMS, values);
    for (int s = 0; s < SLICES; s++)
      if (values[s + 1][5] !== 1'b1) sb.error($sformatf("slice %0d ALARMS %h after 64 idle input cycles", s, values[s + 1]));
    reg_read_nodes(SLICE_NODES, REG_OOF_COUNT, values);
    for (int s = 0; s < SLICES; s++)
      if (values[s + 1] !== 16'd1) sb.error($sformatf("slice %0d OOF_COUNT %0d after 64 idle input cycles", s, values[s + 1]));
  endtask

  // scattered map from the start, then all and none applied in mid-traffic
  task automatic test_slotmaps();
    frm_stream stream;
    logic [159:0] scattered;
    int offsets [SLICES];
    int delays [SLICES];
    scattered = random_map(35);
    apply_config(8'hFF, scattered);
    stream = new_stream(13);
    for (int s = 0; s < SLICES; s++) begin
      offsets[s] = $urandom_range(31, 0);
      delays[s] = $urandom_range(80, 0);
    end
    set_gaps(8, 1);
    start_all(stream, offsets, delays);
    wait_read(stream, 3, 0, 6000);
    expect_event("align", 3, 8'hFF, "alignment");

    // a second apply replaces the pending map
    wait_read(stream, 3, 200, 3000);
    apply_config(8'hFF, random_map(50));
    apply_config(8'hFF, '1);
    if (sb.pending_frame != 7) sb.error("apply timing in the test");
    wait_read(stream, 8, 200, 6000);
    expect_event("map", 7, 8'hFF, "all slots at OMFI 0");

    apply_config(8'hFF, '0);
    if (sb.pending_frame != 27) sb.error("apply timing in the test");
    wait_read(stream, 28, 300, 25000);
    expect_event("map", 27, 8'hFF, "no slots at OMFI 0");
    if (sb.count("map") != 2) sb.error($sformatf("%0d slot map changes seen, expected 2", sb.count("map")));

    snapshot(9'h001);
    expect_top(REG_EVENTS, 16'h0003, "EVENTS after an alignment and map changes");
    expect_top(REG_ALIGN_COUNT, 1, "ALIGN_COUNT");
    expect_top(REG_ACTIVE, 16'h01FF, "ACTIVE");
  endtask

  // Skew of 120 words aligns, and 128 and 130 words are refused for the late slice. Then
  // joins at MFAS 0 where active inputs pause just before their frame start, and one at
  // full rate of a candidate behind the active slices.
  task automatic test_skew();
    int late [3] = '{7, 5, 2};
    int skews [3] = '{120, 128, 130};
    longint settle;
    for (int phase = 0; phase < 3; phase++) begin
      frm_stream stream;
      int offsets [SLICES];
      int delays [SLICES];
      logic [7:0] expected;
      if (phase > 0) core_reset(40);
      stream = new_stream($urandom_range(19, 0));
      for (int s = 0; s < SLICES; s++) begin
        offsets[s] = 9;
        delays[s] = 2 * $urandom_range(phase == 0 ? 60 : 30, 0);
      end
      delays[phase == 0 ? 0 : 6] = 0;
      delays[late[phase]] = skews[phase];
      expected = phase == 0 ? 8'hFF : ~(8'd1 << late[phase]);
      sb.apply(8'hFF, '1);
      start_all(stream, offsets, delays);
      wait_read(stream, 3, 0, 6000);
      expect_event("align", 3, expected, $sformatf("alignment with %0d words of skew", skews[phase]));
      if (phase == 0) begin
        settle = align_delay(expected, 3);
        $display("BENCH NOTE first dense word %0d cycles after the last frame start at a skew of 120 words", settle);
      end
      wait_read(stream, 4, 300, 3000);
      snapshot(9'h001);
      expect_top(REG_ACTIVE, {8'h01, expected}, "ACTIVE");
      expect_top(REG_SKEW_ERROR, {8'h00, ~expected}, "SKEW_ERROR");
      expect_top(REG_ALIGN_COUNT, 1, "ALIGN_COUNT");
    end
    join_after_pause(8'h7F, 60, 112, settle);
    join_after_pause(8'h08, 14, 118, settle);
    join_behind(40, settle);
  endtask

  // An alignment window closes as soon as every candidate has arrived, so the first dense
  // word follows the last frame start by the same count of cycles at any skew. 'settle' is
  // that count at a skew of 120 words, where the last slice arrives as the first reaches W.
  // Frame starts at another byte of the 32-byte word may shift it by a cycle or two, and a
  // window held open until W would add about 120 at a small skew.
  task automatic check_align_delay(logic [7:0] slices, longint settle, string what);
    longint delay;
    delay = align_delay(slices, 3);
    $display("BENCH NOTE %s: first dense word %0d cycles after the last frame start", what, delay);
    if (delay > settle + 2)
      sb.error($sformatf("%s: first dense word %0d cycles after the last frame start, more than the %0d + 2 at a skew of 120",
                         what, delay, settle));
  endtask

  // Inputs of 'slices' idle for 'length' cycles from the cycle after the lowest of them
  // sends the word that holds the last byte before frame 'frame'. The driver reads
  // drive_start on falling edges, so it is changed on rising edges to take effect in a
  // known cycle.
  task automatic pause_before_frame(logic [7:0] slices, int frame, int length);
    int first;
    longint last_word;
    first = 0;
    while (!slices[first]) first++;
    last_word = (longint'(frame) * FRAME_WORDS * 16 - 1 + drive_prefix[first]) / 16;
    if (drive_index[first] > last_word)
      sb.error($sformatf("test sequence late: input of slice %0d already past frame %0d", first, frame));
    do @(posedge core_clk); while (drive_index[first] <= last_word);
    for (int s = 0; s < SLICES; s++) if (slices[s]) drive_start[s] = NEVER;
    repeat (length) @(posedge core_clk);
    for (int s = 0; s < SLICES; s++) if (slices[s]) drive_start[s] = 0;
  endtask

  // Slices 0 to 6 align with slice 7 disabled, which then becomes a candidate whose
  // MFAS 0 frame start leads theirs by 'lead' words. Every frame starts at byte 25 of
  // its 32-byte input word. The inputs of 'paused' stop for 'length' cycles just before
  // the active slices' frame start of frame 259, so slice 7 is more than 120 words past
  // its own when theirs reaches the read side. It must raise SKEW_ERROR, and no active
  // slice may starve or leave.
  task automatic join_after_pause(logic [7:0] paused, int length, int lead, longint settle);
    frm_stream stream;
    int offsets [SLICES];
    int delays [SLICES];
    int joins;
    int leaves;
    string what;
    what = $sformatf("inputs %02h paused %0d cycles at a join, candidate %0d words ahead", paused, length, lead);
    core_reset(40);
    apply_config(8'h7F, '1);
    stream = new_stream($urandom_range(19, 0));
    for (int s = 0; s < SLICES; s++) begin
      offsets[s] = 25;
      delays[s] = s == 7 ? 0 : lead;
    end
    start_all(stream, offsets, delays);
    wait_read(stream, 3, 0, 6000);
    expect_event("align", 3, 8'h7F, "alignment of slices 0 to 6");
    check_align_delay(8'h7F, settle, "alignment of slices 0 to 6");
    apply_config(8'hFF, '1);

    wait_read(stream, 258, 0, 260000);
    snapshot(9'h001);
    expect_top(REG_SKEW_ERROR, 16'h0000, "SKEW_ERROR before the join");
    joins = sb.count("join");
    leaves = sb.count("leave");
    pause_before_frame(paused, 259, length);

    wait_read(stream, 259, 300, 1500);
    $display("BENCH NOTE %s: the dense output stopped for %0d cycles", what, stop_length);
    if (sb.count("join") != joins || sb.count("leave") != leaves || sb.active !== 8'h7F)
      sb.error($sformatf("%s: %0d joins, %0d leaves, active set %02h", what, sb.count("join") - joins,
                         sb.count("leave") - leaves, sb.active));
    snapshot(9'h001);
    expect_top(REG_ACTIVE, 16'h017F, $sformatf("ACTIVE, %s", what));
    expect_top(REG_SKEW_ERROR, 16'h0080, $sformatf("SKEW_ERROR, %s", what));
    expect_top(REG_LEFT, 16'h0000, $sformatf("LEFT, %s", what));
    reg_expect(0, REG_EVENTS, 16'h0000, 16'h0005, $sformatf("EVENTS, %s", what));
    expect_top(REG_ALIGN_COUNT, 1, $sformatf("ALIGN_COUNT, %s", what));
  endtask

  // Slices 0 to 6 align with slice 7 disabled, which then becomes a candidate whose MFAS 0
  // frame start comes 'lag' words after theirs. Gaps common to every input first drain the
  // fills to their lowest, whatever the alignment left, and every input is then valid in
  // every cycle. The join window closes when slice 7 arrives, so the reads stop at frame
  // 259 for about 'lag' cycles.
  task automatic join_behind(int lag, longint settle);
    frm_stream stream;
    int offsets [SLICES];
    int delays [SLICES];
    longint behind;
    string what;
    what = $sformatf("join of slice 7 %0d words behind at full rate", lag);
    core_reset(40);
    apply_config(8'h7F, '1);
    stream = new_stream($urandom_range(19, 0));
    for (int s = 0; s < SLICES; s++) begin
      offsets[s] = 25;
      delays[s] = s == 7 ? lag : 0;
    end
    start_all(stream, offsets, delays);
    wait_read(stream, 3, 0, 6000);
    expect_event("align", 3, 8'h7F, "alignment of slices 0 to 6");
    check_align_delay(8'h7F, settle, "alignment of slices 0 to 6");

    // the lag of slice 7 in words, which the common gaps keep
    behind = frame_sent(7, 3) - frame_sent(0, 3);
    apply_config(8'hFF, '1);
    set_gaps(16, 1, 1);
    wait_read(stream, 8, 0, 8000);
    set_gaps(1, 0);

    // The read side stops before the frame start with a seen fill of 0 or more and sees
    // slice 7 arrive once the fills have grown by 'behind' words and the frame-start word,
    // so the stop is at most behind + 2 cycles. The third cycle covers a frame start of
    // slice 7 seen a cycle after theirs. A window closed by the fills alone stops the reads
    // for W + 2 or W + 3 cycles.
    sb.may_join = 8'h80;
    wait_read(stream, 259, 300, 260000);
    expect_event("join", 259, 8'h80, what);
    $display("BENCH NOTE %s: the dense output stopped for %0d cycles", what, stop_length);
    if (stop_index != longint'(259) * FRAME_WORDS || stop_length > behind + 3)
      sb.error($sformatf("%s: the dense output stopped for %0d cycles before frame %0d word %0d, expected at most %0d before the join",
                         what, stop_length, stop_index / FRAME_WORDS, stop_index % FRAME_WORDS, behind + 3));
    snapshot(9'h001);
    expect_top(REG_ACTIVE, 16'h01FF, $sformatf("ACTIVE, %s", what));
    expect_top(REG_SKEW_ERROR, 16'h0000, $sformatf("SKEW_ERROR, %s", what));
    expect_top(REG_ALIGN_COUNT, 2, $sformatf("ALIGN_COUNT, %s", what));
  endtask

  // Slice 2 goes out of frame, slice 5 starves when its input stops and slice 6
  // fails the frame-start check on a wrong MFAS. Slices 5 and 6 rejoin at the next
  // MFAS 0 at full rate; slice 2 joins one multiframe later, once gaps in the inputs
  // have drained the fills.
  task automatic test_relock();
    frm_stream stream;
    int offsets [SLICES];
    int delays [SLICES];
    logic [15:0] values [9];
    logic [15:0] frames [9];
    sb_event_t left;
    stream = new_stream($urandom_range(19, 0));
    stream.error_fas(2, 5, 9);
    stream.error_mfas(6, 20, 24);
    for (int s = 0; s < SLICES; s++) begin
      offsets[s] = $urandom_range(31, 0);
      delays[s] = 2;
    end

    // false FAS at byte offset 3 from the true one, found in HUNT after frame 9
    stream.plant_fas(2, 9, 16 * 500 + 3);

    // Fixed delays, since the rejoins depend on them. Slice 2 runs at least one word
    // ahead of the earliest active slice and slice 6 at least 6 words behind it.
    delays[2] = 0;
    delays[6] = 10;
    delays[7] = 10;
    delays[5] = 110;
    start_all(stream, offsets, delays);
    wait_read(stream, 3, 0, 6000);
    expect_event("align", 3, 8'hFF, "alignment");

    // errored FAS in frames 5 to 9: out of frame at the fifth
    sb.allow_leave(2, 9 * FRAME_WORDS - 200);
    wait_read(stream, 10, 500, 8000);
    left = sb.last("leave");
    if (sb.active[2] || left.slices != 8'h04 || left.frame < 8)
      sb.error($sformatf("slice 2 did not leave at the end of frame 8 (left at frame %0d)", left.frame));
    snapshot(9'h001);
    expect_top(REG_LEFT, 16'h0004, "LEFT after slice 2 went out of frame");
    expect_top(REG_MISALIGN, 16'h0000, "MISALIGN after slice 2 went out of frame");

    // slice 5 is about 100 words late, so the others fill to 125 before its loss of input
    wait_read(stream, 15, 400, 6000);
    sb.allow_leave(5, sb.read_index());
    drive_stopped[5] = 1;
    wait_cycles(203);
    drive_stopped[5] = 0;
    wait_read(stream, 16, 0, 3000);
    left = sb.last("leave");
    if (sb.active[5] || left.slices != 8'h20)
      sb.error("slice 5 did not leave after its input stopped");

    // wrong MFAS in frames 20 to 24: the frame-start check fails at frame 20
    sb.allow_leave(6, 20 * FRAME_WORDS);
    wait_read(stream, 21, 0, 6000);
    left = sb.last("leave");
    if (sb.active[6] || left.slices != 8'h40 || left.frame != 20)
      sb.error($sformatf("slice 6 did not leave at the frame start with a wrong MFAS (left at frame %0d)", left.frame));

    wait_read(stream, 30, 0, 12000);
    snapshot(9'h001 | 9'h002 | 9'h008 | 9'h040 | 9'h080);
    expect_top(REG_ACTIVE, 16'h019B, "ACTIVE without slices 2, 5 and 6");
    expect_top(REG_LEFT, 16'h0020, "LEFT after slice 5 starved");
    expect_top(REG_MISALIGN, 16'h0040, "MISALIGN after the wrong MFAS of slice 6");
    reg_expect(0, REG_EVENTS, 16'h0004, 16'h0005, "EVENTS after slice 5 starved");
    expect_top(REG_SKEW_ERROR, 16'h0000, "SKEW_ERROR");
    reg_read_nodes(9'h0C8, REG_ALARMS, values);
    if (values[3][2:0] !== 3'b111) sb.error($sformatf("slice 2 ALARMS %h after out of frame and relock", values[3]));
    if (values[6][1:0] !== 2'b11 || values[6][5] !== 1'b1) sb.error($sformatf("slice 5 ALARMS %h after loss of input", values[6]));
    if (values[7][3:0] !== 4'b1011) sb.error($sformatf("slice 6 ALARMS %h after multiframe loss", values[7]));
    reg_read_nodes(9'h0C8, REG_OOF_COUNT, values);
    if (values[3] !== 16'd1 || values[6] !== 16'd1 || values[7] !== 16'd0)
      sb.error($sformatf("OOF_COUNT %0d, %0d and %0d", values[3], values[6], values[7]));

    // Slice 2 drops frames 9 to 11: the false FAS in frame 9 takes it from HUNT to
    // PRESYNC, the check in frame 10 sends it back, and frame 11 starts PRESYNC again.
    reg_read_nodes(9'h0CA, REG_FRAME_COUNT, frames);
    if (16'(frames[1] - frames[3]) !== 16'd3 || frames[7] !== frames[1])
      sb.error($sformatf("FRAME_COUNT %0d for slice 0, %0d for slice 2 and %0d for slice 6", frames[1], frames[3], frames[7]));
    reg_read_nodes(9'h008, REG_OFFSET, values);
    if (values[3][4:0] !== 5'(offsets[2])) sb.error($sformatf("slice 2 OFFSET %h after a false FAS, expected %0d", values[3], offsets[2]));

    // At full rate the fills stay near the 125 words at which slice 5 starved, so the
    // join window at frame 259 closes at once. Slices 5 and 6 have arrived, and slice 2
    // is more than 120 words past its frame start.
    sb.may_join = 8'h60;
    wait_read(stream, 259, 100, 240000);
    expect_event("join", 259, 8'h60, "rejoin of slices 5 and 6 at MFAS 0");
    if (sb.active !== 8'hFB) sb.error($sformatf("active set %02h after the rejoin at full rate", sb.active));
    snapshot(9'h001);
    expect_top(REG_ACTIVE, 16'h01FB, "ACTIVE after the rejoin at full rate");
    expect_top(REG_ALIGN_COUNT, 2, "ALIGN_COUNT");
    expect_top(REG_SKEW_ERROR, 16'h0004, "SKEW_ERROR of slice 2 at the rejoin at full rate");
    reg_expect(0, REG_EVENTS, 16'h0001, 16'h0005, "EVENTS after the rejoin at full rate");

    // Gaps common to all inputs let the reads drain every fill down to that of slice 5,
    // the latest. Slice 2 is then about 110 words ahead of the reads and joins at the
    // next MFAS 0.
    set_gaps(16, 1, 1);
    sb.may_join = 8'h04;
    wait_read(stream, 515, 100, 300000);
    expect_event("join", 515, 8'h04, "rejoin of slice 2 with drained fills");
    if (sb.active !== 8'hFF) sb.error($sformatf("active set %02h after the rejoin with drained fills", sb.active));
    if (sb.count("leave") != 3) sb.error($sformatf("%0d leaves, expected 3", sb.count("leave")));
    snapshot(9'h001);
    expect_top(REG_ACTIVE, 16'h01FF, "ACTIVE after the rejoin with drained fills");
    expect_top(REG_ALIGN_COUNT, 3, "ALIGN_COUNT");
    expect_top(REG_SKEW_ERROR, 16'h0000, "SKEW_ERROR at the rejoin with drained fills");
    expect_top(REG_LEFT, 16'h0000, "LEFT while the inputs were sub-rated");
    expect_top(REG_MISALIGN, 16'h0000, "MISALIGN while the inputs were sub-rated");
  endtask

  // ring reset alone, then core reset alone, each in mid-traffic, then both together,
  // then pulses of rst_n one and two cycles wide
  task automatic test_resets();
    frm_stream stream;
    frm_stream second;
    logic [159:0] first_map;
    logic [159:0] second_map;
    int offsets [SLICES];
    int delays [SLICES];
    logic [15:0] values [9];
    logic [15:0] value;
    ring_request_t requests[$];
    logic [15:0] data[$];
    longint release_edge;

    first_map = random_map(40);
    apply_config(8'h7F, first_map);
    stream = new_stream($urandom_range(19, 0));
    for (int s = 0; s < SLICES; s++) begin
      offsets[s] = $urandom_range(31, 0);
      delays[s] = $urandom_range(60, 0);
    end
    start_all(stream, offsets, delays);
    wait_read(stream, 3, 0, 6000);
    expect_event("align", 3, 8'h7F, "alignment");
    wait_read(stream, 4, 100, 3000);

    // ring reset alone: the datapath keeps its configuration
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    release_edge = ring_edge;
    requests.push_back(request(0, 0, REG_ID));
    ring_access(requests, data, release_edge + 3);
    if (data[0] !== 16'hBF01) sb.error($sformatf("ID %h from a header at the third ring edge", data[0]));
    expect_top(REG_STATUS, STATUS_RING_RESET_SEEN | STATUS_CONFIG_VALID, "STATUS after the ring reset");
    reg_read_nodes(SLICE_NODES, REG_STATUS, values);
    for (int h = 1; h < 9; h++)
      if (values[h] !== STATUS_RING_RESET_SEEN) sb.error($sformatf("slice node %0d STATUS %h after the ring reset", h, values[h]));
    expect_top(REG_SLICE_ENABLE, 16'h00FF, "SLICE_ENABLE reset value");
    expect_top(REG_SLOT_MAP + 3, 16'hFFFF, "SLOT_MAP_3 reset value");
    ring_release_headers();
    wait_read(stream, 5, 600, 3000);
    if (sb.count("align") != 1 || sb.count("leave") != 0 || sb.count("map") != 0)
      sb.error("the ring reset changed the datapath");

    // Core reset alone, held for the 16-cycle minimum: configuration reloaded from the
    // ring registers. The words around the reset carry a FAS at byte 0, and no slice
    // may align to them.
    second_map = random_map(60);
    write_config(8'hBF, second_map);
    second = new_stream($urandom_range(19, 0));
    junk_fas = 1;
    fork
      core_reset(16, 8'hFF, second);
      begin
        wait_cycles(40);
        reg_read(0, REG_STATUS, value);
        if ((value & 16'h00D0) !== 16'h0050) sb.error($sformatf("STATUS %h while the core family is in reset", value));
      end
    join
    junk_fas = 0;
    realign_after_reset(second, 8'hBF, second_map, "the core reset");
    expect_top(REG_STATUS, STATUS_CORE_RESET_SEEN | STATUS_RING_RESET_SEEN | STATUS_CONFIG_VALID, "STATUS after both resets");
    reg_read_nodes(SLICE_NODES, REG_STATUS, values);
    for (int h = 1; h < 9; h++)
      if (values[h] !== (STATUS_CORE_RESET_SEEN | STATUS_RING_RESET_SEEN))
        sb.error($sformatf("slice node %0d STATUS %h after both resets", h, values[h]));

    resets_together();
    reset_pulses();
  endtask

  // After core_reset with every slice on 'stream' from release edge 11: words were
  // checked up to edge 8 after the fall, the automatic reload brings 'enable' and
  // 'slot_map', and every slice finds frame 0 of the stream at its offset.
  task automatic realign_after_reset(frm_stream stream, logic [7:0] enable, logic [159:0] slot_map, string what);
    logic [15:0] values [9];
    $display("BENCH NOTE dense words checked from the fall of rst_n to edge 8: %0d", words_in_fall);
    if (words_in_fall == 0) sb.error("no dense word between the fall of rst_n and edge 8, so nothing was checked there");
    sb.next_stream = stream;
    sb.apply(enable, slot_map);
    flow_expected = 1;
    wait_read(stream, 3, 0, 6000);
    expect_event("align", 3, enable, $sformatf("alignment after %s", what));
    wait_read(stream, 4, 400, 3000);
    snapshot(ALL_NODES);
    reg_read_nodes(SLICE_NODES, REG_OFFSET, values);
    for (int s = 0; s < SLICES; s++)
      if (values[s + 1] !== 16'((5 * s) % 32)) sb.error($sformatf("slice %0d OFFSET %h, frame started at byte %0d of the word at release edge 11", s, values[s + 1], (5 * s) % 32));
    expect_top(REG_ALIGN_COUNT, 1, $sformatf("ALIGN_COUNT cleared by %s", what));
    check_word_counter();

    // every slice found frame 0 and passed frames 1 to 8
    wait_input(8, 100);
    snapshot(SLICE_NODES);
    reg_read_nodes(SLICE_NODES, REG_FRAME_COUNT, values);
    for (int s = 0; s < SLICES; s++)
      if (values[s + 1] !== 16'd8) sb.error($sformatf("slice %0d FRAME_COUNT %0d in frame 8 after %s, expected 8", s, values[s + 1], what));
  endtask

  // Pulses of rst_n one and two core cycles wide in mid-traffic, every slice active and
  // every input valid in every cycle. Each pulse must pass the design's own assertions,
  // reach every ring node as CORE_RESET_SEEN and reload the configuration.
  task automatic reset_pulses();
    frm_stream stream;
    int offsets [SLICES];
    int delays [SLICES];
    logic [15:0] values [9];
    ring_request_t requests[$];
    logic [15:0] data[$];
    wait_config_valid();
    stream = new_stream($urandom_range(19, 0));
    for (int s = 0; s < SLICES; s++) begin
      offsets[s] = $urandom_range(31, 0);
      delays[s] = $urandom_range(60, 0);
    end
    sb.apply(8'hFF, '1);
    start_all(stream, offsets, delays);
    wait_read(stream, 3, 0, 6000);
    expect_event("align", 3, 8'hFF, "alignment before the rst_n pulses");

    for (int width = 1; width <= 2; width++) begin
      frm_stream next;
      logic [159:0] slot_map;
      slot_map = random_map(70);
      write_config(8'hFF, slot_map);
      requests.delete();
      for (int h = 0; h < 9; h++) requests.push_back(request(1, h, REG_STATUS, STATUS_CORE_RESET_SEEN));
      ring_access(requests, data);
      reg_read_nodes(ALL_NODES, REG_STATUS, values);
      for (int h = 0; h < 9; h++)
        if ((values[h] & STATUS_CORE_RESET_SEEN) != 0) sb.error($sformatf("node %0d STATUS %h after clearing CORE_RESET_SEEN", h, values[h]));
      next = new_stream($urandom_range(19, 0));
      wait_mid_frame();
      junk_fas = 1;
      core_reset(width, 8'hFF, next);
      junk_fas = 0;
      realign_after_reset(next, 8'hFF, slot_map, $sformatf("an rst_n pulse of %0d cycles", width));
      reg_read_nodes(ALL_NODES, REG_STATUS, values);
      for (int h = 0; h < 9; h++)
        if ((values[h] & (STATUS_CORE_RESET_SEEN | STATUS_CORE_IN_RESET)) !== STATUS_CORE_RESET_SEEN)
          sb.error($sformatf("node %0d STATUS %h after an rst_n pulse of %0d cycles", h, values[h], width));
      if ((values[0] & STATUS_CONFIG_VALID) == 0) sb.error($sformatf("top node STATUS %h without CONFIG_VALID after an rst_n pulse", values[0]));
      stream = next;
    end
  endtask

  // Ring resets with a write to hop 0 whose header comes at ring edge 1, 2 or 3 after
  // the release. Only the third is served. The other two are lost, and the symbols
  // of their packets from edge 3 on pass the ring as they are.
  task automatic ring_release_headers();
    ring_request_t requests[$];
    ring_reply_t got[$];
    logic [15:0] data[$];
    longint edges[$];
    for (int first = 1; first <= 3; first++) begin
      ring_request_t packet;
      logic [8:0] symbols[$];
      longint release_edge;
      packet = request(1, 0, REG_SLOT_MAP + 4 + first, 16'h3C00 | 16'(first));
      packet_symbols(packet, symbols);
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      repeat (4) @(negedge ring_clk);
      ring_rst_n = 1'b1;
      release_edge = ring_edge;
      replies.delete();
      if (first < 3)
        for (int i = 3 - first; i < 4; i++) begin
          ring_symbol_t expected;
          expected.taken_edge = release_edge + 8 + first + i;
          expected.symbol = symbols[i];
          bare_symbols.push_back(expected);
        end
      repeat (first - 1) @(negedge ring_clk);
      edges.delete();
      edges.push_back(ring_edge + 1);
      foreach (symbols[i]) begin
        if (i > 0) @(negedge ring_clk);
        ring_in = symbols[i];
      end
      @(negedge ring_clk);
      ring_in = '0;
      if (first == 3) begin
        requests.delete();
        requests.push_back(packet);
        ring_collect(1, got);
        check_replies(requests, got, edges, data);
      end
      else begin
        repeat (20) @(negedge ring_clk);
        if (replies.size() != 0 || reply_open)
          sb.error($sformatf("a packet came back for a header at ring edge %0d after the release", first));
      end
      if (bare_symbols.size() != 0) sb.error("symbols without a header did not pass the ring");
      bare_symbols.delete();
      expect_top(packet.address, first == 3 ? packet.data : 16'hFFFF,
                 $sformatf("SLOT_MAP_%0d after a write whose header came at ring edge %0d after the release", 4 + first, first));
    end
  endtask

  // Both resets together, the ring reset released from 8 to 17 ring cycles after the
  // core reset, so that in some steps the nodes leave the ring reset before they see
  // the core family leave its own, and in others after. Every node, the top's included,
  // must agree on CORE_RESET_SEEN in every step.
  task automatic resets_together();
    logic [15:0] values [9];
    int seen;
    int unseen;
    seen = 0;
    unseen = 0;
    for (int step = 0; step < JOINT_STEPS; step++) begin
      fork
        core_reset(40);
        begin
          longint release_edge;
          @(negedge ring_clk);
          ring_rst_n = 1'b0;
          wait (rst_n === 1'b0);
          wait (rst_n === 1'b1);
          release_edge = ring_edge;
          while (ring_edge < release_edge + JOINT_FIRST_EDGE + step) @(negedge ring_clk);
          ring_rst_n = 1'b1;
        end
      join
      repeat (40) @(negedge ring_clk);
      reg_read_nodes(ALL_NODES, REG_STATUS, values);
      for (int h = 2; h < 9; h++)
        if (values[h] !== values[1])
          sb.error($sformatf("slice node %0d STATUS %h and node 1 STATUS %h, ring reset released %0d ring cycles after the core reset",
                             h, values[h], values[1], JOINT_FIRST_EDGE + step));
      if ((values[0] & STATUS_CORE_RESET_SEEN) !== (values[1] & STATUS_CORE_RESET_SEEN))
        sb.error($sformatf("top node STATUS %h and node 1 STATUS %h disagree on CORE_RESET_SEEN, ring reset released %0d ring cycles after the core reset",
                           values[0], values[1], JOINT_FIRST_EDGE + step));
      if ((values[1] & ~STATUS_CORE_RESET_SEEN) !== STATUS_RING_RESET_SEEN)
        sb.error($sformatf("slice node 1 STATUS %h after both resets", values[1]));
      if (values[1] & STATUS_CORE_RESET_SEEN) seen++;
      else unseen++;
    end
    $display("BENCH NOTE joint resets with and without CORE_RESET_SEEN: %0d and %0d", seen, unseen);
    if (seen == 0 || unseen == 0)
      sb.error($sformatf("CORE_RESET_SEEN set after %0d of %0d joint resets; the releases do not straddle the end of the core reset",
                         seen, JOINT_STEPS));
  endtask

  // register ring: every node, hop addressing, errors of the protocol, contention cases
  task automatic test_ring();
    ring_request_t requests[$];
    logic [15:0] data[$];
    logic [15:0] values [9];
    logic [15:0] value;
    logic [8:0] symbols[$];
    longint edges[$];
    ring_reply_t got[$];
    frm_stream stream;
    int offsets [SLICES];
    int delays [SLICES];
    bit apply_long;
    bit snapshot_long;
    logic [7:0] enable_pattern;
    int map_frame;
    int top_unmapped [4] = '{8'h0C, 8'h0F, 8'h1A, 8'hFF};
    int slice_unmapped [4] = '{8'h01, 8'h09, 8'h10, 8'hFF};

    // identities and status after power-up
    reg_read_nodes(ALL_NODES, REG_ID, values);
    for (int h = 0; h < 9; h++)
      if (values[h] !== (h == 0 ? 16'hBF01 : 16'h5C01)) sb.error($sformatf("node %0d ID %h", h, values[h]));
    reg_read_nodes(ALL_NODES, REG_STATUS, values);
    for (int h = 0; h < 9; h++)
      if (values[h] !== (h == 0 ? 16'h00B0 : 16'h0030)) sb.error($sformatf("node %0d STATUS %h after power-up", h, values[h]));

    // header in the middle of a packet: the first one is abandoned
    symbols = '{{1'b1, 8'h80 | 8'h04}, {1'b0, 8'(REG_STATUS)}, {1'b0, 8'h00},
                {1'b1, 8'h34}, {1'b0, 8'(REG_STATUS)}, {1'b0, 8'h00}, {1'b0, 8'h00},
                {1'b1, 8'h80}, {1'b0, 8'(REG_SLICE_ENABLE)},
                {1'b1, 8'h00}, {1'b0, 8'(REG_SLICE_ENABLE)}, {1'b0, 8'h00}, {1'b0, 8'h00}};
    replies.delete();
    ring_send(symbols, 0, edges);
    ring_collect(4, got);
    if (got.size() == 4) begin
      if (got[0].length != 2 || got[2].length != 1) sb.error("abandoned packets did not come back cut short");
      if (got[1].header !== 9'h17B || {got[1].body[1], got[1].body[2]} !== 16'h0030)
        sb.error($sformatf("read after an abandoned write at node 4: header %h data %h", got[1].header, {got[1].body[1], got[1].body[2]}));
      if (got[3].header !== 9'h147 || {got[3].body[1], got[3].body[2]} !== 16'h00FF)
        sb.error($sformatf("read after an abandoned write at node 0: header %h data %h", got[3].header, {got[3].body[1], got[3].body[2]}));
    end

    // sticky bits clear by writing ones
    requests.delete();
    for (int h = 0; h < 9; h++) requests.push_back(request(1, h, REG_STATUS, 16'hFFFF));
    ring_access(requests, data);
    reg_read_nodes(ALL_NODES, REG_STATUS, values);
    for (int h = 0; h < 9; h++)
      if (values[h] !== (h == 0 ? 16'h0080 : 16'h0000)) sb.error($sformatf("node %0d STATUS %h after clearing", h, values[h]));

    // reset values, unmapped and read-only addresses
    expect_top(REG_SLICE_ENABLE, 16'h00FF, "SLICE_ENABLE reset value");
    for (int i = 0; i < 10; i++) expect_top(REG_SLOT_MAP + i, 16'hFFFF, "SLOT_MAP reset value");
    for (int a = REG_CONTROL; a <= REG_WORDS_LO; a++) if (a != REG_STATUS) expect_top(a, 16'h0000, "top register before any snapshot");
    for (int a = REG_CONTROL; a <= REG_OFFSET; a++)
      if (a != REG_STATUS) begin
        reg_read_nodes(SLICE_NODES, a, values);
        for (int h = 1; h < 9; h++) if (values[h] !== 16'h0000) sb.error($sformatf("node %0d register %h reads %h before any snapshot", h, a, values[h]));
      end
    requests.delete();
    foreach (top_unmapped[i]) requests.push_back(request(1, 0, top_unmapped[i], 16'h1234));
    requests.push_back(request(1, 0, REG_ID, 16'h1234));
    requests.push_back(request(1, 0, REG_ACTIVE, 16'h1234));
    for (int h = 1; h < 9; h++) begin
      requests.push_back(request(1, h, slice_unmapped[h % 4], 16'h4321));
      requests.push_back(request(1, h, REG_ID, 16'h4321));
      requests.push_back(request(1, h, REG_OFFSET, 16'h4321));
    end
    ring_access(requests, data);
    foreach (top_unmapped[i]) expect_top(top_unmapped[i], 16'h0000, "unmapped address");
    expect_top(REG_ID, 16'hBF01, "ID after a write");
    expect_top(REG_ACTIVE, 16'h0000, "ACTIVE after a write");
    for (int h = 1; h < 9; h++) begin
      reg_expect(h, slice_unmapped[h % 4], 16'h0000, 16'hFFFF, "unmapped address");
      reg_expect(h, REG_ID, 16'h5C01, 16'hFFFF, "ID after a write");
      reg_expect(h, REG_OFFSET, 16'h0000, 16'hFFFF, "OFFSET after a write");
    end

    // read and write registers
    requests.delete();
    for (int i = 0; i < 10; i++) requests.push_back(request(1, 0, REG_SLOT_MAP + i, 16'(16'hA5C3 ^ (i * 16'h1111))));
    requests.push_back(request(1, 0, REG_SLICE_ENABLE, 16'h0096));
    ring_access(requests, data);
    for (int i = 0; i < 10; i++) expect_top(REG_SLOT_MAP + i, 16'(16'hA5C3 ^ (i * 16'h1111)), "SLOT_MAP written");
    reg_expect(0, REG_SLICE_ENABLE, 16'h0096, 16'h00FF, "SLICE_ENABLE written");
    expect_top(REG_CONTROL, 16'h0000, "CONTROL reads 0");

    // hops of 9 and more come back unserved; reserved bits pass unchanged
    requests.delete();
    requests.push_back(request(1, 9, REG_SLICE_ENABLE, 16'h0011));
    requests.push_back(request(0, 12, REG_ID, 16'hC3C3));
    requests.push_back(request(1, 15, REG_STATUS, 16'hFFFF));
    requests.push_back(request(0, 3, REG_ID));
    requests[3].reserved = 2'b10;
    requests.push_back(request(1, 0, REG_SLOT_MAP, 16'h0F0F));
    requests[4].reserved = 2'b01;
    ring_access(requests, data);
    if (data[3] !== 16'h5C01) sb.error("read with reserved header bits");
    reg_expect(0, REG_SLICE_ENABLE, 16'h0096, 16'h00FF, "SLICE_ENABLE after a write with hop 9");
    expect_top(REG_SLOT_MAP, 16'h0F0F, "write with reserved header bits");

    // length of an apply, from STATUS reads every 4 ring cycles after it
    requests.delete();
    requests.push_back(request(1, 0, REG_CONTROL, CONTROL_APPLY));
    for (int i = 0; i < 6; i++) requests.push_back(request(0, 0, REG_STATUS));
    ring_access(requests, data);
    apply_long = (data[2] & STATUS_APPLY_BUSY) != 0;
    $display("BENCH NOTE APPLY_BUSY 2 to 22 ring cycles after an apply: %0d %0d %0d %0d %0d %0d", data[1][0], data[2][0],
             data[3][0], data[4][0], data[5][0], data[6][0]);
    wait_status_clear(9'h001, STATUS_APPLY_BUSY, "apply");

    // length of a snapshot, the same way
    requests.delete();
    requests.push_back(request(1, 0, REG_CONTROL, CONTROL_SNAPSHOT));
    for (int i = 0; i < 6; i++) requests.push_back(request(0, 0, REG_STATUS));
    ring_access(requests, data);
    snapshot_long = (data[2] & STATUS_SNAP_BUSY) != 0;
    $display("BENCH NOTE SNAP_BUSY 2 to 22 ring cycles after a snapshot: %0d %0d %0d %0d %0d %0d", data[1][2], data[2][2],
             data[3][2], data[4][2], data[5][2], data[6][2]);
    wait_status_clear(9'h001, STATUS_SNAP_BUSY, "snapshot");

    // Every slice node is busy when read right after its snapshot starts, since the
    // request and acknowledge each cross two synchronizer flops.
    requests.delete();
    for (int h = 1; h < 9; h++) begin
      requests.push_back(request(1, h, REG_CONTROL, CONTROL_SNAPSHOT));
      requests.push_back(request(0, h, REG_STATUS));
    end
    ring_access(requests, data);
    for (int h = 1; h < 9; h++)
      if (data[2 * h - 1][2] !== 1'b1) sb.error($sformatf("node %0d STATUS %h right after a snapshot started", h, data[2 * h - 1]));
    wait_status_clear(SLICE_NODES, STATUS_SNAP_BUSY, "slice snapshots");

    // the apply carries the enable pattern held at its start
    stream = new_stream(12);
    stream.bip_bad_frame[3] = 4;
    for (int s = 0; s < SLICES; s++) begin
      offsets[s] = $urandom_range(31, 0);
      delays[s] = $urandom_range(60, 0);
    end
    write_config(8'h5A, '1);
    requests.delete();
    requests.push_back(request(1, 0, REG_CONTROL, CONTROL_APPLY));
    requests.push_back(request(1, 0, REG_SLICE_ENABLE, 16'h00FF));
    ring_access(requests, data);
    if (!apply_long) $display("BENCH NOTE apply ends within 6 ring cycles; a write during it is not checked");
    wait_status_clear(9'h001, STATUS_APPLY_BUSY, "apply");
    reg_expect(0, REG_SLICE_ENABLE, 16'h00FF, 16'h00FF, "SLICE_ENABLE written during an apply");
    sb.apply(8'hFF, '1);
    set_gaps(16, 2);
    start_all(stream, offsets, delays);
    wait_read(stream, 3, 0, 6000);
    expect_event("align", 3, 8'h5A, "alignment with the enable pattern held at the apply");

    // a realign written during an apply is ignored
    enable_pattern = sb.active;
    write_config(enable_pattern, '1);
    wait_mid_frame();
    if (apply_long) begin
      requests.delete();
      requests.push_back(request(1, 0, REG_CONTROL, CONTROL_APPLY));
      requests.push_back(request(1, 0, REG_CONTROL, CONTROL_REALIGN));
      ring_access(requests, data);
      sb.apply(sb.active, '1);
      wait_status_clear(9'h001, STATUS_APPLY_BUSY, "apply");
    end
    else $display("BENCH NOTE apply ends within 6 ring cycles; a realign during it is not checked");

    // second snapshot during the first is ignored
    wait_read(stream, 5, 0, 3000);
    if (sb.count("leave") != 0) sb.error("a slice left after a realign written during an apply");
    requests.delete();
    requests.push_back(request(1, 0, REG_CONTROL, CONTROL_SNAPSHOT));
    requests.push_back(request(1, 0, REG_CONTROL, CONTROL_SNAPSHOT));
    ring_access(requests, data);
    wait_status_clear(9'h001, STATUS_SNAP_BUSY, "snapshot");
    if (snapshot_long) reg_expect(0, REG_EVENTS, 16'h0001, 16'h0005, "EVENTS kept by the first of two snapshots");
    else $display("BENCH NOTE snapshot ends within 6 ring cycles; a snapshot during it is not checked");
    expect_top(REG_ACTIVE, {8'h01, sb.active}, "ACTIVE");
    expect_top(REG_ALIGN_COUNT, 1, "ALIGN_COUNT");

    // apply and snapshot in one write
    write_config(sb.active, '1);
    wait_mid_frame();
    requests.delete();
    requests.push_back(request(1, 0, REG_CONTROL, CONTROL_APPLY | CONTROL_SNAPSHOT));
    requests.push_back(request(0, 0, REG_STATUS));
    ring_access(requests, data);
    sb.apply(sb.active, '1);
    map_frame = sb.pending_frame;
    if ((data[1] & (STATUS_APPLY_BUSY | STATUS_SNAP_BUSY)) == STATUS_SNAP_BUSY)
      sb.error("an apply written with a snapshot did not start");
    wait_status_clear(9'h001, STATUS_APPLY_BUSY | STATUS_SNAP_BUSY, "apply and snapshot");
    expect_top(REG_EVENTS, 16'h0000, "EVENTS after a second snapshot");
    wait_read(stream, map_frame, 100, 24000);
    expect_event("map", map_frame, sb.active, "map of the joint apply");

    // BIP error in frame 4 of slice 3
    snapshot(SLICE_NODES);
    reg_read_nodes(SLICE_NODES, REG_BIP_ERRORS, values);
    for (int h = 1; h < 9; h++)
      if (values[h] !== (h == 4 ? 16'd1 : 16'd0)) sb.error($sformatf("slice %0d BIP_ERRORS %0d", h - 1, values[h]));
    reg_read_nodes(SLICE_NODES, REG_ALARMS, values);
    for (int h = 1; h < 9; h++)
      if (values[h][4] !== (h == 4)) sb.error($sformatf("slice %0d ALARMS %h", h - 1, values[h]));
    check_word_counter();

    // realign empties the active set at once
    for (int s = 0; s < SLICES; s++) sb.allow_leave(s, sb.read_index());
    reg_write(0, REG_CONTROL, CONTROL_REALIGN);
    wait_status_clear(9'h001, STATUS_APPLY_BUSY, "realign");
    flow_expected = 0;
    wait_cycles(50);
    begin
      longint earlier;
      earlier = words_out;
      wait_cycles(500);
      if (words_out != earlier) sb.error("dense words after a realign");
    end
    snapshot(9'h001);
    expect_top(REG_ACTIVE, 16'h0000, "ACTIVE after a realign");

    // requests while the core family is in reset are refused
    fork
      core_reset(1500);
      begin
        wait_cycles(60);
        requests.delete();
        requests.push_back(request(1, 0, REG_CONTROL, CONTROL_APPLY));
        requests.push_back(request(1, 0, REG_CONTROL, CONTROL_SNAPSHOT));
        requests.push_back(request(1, 5, REG_CONTROL, CONTROL_SNAPSHOT));
        ring_access(requests, data);
        wait_status_clear(9'h021, STATUS_APPLY_BUSY | STATUS_SNAP_BUSY, "refused requests");
        reg_read_nodes(9'h021, REG_STATUS, values);
        if (values[0] !== 16'h005A) sb.error($sformatf("top STATUS %h after refused requests", values[0]));
        if (values[5] !== 16'h0058) sb.error($sformatf("slice 4 STATUS %h after a refused snapshot", values[5]));
      end
    join
    wait_config_valid();
    requests.delete();
    requests.push_back(request(1, 0, REG_STATUS, STATUS_APPLY_REFUSED | STATUS_SNAP_REFUSED));
    requests.push_back(request(1, 5, REG_STATUS, STATUS_SNAP_REFUSED));
    ring_access(requests, data);
    expect_top(REG_STATUS, STATUS_CORE_RESET_SEEN | STATUS_CONFIG_VALID, "STATUS after clearing the refusals");
    reg_expect(5, REG_STATUS, STATUS_CORE_RESET_SEEN, 16'hFFFF, "slice 4 STATUS after clearing");
    reg_expect(0, REG_SLICE_ENABLE, {8'h00, enable_pattern}, 16'h00FF, "SLICE_ENABLE kept through the core reset");

    // A ring reset clears every sticky bit but RING_RESET_SEEN, which it sets. Every
    // node refuses a snapshot, and the top node an apply, in a core reset, and the
    // refusals are left set; after a ring reset each node reads its reset value.
    fork
      core_reset(1500);
      begin
        wait_cycles(60);
        requests.delete();
        requests.push_back(request(1, 0, REG_CONTROL, CONTROL_APPLY));
        for (int h = 0; h < 9; h++) requests.push_back(request(1, h, REG_CONTROL, CONTROL_SNAPSHOT));
        ring_access(requests, data);
        wait_status_clear(ALL_NODES, STATUS_APPLY_BUSY | STATUS_SNAP_BUSY, "refused requests");
      end
    join
    wait_config_valid();
    reg_read_nodes(ALL_NODES, REG_STATUS, values);
    for (int h = 0; h < 9; h++)
      if (values[h] !== (h == 0 ? 16'h009A : 16'h0018)) sb.error($sformatf("node %0d STATUS %h after refused requests", h, values[h]));
    begin
      longint release_edge;
      ring_reset_at(ring_edge + 4, release_edge);
      requests.delete();
      for (int h = 0; h < 9; h++) requests.push_back(request(0, h, REG_STATUS));
      ring_access(requests, data, release_edge + 3);
      for (int h = 0; h < 9; h++)
        if (data[h] !== (h == 0 ? 16'h00A0 : 16'h0020)) sb.error($sformatf("node %0d STATUS %h after a ring reset that met refusals", h, data[h]));
    end
  endtask

  // wait until the input of one slice has sent word 'position' of frame 'frame'
  task automatic wait_slice_input(int slice, int frame, int position);
    longint target;
    target = longint'(frame) * FRAME_WORDS + position;
    if (drive_index[slice] > target)
      sb.error($sformatf("test sequence late: input of slice %0d already past frame %0d word %0d", slice, frame, position));
    while (drive_index[slice] <= target) @(negedge core_clk);
  endtask

  // ALARMS, BIP_ERRORS and FRAME_COUNT of slice 0 after a snapshot started at 'at_edge'
  task automatic snapshot_slice_0(input longint at_edge, output logic [15:0] alarms, output logic [15:0] errors,
                                  output logic [15:0] frames);
    ring_request_t requests[$];
    logic [15:0] data[$];
    requests.push_back(request(1, 1, REG_CONTROL, CONTROL_SNAPSHOT));
    ring_access(requests, data, at_edge);
    wait_status_clear(9'h002, STATUS_SNAP_BUSY, "snapshot");
    requests.delete();
    requests.push_back(request(0, 1, REG_ALARMS));
    requests.push_back(request(0, 1, REG_BIP_ERRORS));
    requests.push_back(request(0, 1, REG_FRAME_COUNT));
    ring_access(requests, data);
    alarms = data[0];
    errors = data[1];
    frames = data[2];
  endtask

  // Snapshots against the frame reports. Slice 0 has a wrong SM BIP-8 in every frame
  // from frame 4, so BIP_ERRORS and FRAME_COUNT grow together, and BIP error seen is
  // set exactly when BIP_ERRORS has moved since the snapshot before. Each snapshot
  // starts one ring cycle later against the start of frame 7 + 2 * step than the one
  // before, so some of them meet its frame report between the sample and the ring
  // copy. Then snapshots that meet the end of a core reset.
  task automatic test_snapshots();
    frm_stream stream;
    int offsets [SLICES];
    int delays [SLICES];
    logic [15:0] alarms;
    logic [15:0] errors;
    logic [15:0] frames;
    logic [15:0] errors_before;
    logic [15:0] frames_before;
    logic [15:0] values [9];
    int early;
    int late;
    stream = new_stream($urandom_range(19, 0));
    stream.error_bip(0, 4, 100);
    for (int s = 0; s < SLICES; s++) begin
      offsets[s] = $urandom_range(31, 0);
      delays[s] = $urandom_range(40, 0);
    end
    start_all(stream, offsets, delays);
    wait_read(stream, 3, 0, 6000);
    expect_event("align", 3, 8'hFF, "alignment");

    // slice 0 found frame 0 and passes every frame after it, so FRAME_COUNT is F from the start of frame F
    wait_slice_input(0, 5, 300);
    snapshot_slice_0(0, alarms, errors_before, frames_before);
    early = 0;
    late = 0;
    for (int step = 0; step < SNAPSHOT_STEPS; step++) begin
      int frame;
      frame = 7 + 2 * step;
      wait_slice_input(0, frame - 1, FRAME_WORDS - SNAPSHOT_LEAD);
      snapshot_slice_0(ring_edge + 2 + step, alarms, errors, frames);
      if (frames === 16'(frame - 1)) early++;
      else if (frames === 16'(frame)) late++;
      else sb.error($sformatf("snapshot %0d of slice 0: FRAME_COUNT %0d at the start of frame %0d", step, frames, frame));
      if (16'(errors - errors_before) !== 16'(frames - frames_before))
        sb.error($sformatf("snapshot %0d of slice 0: BIP_ERRORS %0d to %0d while FRAME_COUNT %0d to %0d, every frame errored",
                           step, errors_before, errors, frames_before, frames));
      if (alarms[4] !== (errors != errors_before))
        sb.error($sformatf("snapshot %0d of slice 0: ALARMS %h with BIP_ERRORS %0d to %0d", step, alarms, errors_before, errors));
      errors_before = errors;
      frames_before = frames;
    end
    $display("BENCH NOTE snapshots of slice 0 before and after the frame start: %0d and %0d", early, late);
    if (early == 0 || late == 0)
      sb.error($sformatf("%0d of %0d snapshots sampled before the frame start; the sweep does not straddle it", early, SNAPSHOT_STEPS));

    // the other slices count no BIP error
    snapshot(SLICE_NODES);
    reg_read_nodes(SLICE_NODES, REG_BIP_ERRORS, values);
    for (int s = 1; s < SLICES; s++)
      if (values[s + 1] !== 16'd0) sb.error($sformatf("slice %0d BIP_ERRORS %0d without an errored SM BIP-8", s, values[s + 1]));

    snapshots_at_reset_end();
  endtask

  // A snapshot that meets the end of a core reset is either refused, and the registers
  // keep the snapshot from before the reset, or it runs and shows the counters that
  // the reset cleared. OFFSET tells the two apart. The request moves one ring cycle
  // later with each reset.
  task automatic snapshots_at_reset_end();
    ring_request_t requests[$];
    logic [15:0] data[$];
    int refused;
    int taken;
    refused = 0;
    taken = 0;
    core_reset(40);
    for (int step = 0; step < RESET_STEPS; step++) begin
      frm_stream stream;
      int offsets [SLICES];
      int delays [SLICES];
      logic [15:0] offset;
      stream = new_stream(0);
      for (int s = 0; s < SLICES; s++) begin
        offsets[s] = 1 + (step + s) % 31;
        delays[s] = 0;
      end
      start_all(stream, offsets, delays);
      wait_cycles(200);
      snapshot(9'h002);
      reg_read(1, REG_OFFSET, offset);
      if (offset !== 16'(offsets[0])) sb.error($sformatf("slice 0 OFFSET %h, expected %0d", offset, offsets[0]));
      stop_all_inputs();
      flow_expected = 0;

      fork
        core_reset(40);
        begin
          longint release_edge;
          wait (rst_n === 1'b0);
          wait (rst_n === 1'b1);
          release_edge = ring_edge;
          requests.delete();
          requests.push_back(request(1, 1, REG_CONTROL, CONTROL_SNAPSHOT));
          ring_access(requests, data, release_edge + RESET_FIRST_EDGE + step);
        end
      join
      wait_status_clear(9'h002, STATUS_SNAP_BUSY, "snapshot");
      requests.delete();
      requests.push_back(request(0, 1, REG_STATUS));
      requests.push_back(request(0, 1, REG_OFFSET));
      requests.push_back(request(0, 1, REG_FRAME_COUNT));
      requests.push_back(request(1, 1, REG_STATUS, STATUS_SNAP_REFUSED | STATUS_CORE_RESET_SEEN));
      ring_access(requests, data);
      if (data[0] & STATUS_SNAP_REFUSED) begin
        refused++;
        if (data[1] !== 16'(offsets[0]))
          sb.error($sformatf("OFFSET %h after a refused snapshot, %0d before it (request %0d ring cycles after the release)",
                             data[1], offsets[0], RESET_FIRST_EDGE + step));
      end
      else begin
        taken++;
        if (data[1] !== 16'h0000 || data[2] !== 16'h0000)
          sb.error($sformatf("OFFSET %h and FRAME_COUNT %h from a snapshot after the core reset (request %0d ring cycles after the release)",
                             data[1], data[2], RESET_FIRST_EDGE + step));
      end
    end
    $display("BENCH NOTE snapshots refused and taken at the end of a core reset: %0d and %0d", refused, taken);
    if (refused == 0 || taken == 0)
      sb.error($sformatf("%0d of %0d snapshots refused; the requests do not straddle the end of the core reset", refused, RESET_STEPS));
  endtask

  // ring_rst_n low for four ring cycles, from ring edge 'first_edge' on
  task automatic ring_reset_at(input longint first_edge, output longint release_edge);
    @(negedge ring_clk);
    while (ring_edge < first_edge - 1) @(negedge ring_clk);
    if (ring_edge != first_edge - 1) sb.error("ring reset missed its start edge");
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    release_edge = ring_edge;
  endtask

  // Ring resets in mid-traffic, each moved one ring cycle later than the one before
  // against a read packet in flight, an APPLY and a snapshot
  task automatic test_ring_reset_busy();
    frm_stream stream;
    int offsets [SLICES];
    int delays [SLICES];

    // OMFI 0 at frames 3 and 23, so a map applied during the sweeps takes effect at frame 23
    stream = new_stream(17);
    for (int s = 0; s < SLICES; s++) begin
      offsets[s] = $urandom_range(31, 0);
      delays[s] = $urandom_range(60, 0);
    end
    start_all(stream, offsets, delays);
    wait_read(stream, 3, 0, 6000);
    expect_event("align", 3, 8'hFF, "alignment");

    ring_reset_packets();
    ring_reset_applies(stream);
    ring_reset_snapshots();
  endtask

  // A read of hop 8 met by a ring reset from 0 to 8 ring cycles after its header. The
  // header never reaches ring_out, and nothing comes back.
  task automatic ring_reset_packets();
    ring_request_t packet;
    logic [8:0] symbols[$];
    logic [15:0] value;
    packet = request(0, 8, REG_ID);
    packet_symbols(packet, symbols);
    for (int step = 0; step < CUT_STEPS; step++) begin
      longint header_edge;
      longint release_edge;
      longint edges[$];
      @(negedge ring_clk);
      header_edge = ring_edge + 4;
      replies.delete();
      fork
        ring_send(symbols, header_edge, edges);
        ring_reset_at(header_edge + step, release_edge);
      join
      repeat (20) @(negedge ring_clk);
      if (replies.size() != 0 || reply_open)
        sb.error($sformatf("a read came back although a ring reset began %0d ring cycles after its header", step));
      replies.delete();
      reply_open = 0;
      reg_read(8, REG_ID, value);
      if (value !== 16'h5C01) sb.error($sformatf("node 8 ID %h after a ring reset", value));
    end
    if (sb.count("align") != 1 || sb.count("leave") != 0) sb.error("a ring reset changed the datapath");
  endtask

  // Each step disables one more slice and meets its APPLY with a ring reset 0 to 6 ring
  // cycles after D0 passes the top node. The core copy keeps the enables it had or
  // loads the new ones, which the dense output and ACTIVE show.
  task automatic ring_reset_applies(frm_stream stream);
    ring_request_t packet;
    logic [8:0] symbols[$];
    logic [7:0] enabled;
    int kept;
    int loaded;
    packet = request(1, 0, REG_CONTROL, CONTROL_APPLY);
    packet_symbols(packet, symbols);
    enabled = 8'hFF;
    kept = 0;
    loaded = 0;
    for (int step = 0; step < RING_APPLY_STEPS; step++) begin
      int slice;
      logic [7:0] held;
      longint header_edge;
      longint release_edge;
      longint edges[$];
      ring_request_t requests[$];
      logic [15:0] data[$];
      logic [15:0] active;
      slice = SLICES - 1 - step;
      held = enabled & ~(8'd1 << slice);
      reg_write(0, REG_SLICE_ENABLE, {8'h00, held});
      sb.allow_leave(slice, sb.read_index());
      @(negedge ring_clk);
      header_edge = ring_edge + 4;
      fork
        ring_send(symbols, header_edge, edges);
        ring_reset_at(header_edge + 3 + step, release_edge);
      join

      // the first access after the release
      requests.push_back(request(0, 0, REG_STATUS));
      ring_access(requests, data, release_edge + 3);
      if (data[0] !== (STATUS_RING_RESET_SEEN | STATUS_CONFIG_VALID))
        sb.error($sformatf("top STATUS %h after a ring reset %0d ring cycles after the D0 of an APPLY", data[0], step));

      wait_cycles(300);
      snapshot(9'h001);
      reg_read(0, REG_ACTIVE, active);
      if (sb.active === held) begin
        loaded++;
        sb.apply(held, '1);
      end
      else if (sb.active === enabled) begin
        kept++;
        sb.leave_from[slice] = NEVER;
      end
      else sb.error($sformatf("slices %02h active after an apply of enables %02h met a ring reset, %02h before it", sb.active, held, enabled));
      if (active !== {8'h01, sb.active})
        sb.error($sformatf("ACTIVE %h while the dense output carries slices %02h", active, sb.active));
      enabled = sb.active;
      if (sb.frame >= 22) sb.error("test sequence late: the sweep reached frame 22");
    end
    $display("BENCH NOTE applies met by a ring reset that kept and that loaded the new enables: %0d and %0d", kept, loaded);
    if (kept == 0 || loaded == 0)
      sb.error($sformatf("%0d of %0d applies kept the old enables; the ring resets do not straddle the load", kept, RING_APPLY_STEPS));

    // the next apply runs as usual, and its map takes effect at OMFI 0
    apply_config(enabled, '1);
    wait_read(stream, 23, 100, 20000);
    expect_event("map", 23, enabled, "map of the apply after the ring resets");
  endtask

  // Every slice loses its input once, which sets the same since-snapshot flags in each.
  // Each step then snapshots another slice node and meets the snapshot with a ring reset
  // 0 to 6 ring cycles after D0 passes that node. The next snapshot shows either the
  // flags that slice 7 shows, or none of them.
  task automatic ring_reset_snapshots();
    ring_request_t requests[$];
    logic [15:0] data[$];
    logic [15:0] flags;
    logic [15:0] lost_lock;
    int kept;
    int cleared;
    snapshot(SLICE_NODES);
    for (int s = 0; s < SLICES; s++) sb.allow_leave(s, sb.read_index());
    flow_expected = 0;
    pause_inputs(100);
    wait_cycles(4000);
    sb.stop();
    snapshot(9'h100);
    reg_read(8, REG_ALARMS, flags);
    reg_read(8, REG_OOF_COUNT, lost_lock);
    flags &= 16'h003C;
    if (flags[5] !== 1'b1) sb.error($sformatf("slice 7 ALARMS %h after a loss of input", flags));
    kept = 0;
    cleared = 0;
    for (int step = 0; step < RING_SNAPSHOT_STEPS; step++) begin
      int hop;
      ring_request_t packet;
      logic [8:0] symbols[$];
      longint header_edge;
      longint release_edge;
      longint edges[$];
      logic [15:0] alarms;
      logic [15:0] count;
      hop = step + 1;
      packet = request(1, hop, REG_CONTROL, CONTROL_SNAPSHOT);
      packet_symbols(packet, symbols);
      @(negedge ring_clk);
      header_edge = ring_edge + 4;
      fork
        ring_send(symbols, header_edge, edges);
        ring_reset_at(header_edge + hop + 3 + step, release_edge);
      join

      // the first access after the release: no snapshot busy, and the snapshot registers at 0
      requests.delete();
      requests.push_back(request(0, hop, REG_STATUS));
      for (int address = REG_ALARMS; address <= REG_OFFSET; address++) requests.push_back(request(0, hop, address));
      ring_access(requests, data, release_edge + 3);
      if (data[0] !== STATUS_RING_RESET_SEEN)
        sb.error($sformatf("node %0d STATUS %h after a ring reset %0d ring cycles after the D0 of a snapshot", hop, data[0], step));
      for (int i = 1; i < data.size(); i++)
        if (data[i] !== 16'h0000) sb.error($sformatf("node %0d register %h reads %h after a ring reset", hop, REG_ALARMS + i - 1, data[i]));

      snapshot(9'(1 << hop));
      reg_read(hop, REG_ALARMS, alarms);
      reg_read(hop, REG_OOF_COUNT, count);
      if ((alarms & 16'h003C) === flags) kept++;
      else if ((alarms & 16'h003C) === 16'h0000) cleared++;
      else sb.error($sformatf("node %0d ALARMS %h after a snapshot met a ring reset, slice 7 shows flags %h", hop, alarms, flags));
      if (count !== lost_lock) sb.error($sformatf("node %0d OOF_COUNT %0d, slice 7 counts %0d", hop, count, lost_lock));
    end
    $display("BENCH NOTE snapshots met by a ring reset with the flags kept and cleared: %0d and %0d", kept, cleared);
    if (kept == 0 || cleared == 0)
      sb.error($sformatf("%0d of %0d snapshots kept their flags; the ring resets do not straddle the sample", kept, RING_SNAPSHOT_STEPS));
  endtask

  // Requests that meet the core family's reset: an APPLY with REALIGN moved across the
  // end of CORE_IN_RESET, then the fall of rst_n moved across an APPLY and across a
  // snapshot. The datapath then aligns with the configuration that every reload loaded.
  task automatic test_reset_requests();
    frm_stream stream;
    logic [7:0] enable;
    logic [159:0] slot_map;
    int offsets [SLICES];
    int delays [SLICES];
    enable = 8'hDB;
    slot_map = random_map(50);
    write_config(enable, slot_map);
    reg_write(0, REG_STATUS, 16'h003E);
    reload_meets_apply();
    fall_meets_apply();
    fall_meets_snapshot();

    stream = new_stream($urandom_range(19, 0));
    for (int s = 0; s < SLICES; s++) begin
      offsets[s] = $urandom_range(31, 0);
      delays[s] = $urandom_range(60, 0);
    end
    wait_config_valid();
    sb.apply(enable, slot_map);
    start_all(stream, offsets, delays);
    wait_read(stream, 3, 0, 6000);
    expect_event("align", 3, enable, "alignment after the reset sweeps");
    wait_read(stream, 4, 300, 3000);
    snapshot(9'h001);
    expect_top(REG_ACTIVE, {8'h01, enable}, "ACTIVE after the reset sweeps");
  endtask

  // Each step resets the core family and writes APPLY with REALIGN one ring cycle later
  // after the release than the step before, between STATUS reads of the top node. The
  // first read samples STATUS before the ring cycle after the APPLY's D0, and the second
  // after it. CONFIG_VALID rises once in every step. The first APPLY that is not refused
  // comes in the ring cycle in which CORE_IN_RESET has cleared, 14 to 16 ring cycles
  // after rst_n rises.
  task automatic reload_meets_apply();
    ring_request_t requests[$];
    int refused_count;
    int run_count;
    int clear_edge;
    string outcomes;
    requests.push_back(request(0, 0, REG_STATUS));
    requests.push_back(request(1, 0, REG_CONTROL, CONTROL_APPLY | CONTROL_REALIGN));
    for (int i = 0; i < 10; i++) requests.push_back(request(0, 0, REG_STATUS));
    refused_count = 0;
    run_count = 0;
    clear_edge = 0;
    outcomes = "";
    for (int step = 0; step < RELOAD_STEPS; step++) begin
      logic [15:0] data[$];
      logic [15:0] status;
      bit refused;
      bit valid;
      fork
        core_reset(40, '0, null, 1);
        begin
          longint release_edge;
          wait (rst_n === 1'b0);
          wait (rst_n === 1'b1);
          release_edge = ring_edge;
          ring_access(requests, data, release_edge + RELOAD_FIRST_EDGE + step);
        end
      join
      wait_config_valid();
      reg_read(0, REG_STATUS, status);
      refused = (status & STATUS_APPLY_REFUSED) != 0;
      if (refused && (data[0] & STATUS_CORE_IN_RESET) == 0)
        sb.error($sformatf("step %0d: APPLY refused although STATUS %h read before it shows CORE_IN_RESET clear", step, data[0]));
      if (!refused && (data[2] & STATUS_CORE_IN_RESET) != 0)
        sb.error($sformatf("step %0d: APPLY not refused although STATUS %h read after it shows CORE_IN_RESET", step, data[2]));
      valid = 0;
      foreach (data[i])
        if (i != 1) begin
          if (valid && (data[i] & STATUS_CONFIG_VALID) == 0)
            sb.error($sformatf("step %0d: CONFIG_VALID fell again after the reload (STATUS read %0d)", step, i));
          if (data[i] & STATUS_CONFIG_VALID) valid = 1;
        end
      if ((status & ~STATUS_APPLY_REFUSED) !== (STATUS_CORE_RESET_SEEN | STATUS_CONFIG_VALID))
        sb.error($sformatf("step %0d: top STATUS %h after the reload", step, status));
      reg_write(0, REG_STATUS, STATUS_APPLY_REFUSED | STATUS_CORE_RESET_SEEN);
      if (refused) refused_count++;
      else run_count++;
      if (!refused && clear_edge == 0) clear_edge = RELOAD_FIRST_EDGE + step + 7;
      outcomes = {outcomes, refused ? " refused" : " taken"};
    end
    $display("BENCH NOTE APPLY with REALIGN at the end of CORE_IN_RESET:%s (first taken in the cycle after ring edge %0d)", outcomes, clear_edge);
    if (refused_count == 0 || run_count == 0)
      sb.error($sformatf("%0d of %0d applies refused; the requests do not straddle the end of CORE_IN_RESET", refused_count, RELOAD_STEPS));
    else if (clear_edge < 14 || clear_edge > 16)
      sb.error($sformatf("CORE_IN_RESET cleared at ring edge %0d after the rise of rst_n, expected 14 to 16", clear_edge));
  endtask

  // Each step writes a request and lets rst_n fall one ring cycle later against its D0
  // than the step before, from 3 ring cycles ahead of D0 to 6 after it. Four STATUS reads
  // follow the request, the first 2 ring cycles after its D0. A request whose node shows
  // CORE_IN_RESET in that read is refused, and one that is no longer busy before any
  // read shows CORE_IN_RESET has completed.
  task automatic request_meets_fall(input int hop, input logic [15:0] control, input logic [15:0] busy_bit,
                                    input logic [15:0] refused_bit, input int step, output bit refused);
    ring_request_t requests[$];
    logic [15:0] data[$];
    logic [15:0] status;
    longint header_edge;
    requests.push_back(request(1, hop, REG_CONTROL, control));
    for (int i = 0; i < 4; i++) requests.push_back(request(0, hop, REG_STATUS));
    @(negedge ring_clk);
    header_edge = ring_edge + 8;
    fork
      ring_access(requests, data, header_edge);
      begin
        @(negedge ring_clk);
        while (ring_edge < header_edge + hop + 3 + FALL_FIRST + step - 1) @(negedge ring_clk);
        core_reset(40);
      end
    join
    wait_config_valid();
    wait_status_clear(9'(1 << hop), busy_bit | STATUS_CORE_IN_RESET, "request after a core reset");
    reg_read(hop, REG_STATUS, status);
    refused = (status & refused_bit) != 0;
    if (!refused && (data[1] & STATUS_CORE_IN_RESET) != 0)
      sb.error($sformatf("node %0d completed a request although STATUS %h read 2 ring cycles after its D0 shows CORE_IN_RESET",
                         hop, data[1]));
    for (int i = 1; i < 5; i++) begin
      if (data[i] & STATUS_CORE_IN_RESET) break;
      if ((data[i] & busy_bit) == 0) begin
        if (refused) sb.error($sformatf("node %0d refused a request that had ended, STATUS %h, before CORE_IN_RESET", hop, data[i]));
        break;
      end
    end
    reg_write(hop, REG_STATUS, refused_bit | STATUS_CORE_RESET_SEEN);
  endtask

  // rst_n falls across an APPLY, which completes or is refused; the reload follows
  task automatic fall_meets_apply();
    int refused_count;
    string outcomes;
    refused_count = 0;
    outcomes = "";
    for (int step = 0; step < FALL_STEPS; step++) begin
      bit refused;
      request_meets_fall(0, CONTROL_APPLY, STATUS_APPLY_BUSY, STATUS_APPLY_REFUSED, step, refused);
      if (refused) refused_count++;
      outcomes = {outcomes, refused ? " refused" : " completed"};
    end
    $display("BENCH NOTE APPLY met by the fall of rst_n:%s", outcomes);
    if (refused_count == 0 || refused_count == FALL_STEPS)
      sb.error($sformatf("%0d of %0d applies refused; the falls of rst_n do not straddle the apply", refused_count, FALL_STEPS));
  endtask

  // rst_n falls across a snapshot of slice 0, started once the slice has found its
  // frame at a new offset. A refused snapshot leaves the registers as the snapshot
  // before it, taken while the slice had no input, and a completed one shows the offset.
  task automatic fall_meets_snapshot();
    ring_request_t requests[$];
    int refused_count;
    string outcomes;
    for (int address = REG_ALARMS; address <= REG_OFFSET; address++) requests.push_back(request(0, 1, address));
    refused_count = 0;
    outcomes = "";
    for (int step = 0; step < FALL_STEPS; step++) begin
      frm_stream stream;
      int offsets [SLICES];
      int delays [SLICES];
      logic [15:0] earlier[$];
      logic [15:0] later[$];
      bit refused;
      wait_config_valid();
      wait_status_clear(9'h002, STATUS_CORE_IN_RESET, "core reset at slice 0");
      snapshot(9'h002);
      ring_access(requests, earlier);
      stream = new_stream(0);
      for (int s = 0; s < SLICES; s++) begin
        offsets[s] = 1 + (step + s) % 31;
        delays[s] = 0;
      end
      if (earlier[4] === 16'(offsets[0])) sb.error("test set-up: the new offset equals the one of the snapshot before");
      start_all(stream, offsets, delays);
      wait_cycles(200);
      request_meets_fall(1, CONTROL_SNAPSHOT, STATUS_SNAP_BUSY, STATUS_SNAP_REFUSED, step, refused);
      ring_access(requests, later);
      if (refused) begin
        refused_count++;
        foreach (earlier[i])
          if (later[i] !== earlier[i])
            sb.error($sformatf("node 1 register %h reads %h after a refused snapshot, %h before it", REG_ALARMS + i, later[i], earlier[i]));
      end
      else if (later[4] !== 16'(offsets[0]))
        sb.error($sformatf("node 1 OFFSET %h after a completed snapshot, expected %0d", later[4], offsets[0]));
      outcomes = {outcomes, refused ? " refused" : " completed"};
    end
    $display("BENCH NOTE snapshot met by the fall of rst_n:%s", outcomes);
    if (refused_count == 0 || refused_count == FALL_STEPS)
      sb.error($sformatf("%0d of %0d snapshots refused; the falls of rst_n do not straddle the snapshot", refused_count, FALL_STEPS));
  endtask

  // saturating workload: every input valid every cycle, every slot kept
  task automatic test_workload();
    frm_stream stream;
    int offsets [SLICES];
    int delays [SLICES];
    longint start_cycle;
    longint start_words;
    longint cycles;
    longint words;
    real gbps;
    stream = new_stream($urandom_range(19, 0));
    for (int s = 0; s < SLICES; s++) begin
      offsets[s] = $urandom_range(31, 0);
      delays[s] = $urandom_range(100, 0);
    end
    start_all(stream, offsets, delays);
    wait_read(stream, 3, 0, 6000);
    expect_event("align", 3, 8'hFF, "alignment");
    wait_read(stream, 3, 400, 3000);
    start_cycle = cycle;
    start_words = words_out;
    wait_cycles(2 * FRAME_WORDS);
    cycles = cycle - start_cycle;
    words = words_out - start_words;
    gbps = real'(words) * 128.0 / (real'(cycles) * period_ns);
    $display("FIGURE dense_gbps %.1f", gbps);
    if (words != 8 * cycles) sb.error($sformatf("%0d words in %0d cycles of the saturating workload", words, cycles));
    wait_read(stream, 6, 0, 3000);
    if (sb.count("leave") != 0) sb.error("a slice left during the workload");
  endtask

  // ---------------------------------------------------------------- main

  initial begin
    real limit_ns;
    sb = new();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    case (test_name)
      "skew": limit_ns = 840000.0;
      "omfi": limit_ns = 300000.0;
      "relock": limit_ns = 560000.0;
      "offsets": limit_ns = 160000.0;
      default: limit_ns = 80000.0;
    endcase
    fork
      begin
        #(limit_ns);
        $display("BENCH FAIL watchdog: test %s still running at %0.0f ns", test_name, limit_ns);
        $finish;
      end
    join_none

    // power-up: ring reset first, then the core family
    #40;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    #60;
    @(negedge core_clk);
    rst_n = 1'b1;
    while (release_edges < 10) @(negedge core_clk);
    lane = 0;
    monitor_on = 1;
    wait_config_valid();

    case (test_name)
      "offsets": test_offsets();
      "omfi": test_omfi();
      "slotmaps": test_slotmaps();
      "skew": test_skew();
      "relock": test_relock();
      "resets": test_resets();
      "ring": test_ring();
      "workload": test_workload();
      "snapshots": test_snapshots();
      "ring_reset_busy": test_ring_reset_busy();
      "reset_requests": test_reset_requests();
      default: sb.error($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(20);
    $display("BENCH %s: %0d dense words checked, %0d errors, %0d cycles", test_name, sb.checked, sb.errors, cycle);
    if (sb.checked < 1000) sb.error("too few dense words checked");
    if (sb.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", sb.errors);
    $finish;
  end

endmodule
