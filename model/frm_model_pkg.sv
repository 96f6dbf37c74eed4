// Reference model of the Bartin-FRM streams, written from the interface page.
// A frm_stream generates the OTUC frames of all slices for one traffic epoch
// (FAS, MFAS, SM BIP-8 of the frame two earlier, OMFI) and the input words at
// any byte offset. The keep rule and overhead marking give the expected dense
// words of each read, in slice order.
package frm_model_pkg;

  localparam int FRAME_WORDS = 956;
  localparam int SLICES = 8;
  localparam int SLOTS = 20;
  localparam int OMFI_WORD = 717;
  localparam logic [47:0] FAS = 48'h28_28_28_F6_F6_F6;

  typedef logic [127:0] word_t;

  // splitmix64 finalizer
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic int wrap(int value, int modulus);
    int r;
    r = value % modulus;
    if (r < 0) r += modulus;
    return r;
  endfunction

  // frame position helpers
  function automatic bit is_overhead(int position);
    return position == 0 || position == 239 || position == 478 || position == 717;
  endfunction

  function automatic int payload_number(int position);
    if (position < 239) return position - 1;
    if (position < 478) return position - 2;
    if (position < 717) return position - 3;
    return position - 4;
  endfunction

  function automatic int slot_of(int position, int omfi);
    return (12 * omfi + payload_number(position)) % SLOTS;
  endfunction

  function automatic bit keep_word(logic [159:0] slot_map, int slice, int position, int omfi);
    if (is_overhead(position)) return 1'b1;
    return slot_map[SLOTS * slice + slot_of(position, omfi)];
  endfunction

  class frm_stream;
    logic [31:0] seed;
    int mfas0;
    int omfi0;
    bit fas_bad[longint];
    bit mfas_bad[longint];
    bit bip_bad[longint];
    int bip_bad_frame[SLICES];
    int omfi_bad_frame[SLICES];
    logic [7:0] bip_cache[longint];

    // FAS patterns planted in the frame content, by slice, frame and frame byte
    int false_fas_slice[$];
    int false_fas_frame[$];
    int false_fas_byte[$];

    function new(logic [31:0] stream_seed, int first_mfas, int first_omfi);
      seed = stream_seed;
      mfas0 = first_mfas;
      omfi0 = first_omfi;
      for (int s = 0; s < SLICES; s++) begin
        bip_bad_frame[s] = -1;
        omfi_bad_frame[s] = -1;
      end
    endfunction

    function int mfas(int frame);
      return wrap(mfas0 + frame, 256);
    endfunction

    function int omfi(int frame);
      return wrap(omfi0 + frame, SLOTS);
    endfunction

    // first frame at or after 'frame' with MFAS 0
    function int next_mfas_zero(int frame);
      return frame + wrap(-mfas(frame), 256);
    endfunction

    function int next_omfi_zero(int frame);
      return frame + wrap(-omfi(frame), SLOTS);
    endfunction

    // random content
    function word_t raw(int slice, int frame, int position);
      logic [63:0] key;
      key = {seed, slice[3:0], 16'(frame + 1024), position[11:0]};
      return {mix64(key ^ 64'h5151_0000_0000_0003), mix64(key)};
    endfunction

    // errored FAS or MFAS in frames first to last of a slice
    function void error_fas(int slice, int first, int last);
      for (int f = first; f <= last; f++) fas_bad[longint'(slice) * 65536 + f] = 1;
    endfunction

    function void error_mfas(int slice, int first, int last);
      for (int f = first; f <= last; f++) mfas_bad[longint'(slice) * 65536 + f] = 1;
    endfunction

    // wrong SM BIP-8 in frames first to last of a slice
    function void error_bip(int slice, int first, int last);
      for (int f = first; f <= last; f++) bip_bad[longint'(slice) * 65536 + f] = 1;
    endfunction

    // a false FAS must sit within one 16-byte word and off the frame alignment overhead
    function void plant_fas(int slice, int frame, int frame_byte);
      false_fas_slice.push_back(slice);
      false_fas_frame.push_back(frame);
      false_fas_byte.push_back(frame_byte);
      bip_cache.delete();
    endfunction

    // OMFI as sent; a wrong value below 20 on the chosen frame of a slice
    function logic [7:0] omfi_sent(int slice, int frame);
      if (frame == omfi_bad_frame[slice]) return 8'(wrap(omfi(frame) + 7, SLOTS));
      return 8'(omfi(frame));
    endfunction

    // frame word without the frame alignment overhead
    function word_t content(int slice, int frame, int position);
      word_t value;
      value = raw(slice, frame, position);
      if (position == OMFI_WORD) value[127:120] = omfi_sent(slice, frame);
      foreach (false_fas_slice[i])
        if (slice == false_fas_slice[i] && frame == false_fas_frame[i] && position == false_fas_byte[i] / 16)
          value[8 * (false_fas_byte[i] % 16) +: 48] = FAS;
      return value;
    endfunction

    // BIP-8 over the OPU area: bytes 14 and 15 of the row overhead words and every payload byte
    function logic [7:0] bip(int slice, int frame);
      longint key;
      word_t sum;
      word_t value;
      logic [7:0] result;
      key = longint'(slice) * 65536 + longint'(frame) + 1024;
      if (bip_cache.exists(key)) return bip_cache[key];
      sum = '0;
      for (int position = 0; position < FRAME_WORDS; position++) begin
        value = content(slice, frame, position);
        if (is_overhead(position)) value[111:0] = '0;
        sum ^= value;
      end
      result = '0;
      for (int k = 0; k < 16; k++) result ^= sum[8*k +: 8];
      bip_cache[key] = result;
      return result;
    endfunction

    function word_t word(int slice, int frame, int position);
      word_t value;
      int bad_byte;
      value = content(slice, frame, position);
      if (position == 0) begin
        value[47:0] = FAS;
        bad_byte = wrap(frame, 6);
        if (fas_bad.exists(longint'(slice) * 65536 + frame))
          value[8*bad_byte +: 8] ^= 8'h10;
        value[55:48] = 8'(mfas(frame));
        if (mfas_bad.exists(longint'(slice) * 65536 + frame)) value[55:48] ^= 8'h80;
        value[71:64] = bip(slice, frame - 2);
        if (frame == bip_bad_frame[slice] || bip_bad.exists(longint'(slice) * 65536 + frame)) value[71:64] ^= 8'h5A;
      end
      return value;
    endfunction

    // word of the byte stream: 'prefix' random bytes, then frames 0, 1, ...
    function word_t linear(int slice, longint index);
      if (index < 0) return raw(slice, int'(index) - 100, 4095);
      return word(slice, int'(index / FRAME_WORDS), int'(index % FRAME_WORDS));
    endfunction

    function word_t input_word(int slice, int prefix, longint index);
      longint start;
      longint first;
      int shift;
      logic [255:0] pair;
      start = 16 * index - prefix + 32;
      first = start / 16 - 2;
      shift = int'(start % 16);
      pair = {linear(slice, first + 1), linear(slice, first)};
      pair = pair >> (8 * shift);
      return pair[127:0];
    endfunction
  endclass

endpackage
