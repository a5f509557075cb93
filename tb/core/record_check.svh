// Record files of the model and the per-link comparison, shared by the core testbenches.
  typedef struct {
    logic [1:0]  kind;
    logic [95:0] data;
  } output_item_t;

  output_item_t expected [8][$];
  int received [8] = '{default: 0};
  int record_limit = 1 << 30;
  int errors = 0;
  int error_limit = 20;

  task automatic fail(string message);
    $display("ERROR: %s", message);
    $fatal(1);
  endtask

  task automatic error(string message);
    if (errors < error_limit) $display("ERROR: %s", message);
    errors++;
  endtask

  task automatic read_records(int link, string path);
    int file = $fopen(path, "r");
    string line;
    output_item_t item;
    int number, flags;
    logic [31:0] w0, w1, w2;
    longint drops, lost;
    if (file == 0) fail($sformatf("cannot open %s", path));
    while ($fgets(line, file)) begin
      if (line.len() < 2) continue;
      item.data = '0;
      if (line[0] == "F" && $sscanf(line, "F %h", number) == 1) begin
        item.kind = REC_FRAGMENT_START;
        item.data[23:0] = 24'(number);
      end else if (line[0] == "R" && $sscanf(line, "R %h %h %h", w0, w1, w2) == 3) begin
        item.kind = REC_RECORD;
        item.data = {w0, w1, w2};
      end else if (line[0] == "X" && $sscanf(line, "X %h %d %d", flags, drops, lost) == 3) begin
        item.kind = REC_FRAGMENT_END;
        item.data[79:0] = {32'(lost), 32'(drops), 16'(flags)};
      end else begin
        fail($sformatf("%s: cannot parse '%s'", path, line));
      end
      expected[link].push_back(item);
    end
    $fclose(file);
  endtask

  // Outputs are compared a fragment at a time. The model's records have
  // passed the builder's record limit, so the first record_limit records of
  // each fragment count and the builder's flag is ignored. The model has no
  // output drops: where back-pressure made the finder drop clusters, the
  // fragment must say so, its records must be the model's in order with
  // exactly drop_count missing, and its lost charge can only be higher.
  logic [95:0] fragment [8][$];
  int drop_fragments = 0;
  int extra_drops [8] = '{default: 0};

  task automatic check_fragment(int link, logic [95:0] end_data);
    logic [95:0] model [$];
    output_item_t item;
    event_end_t actual, wanted;
    int model_index = 0, kept, missing;
    bit dropped;
    while (expected[link].size() > 0 && expected[link][0].kind == REC_RECORD)
      model.push_back(expected[link].pop_front().data);
    if (expected[link].size() == 0 || expected[link][0].kind != REC_FRAGMENT_END) begin
      error($sformatf("link %0d: fragment end with no model fragment end", link));
      return;
    end
    item = expected[link].pop_front();
    actual = event_end_t'(end_data[79:0]);
    wanted = event_end_t'(item.data[79:0]);
    dropped = actual.flags[FLAG_OUTPUT_DROP] && !wanted.flags[FLAG_OUTPUT_DROP];
    kept = fragment[link].size() < record_limit ? fragment[link].size() : record_limit;
    if (!dropped) begin
      if (kept != model.size())
        error($sformatf("link %0d: fragment of %0d records, model %0d", link, kept, model.size()));
      for (int i = 0; i < kept && i < model.size(); i++)
        if (fragment[link][i] != model[i])
          error($sformatf("link %0d record %0d: %h, model %h", link, i, fragment[link][i], model[i]));
      if ((actual.flags ^ wanted.flags) & ~(16'd1 << FLAG_RECORD_LIMIT)
          || actual.drop_count != wanted.drop_count || actual.lost_charge != wanted.lost_charge)
        error($sformatf("link %0d fragment end %h, model %h", link, end_data[79:0], item.data[79:0]));
    end else begin
      for (int i = 0; i < kept; i++) begin
        while (model_index < model.size() && model[model_index] != fragment[link][i]) model_index++;
        if (model_index == model.size()) begin
          error($sformatf("link %0d record %0d: %h not among the model's", link, i, fragment[link][i]));
          break;
        end
        model_index++;
      end
      missing = model.size() - kept;
      if (wanted.flags[FLAG_RECORD_LIMIT] == 1'b0 && actual.drop_count - wanted.drop_count != missing)
        error($sformatf("link %0d: %0d records missing, %0d counted as dropped", link, missing,
                        actual.drop_count - wanted.drop_count));
      if ((actual.flags ^ wanted.flags) & ~(16'd1 << FLAG_RECORD_LIMIT | 16'd1 << FLAG_OUTPUT_DROP)
          || actual.lost_charge < wanted.lost_charge)
        error($sformatf("link %0d fragment end %h, model %h", link, end_data[79:0], item.data[79:0]));
      drop_fragments++;
      extra_drops[link] += actual.drop_count - wanted.drop_count;
    end
    fragment[link].delete();
  endtask

  task automatic check_output(int link, logic [1:0] kind, logic [95:0] data);
    output_item_t item;
    received[link]++;
    if (kind == REC_RECORD) begin
      fragment[link].push_back(data);
    end else if (kind == REC_FRAGMENT_END) begin
      check_fragment(link, data);
    end else if (expected[link].size() == 0) begin
      error($sformatf("link %0d: unexpected kind %0d data %h", link, kind, data));
    end else begin
      item = expected[link].pop_front();
      if (item.kind != kind || item.data != data)
        error($sformatf("link %0d output %0d: kind %0d data %h, model kind %0d data %h", link,
                        received[link], kind, data, item.kind, item.data));
    end
  endtask
