  // expected frames of the reference model
  class expected_t;
    int channel;
    int seq;
    int status;
    int length;
    int trigger;
    longint cycles;
    int stamps;
    logic [31:0] words[$];
  endclass

  expected_t expected[SLOTS][$];

  function automatic void split_words(input string text, ref string fields[$]);
    int start;
    fields.delete();
    start = -1;
    for (int i = 0; i <= text.len(); i++) begin
      bit blank;
      blank = i == text.len() || text[i] == 8'd32 || text[i] == 8'd9 || text[i] == 8'd10 || text[i] == 8'd13;
      if (!blank && start < 0)
        start = i;
      else if (blank && start >= 0) begin
        fields.push_back(text.substr(start, i - 1));
        start = -1;
      end
    end
  endfunction

  // records: frame CH SEQ STATUS LEN TRIG CYCLES STAMPS W0 ...
  task automatic load_expected(input string path);
    int file;
    string text;
    string fields[$];
    int records;
    foreach (expected[c])
      expected[c].delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    records = 0;
    while ($fgets(text, file) > 0) begin
      expected_t record;
      if (text.len() >= 2 && text.substr(0, 1) == "//")
        continue;
      split_words(text, fields);
      if (fields.size() == 0)
        continue;
      if (fields[0] != "frame" || fields.size() < 8) begin
        fail($sformatf("%s: unreadable record %s", path, text));
        continue;
      end
      record = new();
      record.channel = fields[1].atohex();
      record.seq = fields[2].atohex();
      record.status = fields[3].atohex();
      record.length = fields[4].atohex();
      record.trigger = fields[5].atohex();
      record.cycles = fields[6].atohex();
      record.stamps = fields[7].atohex();
      for (int i = 8; i < fields.size(); i++)
        record.words.push_back(32'(fields[i].atohex()));
      if (record.words.size() != record.length || record.channel >= CHANNELS)
        fail($sformatf("%s: record of channel %0d has %0d words for length %0d", path, record.channel,
                       record.words.size(), record.length));
      else begin
        expected[record.channel].push_back(record);
        records++;
      end
    end
    $fclose(file);
    if (records == 0)
      fail($sformatf("%s holds no frames", path));
  endtask

  // compares one channel's frames with the model's and returns the number that matched
  function automatic int compare_channel(input int channel, input logic [31:0] trigger_stamps[$],
                                         input string scenario, ref longint lost);
    int matched;
    int count;
    frame_t frame;
    expected_t record;
    matched = 0;
    count = results.frames[channel].size();
    if (count != expected[channel].size())
      fail($sformatf("%s: channel %0d delivered %0d frames, the model %0d", scenario, channel, count,
                     expected[channel].size()));
    for (int i = 0; i < count && i < expected[channel].size(); i++) begin
      string difference;
      logic [31:0] base;
      logic [31:0] want;
      int first_stamp;
      int last_stamp;
      frame = results.frames[channel][i];
      record = expected[channel][i];
      difference = "";
      base = 32'd0;
      if (record.stamps != 0) begin
        if (record.trigger < trigger_stamps.size())
          base = trigger_stamps[record.trigger];
        else
          difference = $sformatf("trigger %0d was never raised", record.trigger);
      end
      if (frame.seq != record.seq || frame.status != record.status || frame.length != record.length)
        difference = $sformatf("header seq %0d status %h length %0d, model seq %0d status %h length %0d",
                               frame.seq, frame.status, frame.length, record.seq, record.status, record.length);
      else
        for (int w = 0; w < record.length; w++) begin
          want = record.stamps[w] ? base + record.words[w] : record.words[w];
          if (frame.words[w] !== want && difference == "")
            difference = $sformatf("word %0d is %h, model %h", w, frame.words[w], want);
        end
      first_stamp = -1;
      last_stamp = -1;
      for (int w = 0; w < record.length && w < 32; w++)
        if (record.stamps[w]) begin
          if (first_stamp < 0)
            first_stamp = w;
          last_stamp = w;
        end
      if (first_stamp >= 0 && last_stamp > first_stamp && frame.words.size() > last_stamp)
        lost += longint'(int'(frame.words[last_stamp] - frame.words[first_stamp])) - record.cycles;
      if (difference == "")
        matched++;
      else
        fail($sformatf("%s: channel %0d frame %0d: %s", scenario, channel, i, difference));
    end
    return matched;
  endfunction
