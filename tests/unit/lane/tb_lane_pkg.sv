// Container formats and set arithmetic for the lane testbench
package tb_lane_pkg;

  typedef bit [65535:0] set_t;
  typedef bit [255:0] beat_t;
  typedef beat_t beat_queue_t[$];

  localparam int ARRAY = 0;
  localparam int BITMAP = 1;
  localparam int RUN = 2;

  function automatic int beats_of(int ctype, int count);
    if (ctype == ARRAY) begin
      return count == 0 ? 1 : (count + 15) / 16;
    end
    if (ctype == RUN) begin
      return count == 0 ? 1 : (count + 7) / 8;
    end
    return 256;
  endfunction

  function automatic set_t decode(int ctype, int count, beat_queue_t beats);
    set_t values = '0;
    if (ctype == BITMAP) begin
      for (int word = 0; word < 256; word++) begin
        values[256 * word +: 256] = beats[word];
      end
    end else if (ctype == ARRAY) begin
      for (int index = 0; index < count; index++) begin
        values[beats[index / 16][16 * (index % 16) +: 16]] = 1'b1;
      end
    end else begin
      for (int index = 0; index < count; index++) begin
        int start = int'(beats[index / 8][32 * (index % 8) +: 16]);
        int length = int'(beats[index / 8][32 * (index % 8) + 16 +: 16]) + 1;
        for (int value = start; value < start + length && value < 65536; value++) begin
          values[value] = 1'b1;
        end
      end
    end
    return values;
  endfunction

  function automatic int count_runs(set_t values);
    int runs = 0;
    bit previous = 1'b0;
    for (int value = 0; value < 65536; value++) begin
      if (values[value] && !previous) begin
        runs++;
      end
      previous = values[value];
    end
    return runs;
  endfunction

  function automatic beat_queue_t encode_array(set_t values);
    beat_queue_t beats;
    beat_t beat = '0;
    int slot = 0;
    for (int value = 0; value < 65536; value++) begin
      if (values[value]) begin
        beat[16 * slot +: 16] = 16'(value);
        slot++;
        if (slot == 16) begin
          beats.push_back(beat);
          beat = '0;
          slot = 0;
        end
      end
    end
    if (slot != 0 || beats.size() == 0) begin
      beats.push_back(beat);
    end
    return beats;
  endfunction

  function automatic beat_queue_t encode_runs(set_t values);
    beat_queue_t beats;
    beat_t beat = '0;
    int slot = 0;
    int value = 0;
    while (value < 65536) begin
      if (values[value]) begin
        int start = value;
        while (value < 65536 && values[value]) begin
          value++;
        end
        beat[32 * slot +: 16] = 16'(start);
        beat[32 * slot + 16 +: 16] = 16'(value - start - 1);
        slot++;
        if (slot == 8) begin
          beats.push_back(beat);
          beat = '0;
          slot = 0;
        end
      end else begin
        value++;
      end
    end
    if (slot != 0 || beats.size() == 0) begin
      beats.push_back(beat);
    end
    return beats;
  endfunction

  function automatic beat_queue_t encode_bitmap(set_t values);
    beat_queue_t beats;
    for (int word = 0; word < 256; word++) begin
      beats.push_back(values[256 * word +: 256]);
    end
    return beats;
  endfunction

  // Operands in words of their own, for the word skip
  function automatic bit skip_pattern(string pattern);
    return pattern == "threes_low" || pattern == "threes_high" || pattern == "sixteen_high" || pattern == "sparse_low"
           || pattern == "dense_low" || pattern == "cover_high";
  endfunction

  function automatic set_t skip_values(string pattern);
    set_t values = '0;
    if (pattern == "threes_low" || pattern == "threes_high") begin
      // Runs of three values, 17 in each of 120 words; the low set also
      // has a run over the whole upper half
      int base = pattern == "threes_high" ? 32768 : 0;
      for (int word = 0; word < 120; word++) begin
        for (int index = 0; index < 17; index++) begin
          for (int value = 0; value < 3; value++) values[base + 256 * word + 15 * index + value] = 1'b1;
        end
      end
      if (pattern == "threes_low") values[65535:32768] = '1;
    end else if (pattern == "sixteen_high") begin
      // 16 values in each of words 128 to 255
      for (int word = 128; word < 256; word++) begin
        for (int index = 0; index < 16; index++) values[256 * word + 16 * index + 5] = 1'b1;
      end
    end else if (pattern == "dense_low") begin
      // 33 values in each of words 0 to 119 and one in each of 128 to 247,
      // so that the array meets every word that the runs below meet
      for (int word = 0; word < 120; word++) begin
        for (int index = 0; index < 33; index++) values[256 * word + 7 * index] = 1'b1;
      end
      for (int word = 128; word < 248; word++) values[256 * word + 1] = 1'b1;
    end else if (pattern == "cover_high") begin
      // One run over words 0 to 119, and runs of three values, 17 in each of
      // words 128 to 247
      values[120 * 256 - 1:0] = '1;
      for (int word = 128; word < 248; word++) begin
        for (int index = 0; index < 17; index++) values[256 * word + 15 * index +: 3] = 3'b111;
      end
    end else begin
      // A run of two values in each of words 0 to 126, and one from the
      // middle of word 127 to the middle of word 130
      for (int word = 0; word < 127; word++) values[256 * word + 40 +: 2] = 2'b11;
      values[256 * 130 + 100:256 * 127 + 128] = '1;
    end
    return values;
  endfunction

  function automatic int cardinality(set_t values);
    return $countones(values);
  endfunction

endpackage
