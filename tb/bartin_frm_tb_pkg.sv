// Dense output scoreboard of the Bartin-FRM testbench.
// It walks the expected reads (common frame position, active set, slot map) of
// the reference model and matches the observed words in order. The bench says
// where a slice may leave or join; the scoreboard finds out whether it did from
// the data, logs alignments, joins, leaves and slot map changes, and checks the
// overhead and first markers of every word.
package bartin_frm_tb_pkg;
  import frm_model_pkg::*;

  typedef struct {
    word_t data;
    bit oh;
    bit first;
  } dense_word_t;

  typedef struct {
    string kind;
    int frame;
    int position;
    logic [7:0] slices;
    longint cycle;
  } sb_event_t;

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  class dense_scoreboard;
    frm_stream stream;
    frm_stream next_stream;
    logic [7:0] enabled;
    logic [7:0] active;
    logic [7:0] may_join;
    longint leave_from[SLICES];
    logic [159:0] slot_map;
    logic [159:0] pending_map;
    bit pending;
    int pending_frame;
    bit running;
    int frame;
    int position;

    // state within the current read
    int next_slice;
    int read_words;
    bit read_first;
    bit read_align;
    bit read_map;
    logic [7:0] read_joined;
    int align_lowest;

    dense_word_t fifo[$];
    sb_event_t log[$];
    int errors;
    longint checked;
    longint cycle;
    int max_reports;

    function new();
      enabled = 8'hFF;
      slot_map = '1;
      max_reports = 12;
      reset();
    endfunction

    // core reset: everything in flight is gone
    function void reset();
      running = 0;
      active = '0;
      may_join = '0;
      pending = 0;
      fifo.delete();
      for (int s = 0; s < SLICES; s++) leave_from[s] = NEVER;
      next_slice = 0;
    endfunction

    function void error(string text);
      errors++;
      if (errors <= max_reports) $display("BENCH ERROR cycle %0d: %s", cycle, text);

      // a broken design fails quickly instead of running on
      if (errors == 50) begin
        $display("BENCH FAIL after %0d errors", errors);
        $finish;
      end
    endfunction

    function void note(string kind, int frame_number, int word_position, logic [7:0] slices);
      sb_event_t entry;
      entry.kind = kind;
      entry.frame = frame_number;
      entry.position = word_position;
      entry.slices = slices;
      entry.cycle = cycle;
      log.push_back(entry);
      $display("SB %0d: %s frame %0d word %0d slices %02h", cycle, kind, frame_number, word_position, slices);
    endfunction

    function longint read_index();
      return longint'(frame) * FRAME_WORDS + position;
    endfunction

    // a configuration applied through the ring
    function void apply(logic [7:0] enable, logic [159:0] new_map);
      enabled = enable;
      if (!running) begin
        slot_map = new_map;
        pending = 0;
        return;
      end
      pending = 1;
      pending_map = new_map;
      pending_frame = stream.next_omfi_zero(frame + 1);
      for (int s = 0; s < SLICES; s++)
        if (!enable[s] && active[s]) allow_leave(s, read_index());
    endfunction

    // every slice has left without a word to show it (loss of input, realign)
    function void stop();
      if (running) note("idle", frame, position, 0);
      running = 0;
      active = '0;
      next_slice = 0;
    endfunction

    function void allow_leave(int slice, longint index);
      leave_from[slice] = index;
    endfunction

    function void push(word_t data, bit oh, bit first);
      dense_word_t entry;
      entry.data = data;
      entry.oh = oh;
      entry.first = first;
      fifo.push_back(entry);
    endfunction

    // idle: the first word of an alignment names the frame and the lowest slice
    function bit start_alignment();
      dense_word_t head;
      frm_stream tries[$];
      head = fifo[0];
      if (!head.first) begin
        error($sformatf("word without an alignment: %032h", head.data));
        void'(fifo.pop_front());
        return 0;
      end
      if (next_stream != null) tries.push_back(next_stream);
      if (stream != null) tries.push_back(stream);
      foreach (tries[i]) begin
        for (int cycle_of_mfas = 0; cycle_of_mfas < 2; cycle_of_mfas++) begin
          int candidate;
          candidate = tries[i].next_mfas_zero(0) + 256 * cycle_of_mfas;
          for (int s = 0; s < SLICES; s++)
            if (enabled[s] && head.data == tries[i].word(s, candidate, 0)) begin
              stream = tries[i];
              running = 1;
              frame = candidate;
              position = 0;
              active = '0;
              align_lowest = s;
              read_align = 1;
              next_slice = 0;
              read_words = 0;
              read_joined = '0;
              read_map = 0;
              for (int k = 0; k < SLICES; k++) leave_from[k] = NEVER;
              return 1;
            end
        end
      end
      error($sformatf("first word matches no frame start of an enabled slice: %032h", head.data));
      void'(fifo.pop_front());
      return 0;
    endfunction

    function void begin_read();
      read_words = 0;
      read_joined = '0;
      read_map = 0;
      if (position == 0 && pending && frame >= pending_frame) begin
        slot_map = pending_map;
        pending = 0;
        read_map = 1;
        note("map", frame, 0, active);
      end
    endfunction

    function void end_read();
      bit expect_first;
      expect_first = read_align || read_map || (read_joined != 0);
      if (read_words > 0 && read_first != expect_first)
        error($sformatf("dense_first %0d on the read at frame %0d word %0d, expected %0d", read_first, frame, position, expect_first));
      if (read_align) note("align", frame, position, active);
      else if (read_joined != 0) note("join", frame, position, read_joined);
      read_align = 0;
      next_slice = 0;
      position++;
      if (position == FRAME_WORDS) begin
        position = 0;
        frame++;
      end
      if (active == 0) begin
        running = 0;
        note("idle", frame, position, 0);
      end
      else begin
        begin_read();
      end
    endfunction

    function void consume(int slice, dense_word_t head);
      void'(fifo.pop_front());
      checked++;
      if (head.oh != is_overhead(position))
        error($sformatf("dense_oh %0d for slice %0d frame %0d word %0d", head.oh, slice, frame, position));
      if (read_words == 0) read_first = head.first;
      else if (head.first)
        error($sformatf("dense_first on a later word of the read, slice %0d frame %0d word %0d", slice, frame, position));
      read_words++;
    endfunction

    // match as many observed words as there are
    function void step();
      while (fifo.size() > 0) begin
        if (!running) begin
          if (!start_alignment()) continue;
          begin_read();
        end
        while (next_slice < SLICES) begin
          int s;
          bit member;
          bit joining;
          bit optional;
          dense_word_t head;
          word_t expected;
          s = next_slice;
          member = active[s];
          joining = 0;
          if (!member && enabled[s]) begin
            if (read_align) joining = s >= align_lowest;
            else joining = position == 0 && stream.mfas(frame) == 0 && may_join[s];
          end
          if (!(member || joining) || !keep_word(slot_map, s, position, stream.omfi(frame))) begin
            next_slice++;
            continue;
          end
          if (fifo.size() == 0) return;
          head = fifo[0];
          expected = stream.word(s, frame, position);
          optional = member && read_index() >= leave_from[s];
          if (head.data == expected) begin
            if (joining) begin
              active[s] = 1;
              read_joined[s] = 1;
              if (!read_align) may_join[s] = 0;
            end
            consume(s, head);
          end
          else if (optional) begin
            active[s] = 0;
            leave_from[s] = NEVER;
            note("leave", frame, position, 8'(1 << s));
          end
          else if (member) begin
            error($sformatf("slice %0d frame %0d (MFAS %0d OMFI %0d) word %0d: expected %032h got %032h",
                            s, frame, stream.mfas(frame), stream.omfi(frame), position, expected, head.data));
            consume(s, head);
          end
          next_slice++;
        end
        end_read();
      end
    endfunction

    // events of one kind, in order
    function int count(string kind);
      int n;
      n = 0;
      foreach (log[i]) if (log[i].kind == kind) n++;
      return n;
    endfunction

    function sb_event_t last(string kind);
      sb_event_t none;
      none.kind = "";
      none.frame = -1;
      none.slices = '0;
      for (int i = log.size() - 1; i >= 0; i--) if (log[i].kind == kind) return log[i];
      return none;
    endfunction
  endclass

endpackage
