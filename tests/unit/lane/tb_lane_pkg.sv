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

  function automatic int cardinality(set_t values);
    return $countones(values);
  endfunction

endpackage
