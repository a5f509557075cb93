// Record files of the model and the per-link comparison, shared by the core testbenches.
  typedef struct {
    logic [1:0]  kind;
    logic [95:0] data;
  } output_item_t;

  output_item_t expected [8][$];
  int fragment_records [8] = '{default: 0};
  int received [8] = '{default: 0};
  int record_limit = 1 << 30;
  int errors = 0;

  task automatic fail(string message);
    $display("ERROR: %s", message);
    $fatal(1);
  endtask

  task automatic error(string message);
    if (errors < 20) $display("ERROR: %s", message);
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

  // The model's records have passed the builder's record limit, so records
  // past it are skipped and the builder's flag bit is ignored.
  task automatic check_output(int link, logic [1:0] kind, logic [95:0] data);
    output_item_t item;
    logic [95:0] mask = '1;
    if (kind == REC_FRAGMENT_END) mask[FLAG_RECORD_LIMIT] = 1'b0;
    received[link]++;
    if (kind == REC_RECORD && fragment_records[link] >= record_limit) begin
    end else if (expected[link].size() == 0) begin
      error($sformatf("link %0d: unexpected kind %0d data %h", link, kind, data));
    end else begin
      item = expected[link].pop_front();
      if (item.kind != kind || ((item.data ^ data) & mask) != '0)
        error($sformatf("link %0d output %0d: kind %0d data %h, model kind %0d data %h", link,
                        received[link], kind, data, item.kind, item.data));
    end
    if (kind == REC_RECORD) fragment_records[link]++;
    else fragment_records[link] = 0;
  endtask
