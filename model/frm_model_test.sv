// Self-test of the reference model against the frame format by byte and column.
module frm_model_test;
  import frm_model_pkg::*;

  int errors = 0;

  task automatic expect_equal(longint got, longint expected, string what);
    if (got != expected) begin
      errors++;
      $display("MODEL ERROR %s: got %0d expected %0d", what, got, expected);
    end
  endtask

  initial begin
    frm_stream stream;
    logic [7:0] bytes[$];
    int prefix;
    int found;
    int counts[SLOTS];
    word_t value;
    logic [7:0] parity;

    // slot rule examples
    expect_equal(slot_of(1, 1), 12, "first payload word of OMFI 1");
    expect_equal(slot_of(955, 19), 19, "last payload word of OMFI 19");
    for (int k = 0; k < SLOTS; k++)
      expect_equal(slot_of(1, wrap(k + 1, SLOTS)), wrap(slot_of(955, k) + 1, SLOTS), "slot continuity");

    // every slot gets the same share over an OPU multiframe
    for (int t = 0; t < SLOTS; t++) counts[t] = 0;
    for (int k = 0; k < SLOTS; k++)
      for (int p = 0; p < FRAME_WORDS; p++)
        if (!is_overhead(p)) counts[slot_of(p, k)]++;
    for (int t = 0; t < SLOTS; t++) expect_equal(counts[t], 952, "words of one slot in 20 frames");

    // byte stream of slice 3 at several offsets
    for (prefix = 0; prefix < 32; prefix += 7) begin
      stream = new(32'h1234_0000 + prefix, 250, 17);
      bytes.delete();
      for (longint i = 0; i < 3 * FRAME_WORDS + 4; i++) begin
        value = stream.input_word(3, prefix, i);
        for (int k = 0; k < 16; k++) bytes.push_back(value[8*k +: 8]);
      end

      // FAS only at the frame starts
      found = 0;
      for (int b = 0; b + 6 <= bytes.size(); b++)
        if (bytes[b] == 8'hF6 && bytes[b+1] == 8'hF6 && bytes[b+2] == 8'hF6 &&
            bytes[b+3] == 8'h28 && bytes[b+4] == 8'h28 && bytes[b+5] == 8'h28) begin
          expect_equal(wrap(b - prefix, 15296), 0, "FAS position");
          found++;
        end
      expect_equal(found, 4, "FAS count");

      for (int f = 0; f < 3; f++) begin
        int base;
        base = prefix + 15296 * f;
        expect_equal(bytes[base + 6], wrap(250 + f, 256), "MFAS byte");
        expect_equal(bytes[base + 3 * 3824 + 15], wrap(17 + f, 20), "OMFI at row 4 column 16");

        // BIP-8 by rows and columns 15 to 3824
        parity = '0;
        for (int r = 0; r < 4; r++)
          for (int c = 15; c <= 3824; c++) parity ^= bytes[base + 3824 * r + c - 1];
        expect_equal(parity, stream.bip(3, f), "BIP-8 over the OPU area");
        expect_equal(stream.word(3, f + 2, 0) >> 64 & 8'hFF, parity, "SM BIP-8 two frames later");
      end
    end

    // errored FAS and BIP fields
    stream = new(32'h55, 0, 0);
    stream.error_fas(2, 4, 8);
    stream.bip_bad_frame[2] = 6;
    stream.error_mfas(2, 1, 2);
    for (int f = 0; f < 10; f++) begin
      value = stream.word(2, f, 0);
      expect_equal(value[47:0] != FAS, f >= 4 && f <= 8, "errored FAS");
      expect_equal(value[55:48] != stream.mfas(f), f >= 1 && f <= 2, "errored MFAS");
      expect_equal(value[71:64] != stream.bip(2, f - 2), f == 6, "errored BIP");
    end

    // planted FAS and a wrong OMFI, both inside the BIP-8 of their frame
    stream = new(32'h77, 0, 5);
    stream.plant_fas(1, 2, 9);
    stream.plant_fas(1, 3, 16 * 500 + 7);
    stream.omfi_bad_frame[1] = 2;
    value = stream.word(1, 2, 0);
    expect_equal(value[119:72], FAS, "FAS planted at byte 9 of word 0");
    expect_equal(value[47:0], FAS, "true FAS beside a planted one");
    expect_equal(value[55:48], 2, "MFAS beside a planted FAS");
    value = stream.word(1, 3, 500);
    expect_equal(value[103:56], FAS, "FAS planted at byte 7 of word 500");
    expect_equal(stream.word(0, 3, 500) == value, 0, "planted FAS on one slice only");
    expect_equal(stream.word(1, 2, OMFI_WORD) >> 120, 14, "wrong OMFI");
    expect_equal(stream.word(1, 3, OMFI_WORD) >> 120, 8, "OMFI after the wrong one");
    for (int f = 2; f < 4; f++) begin
      value = '0;
      for (int p = 0; p < FRAME_WORDS; p++) begin
        word_t part;
        part = stream.word(1, f, p);
        if (is_overhead(p)) part[111:0] = '0;
        value ^= part;
      end
      parity = '0;
      for (int k = 0; k < 16; k++) parity ^= value[8*k +: 8];
      expect_equal(stream.word(1, f + 2, 0) >> 64 & 8'hFF, parity, "SM BIP-8 over planted fields");
    end

    if (errors == 0) $display("MODEL PASS");
    else $display("MODEL FAIL %0d errors", errors);
    $finish;
  end
endmodule
