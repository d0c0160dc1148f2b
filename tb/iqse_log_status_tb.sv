// Self-checking testbench of iqse for the LOG_STATUS pointer against the log
// writes, and for the entries that the logging interval selects
`timescale 1ns/1ps

module iqse_log_status_tb;

  localparam int MAX_LINES = 10000;
  localparam int MAX_REPORTS = 12;
  localparam int MAX_LOG_READS = 1024;
  localparam int MIN_RESET = 6;
  localparam int WINDOW = 64;
  localparam int LATENCY = 8;
  localparam int ENTRIES = 128;

  // edges from a window start T: an update's entry falls due, its words are offered
  localparam int ENTRY_DUE = 44;
  localparam int LOG_OFFER = 46;
  // stretch in which a settings write may land at this update or the next
  localparam int SETTINGS_FIRST = 18;
  localparam int SETTINGS_LAST = 47;

  // register map
  localparam bit [10:0] ADDRESS_ID = 11'h000;
  localparam bit [10:0] ADDRESS_CONTROL = 11'h001;
  localparam bit [10:0] ADDRESS_ADAPT_GAIN = 11'h003;
  localparam bit [10:0] ADDRESS_LOG_CONTROL = 11'h004;
  localparam bit [10:0] ADDRESS_LOG_STATUS = 11'h005;
  localparam bit [10:0] ADDRESS_UPDATES = 11'h006;
  localparam bit [10:0] ADDRESS_LOG = 11'h400;
  localparam bit [31:0] ID_VALUE = 32'h4951_5345;

  // answer status
  localparam bit [1:0] STATUS_NONE = 2'd0;
  localparam bit [1:0] STATUS_WRITTEN = 2'd1;
  localparam bit [1:0] STATUS_READ = 2'd2;
  localparam bit [1:0] STATUS_ERROR = 2'd3;

  logic         clk;
  logic         rst_n;
  logic         rx_valid;
  logic         rx_overhead;
  logic [119:0] rx_x;
  logic [119:0] rx_y;
  logic         scan_en;
  logic [35:0]  scan_in;
  wire          fec_valid;
  wire          fec_overhead;
  wire  [127:0] fec_x_soft;
  wire  [127:0] fec_y_soft;
  wire  [31:0]  fec_x_dec;
  wire  [31:0]  fec_y_dec;
  wire  [35:0]  scan_out;

  iqse dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .rx_valid     (rx_valid),
    .rx_overhead  (rx_overhead),
    .rx_x         (rx_x),
    .rx_y         (rx_y),
    .fec_valid    (fec_valid),
    .fec_overhead (fec_overhead),
    .fec_x_soft   (fec_x_soft),
    .fec_y_soft   (fec_y_soft),
    .fec_x_dec    (fec_x_dec),
    .fec_y_dec    (fec_y_dec),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // case
  logic [243:0] stim [0:MAX_LINES-1];
  logic [327:0] expected [0:MAX_LINES-1];

  string test_name;
  int    line_count;
  int    case_errors;
  int    check_errors;
  int    reports_shown;
  int    case_compares;

  function automatic real clock_period();
    real value;
    if (!$value$plusargs("period_ns=%f", value))
      value = 1.1428;
    return value;
  endfunction

  // clock
  initial begin
    real half_period;
    half_period = clock_period() / 2.0;
    clk = 1'b0;
    forever #(half_period) clk = ~clk;
  end

  // watchdog
  initial begin
    #((MAX_LINES + 500) * clock_period());
    $display("BENCH FAIL watchdog: run did not end after %0d cycles", MAX_LINES + 500);
    $finish;
  end

  // stimulus fields
  function automatic bit rst_n_at(int cycle);
    if (cycle < 0 || cycle >= line_count)
      return 1'b0;
    return stim[cycle][242];
  endfunction

  function automatic bit accepted(int cycle);
    return rst_n_at(cycle - 3);
  endfunction

  function automatic bit valid_at(int cycle);
    if (cycle < 0)
      return 1'b0;
    return stim[cycle][241];
  endfunction

  function automatic bit overhead_at(int cycle);
    if (cycle < 0)
      return 1'b0;
    return stim[cycle][240];
  endfunction

  function automatic logic [47:0] packet_at(int cycle);
    logic [243:0] line;
    line = stim[cycle];
    return {line[120 + 71 : 120 + 48], line[71:48]};
  endfunction

  // reporting

  function automatic void case_mismatch(int cycle, string field, logic [127:0] want, logic [127:0] got);
    case_errors++;
    if (case_errors <= MAX_REPORTS)
      $display("MISMATCH cycle %0d %s expected %0h got %0h", cycle, field, want, got);
  endfunction

  // the run and each judgement at its end show up to MAX_REPORTS lines each
  function automatic void check_failed(int cycle, string message);
    check_errors++;
    reports_shown++;
    if (reports_shown <= MAX_REPORTS)
      $display("CHECK cycle %0d %s", cycle, message);
  endfunction

  // bit-exact comparison with the model under the mask

  task automatic compare_with_model(int cycle);
    logic [3:0]   mask;
    bit           answer_cycle;
    logic [327:0] line;

    line = expected[cycle];
    mask = line[327:324];
    answer_cycle = line[323] && line[322];

    if (mask[3]) begin
      case_compares++;
      if (fec_valid !== line[323])
        case_mismatch(cycle, "fec_valid", 128'(line[323]), 128'(fec_valid));
      if (fec_overhead !== line[322])
        case_mismatch(cycle, "fec_overhead", 128'(line[322]), 128'(fec_overhead));
    end

    if (mask[2]) begin
      case_compares++;
      for (int symbol = 0; symbol < 8; symbol++) begin
        if (answer_cycle && (symbol == 3 || symbol == 4))
          continue;
        if (fec_x_soft[16 * symbol +: 16] !== line[16 * symbol +: 16])
          case_mismatch(cycle, $sformatf("fec_x_soft symbol %0d", symbol),
                        128'(line[16 * symbol +: 16]), 128'(fec_x_soft[16 * symbol +: 16]));
        if (fec_y_soft[16 * symbol +: 16] !== line[128 + 16 * symbol +: 16])
          case_mismatch(cycle, $sformatf("fec_y_soft symbol %0d", symbol),
                        128'(line[128 + 16 * symbol +: 16]), 128'(fec_y_soft[16 * symbol +: 16]));
        if (fec_x_dec[4 * symbol +: 4] !== line[256 + 4 * symbol +: 4])
          case_mismatch(cycle, $sformatf("fec_x_dec symbol %0d", symbol),
                        128'(line[256 + 4 * symbol +: 4]), 128'(fec_x_dec[4 * symbol +: 4]));
        if (fec_y_dec[4 * symbol +: 4] !== line[288 + 4 * symbol +: 4])
          case_mismatch(cycle, $sformatf("fec_y_dec symbol %0d", symbol),
                        128'(line[288 + 4 * symbol +: 4]), 128'(fec_y_dec[4 * symbol +: 4]));
      end
    end

    if (mask[1] && answer_cycle) begin
      case_compares++;
      if (fec_y_soft[79:48] !== line[128 + 79 : 128 + 48])
        case_mismatch(cycle, "answer status, tag, address and zero field",
                      128'(line[128 + 79 : 128 + 48]), 128'(fec_y_soft[79:48]));
      if (fec_x_dec[19:12] !== 8'd0 || fec_y_dec[19:12] !== 8'd0)
        case_mismatch(cycle, "decisions 3 and 4 of an answer", 128'(0), 128'({fec_y_dec[19:12], fec_x_dec[19:12]}));
    end

    if (mask[0] && answer_cycle) begin
      case_compares++;
      if (fec_x_soft[79:48] !== line[79:48])
        case_mismatch(cycle, "answer data", 128'(line[79:48]), 128'(fec_x_soft[79:48]));
    end
  endtask

  // registers and logger as they follow from the packets alone

  bit        in_reset;
  int        reset_count;
  int        epoch;
  int        window_origin;
  bit        adapt_enable;
  bit        log_enable;
  bit [3:0]  adapt_gain;
  bit [3:0]  interval;
  int        log_count;

  bit [6:0]  next_entry;
  bit        wrapped;
  bit        overflow;
  bit        waiting;
  bit [6:0]  waiting_entry;
  int        waiting_from;
  int        words_left [0:1];
  int        last_word_edge;
  // writes of each word since the start of the run: tap log 0, error log 1
  int        word_writes [0:1][0:255];

  // entries that a LOG_STATUS answer of this epoch has reported as written
  bit        reported [0:ENTRIES-1];

  // log reads, judged at the end
  int          log_reads;
  int          read_cycle [0:MAX_LOG_READS-1];
  int          read_epoch [0:MAX_LOG_READS-1];
  logic [10:0] read_address [0:MAX_LOG_READS-1];
  logic [31:0] read_data [0:MAX_LOG_READS-1];
  int          read_generation [0:MAX_LOG_READS-1];
  bit          read_after_report [0:MAX_LOG_READS-1];

  // the previous LOG_STATUS answer of this epoch
  bit        status_seen;
  int        status_cycle;
  logic [8:0] status_value;

  // what the run covered
  int        status_reads;
  int        status_reads_waiting;
  int        status_reads_taken;
  int        moves_pinned;
  int        wraps_pinned;
  int        entries_logged;
  int        entries_dropped;
  int        updates_not_due;
  bit [63:0] enable_offsets;
  int        tap_log_last;
  int        error_log_last;
  int        both_logs_last;
  int        overflow_reads;
  int        held_word_reads;
  int        reads_after_report;
  int        word_changes;
  int        answers_checked;

  task automatic reset_registers();
    adapt_enable = 1'b1;
    log_enable = 1'b0;
    adapt_gain = 4'd4;
    interval = 4'd0;
    log_count = 0;
    next_entry = 7'd0;
    wrapped = 1'b0;
    overflow = 1'b0;
    waiting = 1'b0;
    status_seen = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++)
      reported[entry] = 1'b0;
  endtask

  function automatic bit mapped(logic [10:0] address);
    return address <= ADDRESS_UPDATES
        || (address >= 11'h010 && address <= 11'h023)
        || address >= ADDRESS_LOG;
  endfunction

  function automatic bit writable(logic [10:0] address);
    return address >= ADDRESS_CONTROL && address <= ADDRESS_LOG_CONTROL;
  endfunction

  function automatic int window_of(int cycle);
    return (cycle - window_origin) / WINDOW;
  endfunction

  function automatic int offset_of(int cycle);
    return (cycle - window_origin) % WINDOW;
  endfunction

  // a log read of input cycle n takes its SRAM's port at edge n+2
  function automatic bit port_taken(int memory, int edge_number);
    logic [47:0] packet;
    int          cycle;
    cycle = edge_number - 2;
    if (cycle < 0 || !accepted(cycle) || !valid_at(cycle) || !overhead_at(cycle))
      return 1'b0;
    packet = packet_at(cycle);
    return packet[47:46] == 2'd2 && packet[42] && packet[41] == memory[0];
  endfunction

  // the logger at one edge: an entry falls due at T+44, its words go in from T+46
  task automatic logger_edge(int edge_number);
    int  relative;
    bit  due;
    bit  wrote [0:1];

    relative = edge_number - window_origin;
    if (relative >= 2 * WINDOW && relative % WINDOW == ENTRY_DUE && adapt_enable && log_enable) begin
      due = log_count % (1 << interval) == 0;
      log_count++;
      if (!due)
        updates_not_due++;
      if (due && waiting) begin
        overflow = 1'b1;
        entries_dropped++;
      end else if (due) begin
        waiting = 1'b1;
        waiting_entry = next_entry;
        waiting_from = edge_number - ENTRY_DUE + LOG_OFFER;
        words_left[0] = 2;
        words_left[1] = 2;
        entries_logged++;
      end
    end

    if (!waiting || edge_number < waiting_from)
      return;
    for (int memory = 0; memory < 2; memory++) begin
      wrote[memory] = words_left[memory] > 0 && !port_taken(memory, edge_number);
      if (wrote[memory]) begin
        word_writes[memory][2 * waiting_entry + 2 - words_left[memory]]++;
        words_left[memory]--;
      end
    end
    // the pointer moves at the edge of the last word
    if (words_left[0] == 0 && words_left[1] == 0) begin
      if (wrote[0] && wrote[1])
        both_logs_last++;
      else if (wrote[0])
        tap_log_last++;
      else
        error_log_last++;
      waiting = 1'b0;
      last_word_edge = edge_number;
      next_entry = waiting_entry + 7'd1;
      if (next_entry == 7'd0)
        wrapped = 1'b1;
    end
  endtask

  function automatic bit in_settings_stretch(int edge_number);
    int relative;
    relative = edge_number - window_origin;
    return relative >= 2 * WINDOW && relative % WINDOW >= SETTINGS_FIRST && relative % WINDOW <= SETTINGS_LAST;
  endfunction

  task automatic check_log_status(int cycle, int input_cycle, logic [31:0] data);
    logic [8:0] want;

    want = {overflow, wrapped, next_entry};
    status_reads++;
    if (data[31:9] !== 0 || data[8:0] !== want)
      check_failed(cycle, $sformatf("LOG_STATUS read in window %0d at T+%0d returned %0h (next entry %0d, wrapped %0d, overflow %0d), expected %0h%s",
                                    window_of(input_cycle), offset_of(input_cycle), data, data[6:0], data[7], data[8], want,
                                    waiting ? $sformatf(": entry %0d has words waiting", waiting_entry)
                                            : $sformatf(": last word went in at T+%0d of window %0d",
                                                        offset_of(last_word_edge), window_of(last_word_edge))));
    if (waiting && input_cycle + 1 >= waiting_from)
      status_reads_waiting++;
    if (waiting && input_cycle + 1 < waiting_from)
      status_reads_taken++;
    if (data[8] === 1'b1)
      overflow_reads++;

    // back-to-back answers that differ pin the move to one edge
    if (status_seen && status_cycle == input_cycle - 1 && data[7:0] !== status_value[7:0]) begin
      moves_pinned++;
      if (data[7] === 1'b1 && status_value[7] === 1'b0)
        wraps_pinned++;
    end
    status_seen = 1'b1;
    status_cycle = input_cycle;
    status_value = data[8:0];

    // what the answer reports as written
    if (data[7] === 1'b0)
      for (int entry = 0; entry < ENTRIES; entry++)
        if (entry < data[6:0])
          reported[entry] = 1'b1;
  endtask

  task automatic note_log_read(int cycle, int input_cycle, logic [10:0] address, logic [31:0] data);
    int memory;
    int word;

    if (log_reads >= MAX_LOG_READS) begin
      check_failed(cycle, $sformatf("more than %0d log reads", MAX_LOG_READS));
      return;
    end
    memory = int'(address[9]);
    word = int'(address[8:1]);
    read_cycle[log_reads] = input_cycle;
    read_epoch[log_reads] = epoch;
    read_address[log_reads] = address;
    read_data[log_reads] = data;
    // presented at edge n+2, the read sees the writes of edges up to n+1
    read_generation[log_reads] = word_writes[memory][word];
    read_after_report[log_reads] = reported[word / 2];
    log_reads++;
    // a word of the waiting entry that is not in yet
    if (waiting && int'(waiting_entry) == word / 2 && 2 - words_left[memory] <= word % 2)
      held_word_reads++;
  endtask

  task automatic check_read_data(int cycle, int input_cycle, logic [10:0] address, logic [31:0] data);
    if (address == ADDRESS_ID && data !== ID_VALUE)
      check_failed(cycle, $sformatf("ID read %0h, not %0h", data, ID_VALUE));
    if (address == ADDRESS_CONTROL && data[1:0] !== {log_enable, adapt_enable})
      check_failed(cycle, $sformatf("CONTROL read %0h, enables written %0d%0d", data, log_enable, adapt_enable));
    if (address == ADDRESS_ADAPT_GAIN && data !== {28'd0, adapt_gain})
      check_failed(cycle, $sformatf("ADAPT_GAIN read %0h, written %0h", data, adapt_gain));
    if (address == ADDRESS_LOG_CONTROL && data !== {28'd0, interval})
      check_failed(cycle, $sformatf("LOG_CONTROL read %0h, written %0h", data, interval));
    if (address == ADDRESS_LOG_STATUS)
      check_log_status(cycle, input_cycle, data);
    if (address >= ADDRESS_LOG)
      note_log_read(cycle, input_cycle, address, data);
  endtask

  task automatic write_register(int cycle, int input_cycle, logic [10:0] address, logic [31:0] data);
    bit changes;

    changes = (address == ADDRESS_CONTROL && data[1:0] !== {log_enable, adapt_enable})
           || (address == ADDRESS_ADAPT_GAIN && data[3:0] !== adapt_gain)
           || (address == ADDRESS_LOG_CONTROL && data[3:0] !== interval);
    if (changes && in_settings_stretch(input_cycle + 2))
      check_failed(cycle, "the case changes a setting where the documents let it act at this update or the next");
    case (address)
      ADDRESS_CONTROL: begin
        if (data[2])
          check_failed(cycle, "the case requests a restart, which this bench does not follow");
        if (data[1] && !log_enable) begin
          log_count = 0;
          if (interval != 4'd0)
            enable_offsets[offset_of(input_cycle)] = 1'b1;
        end
        adapt_enable = data[0];
        log_enable = data[1];
      end
      ADDRESS_ADAPT_GAIN: adapt_gain = data[3:0];
      ADDRESS_LOG_CONTROL: interval = data[3:0];
      default: ;
    endcase
  endtask

  // One input cycle, taken in input order as its answer leaves.
  task automatic follow_input(int input_cycle, bit answered);
    logic [47:0] packet;
    logic [1:0]  opcode;
    logic [2:0]  tag;
    logic [10:0] address;
    logic [31:0] data;
    logic [1:0]  status;
    int          cycle;

    cycle = input_cycle + LATENCY;

    if (!accepted(input_cycle)) begin
      if (!in_reset && waiting)
        check_failed(cycle, "the case resets while an entry waits, which this bench does not follow");
      in_reset = 1'b1;
      return;
    end

    if (in_reset) begin
      in_reset = 1'b0;
      reset_count++;
      epoch++;
      window_origin = input_cycle;
      reset_registers();
    end

    logger_edge(input_cycle + 1);

    if (!(valid_at(input_cycle) && overhead_at(input_cycle)))
      return;

    packet = packet_at(input_cycle);
    opcode = packet[47:46];
    tag = packet[45:43];
    address = packet[42:32];
    data = packet[31:0];

    case (opcode)
      2'd0: status = STATUS_NONE;
      2'd1: status = writable(address) ? STATUS_WRITTEN : STATUS_ERROR;
      2'd2: status = mapped(address) ? STATUS_READ : STATUS_ERROR;
      default: status = STATUS_ERROR;
    endcase

    if (answered) begin
      answers_checked++;
      if (fec_y_soft[79:78] !== status)
        check_failed(cycle, $sformatf("answer status %0d for opcode %0d address %0h, expected %0d",
                                      fec_y_soft[79:78], opcode, address, status));
      if (fec_y_soft[77:75] !== (status == STATUS_NONE ? 3'd0 : tag))
        check_failed(cycle, $sformatf("answer tag %0d, request tag %0d", fec_y_soft[77:75], tag));
      if (fec_y_soft[74:64] !== (status == STATUS_NONE ? 11'd0 : address))
        check_failed(cycle, $sformatf("answer address %0h, request address %0h", fec_y_soft[74:64], address));
      if (fec_y_soft[63:48] !== 16'd0)
        check_failed(cycle, $sformatf("answer zero field %0h", fec_y_soft[63:48]));
      if (status != STATUS_READ && fec_x_soft[79:48] !== 32'd0)
        check_failed(cycle, $sformatf("answer data %0h with status %0d", fec_x_soft[79:48], status));
      if (status == STATUS_READ)
        check_read_data(cycle, input_cycle, address, fec_x_soft[79:48]);
    end else if (status == STATUS_READ && (address == ADDRESS_LOG_STATUS || address >= ADDRESS_LOG)) begin
      check_failed(cycle, $sformatf("read of %0h has no answer", address));
    end

    if (status == STATUS_WRITTEN)
      write_register(cycle, input_cycle, address, data);
  endtask

  // fec_valid and fec_overhead from rx_valid and rst_n
  task automatic check_cycle(int cycle);
    bit want_valid;
    bit want_overhead;

    if (cycle < 4)
      return;
    want_valid = valid_at(cycle - LATENCY);
    for (int back = 4; back <= 11; back++)
      if (!rst_n_at(cycle - back))
        want_valid = 1'b0;
    want_overhead = want_valid && overhead_at(cycle - LATENCY);
    if (fec_valid !== want_valid)
      check_failed(cycle, $sformatf("fec_valid %b, expected %b from rx_valid and rst_n", fec_valid, want_valid));
    if (fec_overhead !== want_overhead)
      check_failed(cycle, $sformatf("fec_overhead %b, expected %b", fec_overhead, want_overhead));
    if (cycle >= LATENCY)
      follow_input(cycle - LATENCY, want_overhead);
  endtask

  // log reads: a word reads the same until its next write, and a word of an
  // entry that LOG_STATUS has reported as written reads as it ends the epoch
  task automatic judge_log_reads();
    int  last;
    bit  first_of_generation;
    bit  changed;

    for (int read = 0; read < log_reads; read++) begin
      first_of_generation = 1'b1;
      changed = 1'b0;
      last = read;
      for (int other = 0; other < log_reads; other++) begin
        if (other == read || read_address[other] != read_address[read])
          continue;
        if (other < read && read_generation[other] == read_generation[read])
          first_of_generation = 1'b0;
        if (other < read && read_generation[other] + 1 == read_generation[read]
            && read_data[other] !== read_data[read])
          changed = 1'b1;
        if (other > read && read_generation[other] == read_generation[read]
            && read_data[other] !== read_data[read])
          check_failed(LATENCY + read_cycle[other],
                       $sformatf("log word %0h read %0h in cycle %0d and %0h in cycle %0d with no write between",
                                 read_address[read], read_data[read], read_cycle[read],
                                 read_data[other], read_cycle[other]));
        if (other > read && read_epoch[other] == read_epoch[read])
          last = other;
      end
      if (first_of_generation && changed)
        word_changes++;

      if (read_after_report[read]) begin
        reads_after_report++;
        if (read_data[read] !== read_data[last])
          check_failed(LATENCY + read_cycle[read],
                       $sformatf("log word %0h read %0h in cycle %0d after LOG_STATUS reported its entry written, and %0h in cycle %0d",
                                 read_address[read], read_data[read], read_cycle[read],
                                 read_data[last], read_cycle[last]));
      end
    end
  endtask

  // coverage that each case must reach

  task automatic require(bit condition, string message);
    if (!condition)
      check_failed(line_count, message);
  endtask

  task automatic judge_coverage();
    $display("updates with logging on and no entry due %0d, logging turned on with an interval above 0 at %0d window offsets",
             updates_not_due, $countones(enable_offsets));
    $display("entries logged %0d, dropped %0d, last word on the tap log %0d, on the error log %0d, on both %0d",
             entries_logged, entries_dropped, tap_log_last, error_log_last, both_logs_last);
    $display("LOG_STATUS reads %0d: %0d while words waited, %0d between due and offer, %0d moves and %0d wraps pinned to an edge, %0d with overflow",
             status_reads, status_reads_waiting, status_reads_taken, moves_pinned, wraps_pinned, overflow_reads);
    $display("log reads %0d: %0d of a waiting entry, %0d after LOG_STATUS reported the entry, %0d word changes seen",
             log_reads, held_word_reads, reads_after_report, word_changes);

    require(reset_count > 0, "no reset acted");
    if (test_name == "log_status_reads") begin
      require(entries_logged >= ENTRIES + 1, "the log did not wrap");
      require(moves_pinned >= ENTRIES + 1, "too few pointer moves pinned to an edge");
      require(wraps_pinned == 1, "the wrap was not pinned to an edge");
      require(status_reads_taken >= 8, "too few LOG_STATUS reads between an entry's due edge and its words");
    end
    if (test_name == "log_status_contention") begin
      require(reset_count >= 2, "fewer than two resets");
      require(status_reads_waiting >= 5, "too few LOG_STATUS reads while words waited");
      require(held_word_reads >= 20, "too few reads of a waiting entry's words");
      require(reads_after_report >= 10, "too few log reads after LOG_STATUS reported their entry");
      require(word_changes >= 8, "too few log words seen to change");
      require(tap_log_last > 0 && error_log_last > 0, "not every log took an entry's last word");
      require(entries_dropped == 1 && overflow_reads > 0, "no dropped entry seen in LOG_STATUS");
    end
    if (test_name == "log_interval") begin
      require(entries_logged >= 16 && entries_dropped == 0, "too few entries logged, or one dropped");
      require(updates_not_due >= 40, "too few updates with logging on and no entry due");
      require($countones(enable_offsets) >= 6, "logging turned on with an interval above 0 at too few window offsets");
      require(status_reads >= 64, "too few LOG_STATUS reads");
      require(reads_after_report >= 128, "too few log reads after LOG_STATUS reported their entry");
    end
  endtask

  // main sequence

  initial begin
    string stim_path;
    string expected_path;
    int    handle;
    int    low_cycles;
    real   period_ns;

    period_ns = clock_period();
    case_errors = 0;
    check_errors = 0;
    reports_shown = 0;
    case_compares = 0;
    answers_checked = 0;
    in_reset = 1'b1;
    reset_count = 0;
    epoch = 0;
    window_origin = 0;
    last_word_edge = 0;
    log_reads = 0;
    status_reads = 0;
    status_reads_waiting = 0;
    status_reads_taken = 0;
    moves_pinned = 0;
    wraps_pinned = 0;
    entries_logged = 0;
    entries_dropped = 0;
    updates_not_due = 0;
    enable_offsets = '0;
    tap_log_last = 0;
    error_log_last = 0;
    both_logs_last = 0;
    overflow_reads = 0;
    held_word_reads = 0;
    reads_after_report = 0;
    word_changes = 0;
    for (int memory = 0; memory < 2; memory++)
      for (int word = 0; word < 256; word++)
        word_writes[memory][word] = 0;
    reset_registers();

    rst_n = 1'b0;
    rx_valid = 1'b0;
    rx_overhead = 1'b0;
    rx_x = '0;
    rx_y = '0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=NAME given");
      $finish;
    end
    stim_path = {"tests/cases/", test_name, ".stim.hex"};
    expected_path = {"tests/cases/", test_name, ".exp.hex"};

    // load the case
    for (int index = 0; index < MAX_LINES; index++) begin
      stim[index] = '0;
      expected[index] = '0;
      expected[index][321:320] = 2'b11;
    end
    handle = $fopen(stim_path, "r");
    if (handle == 0) begin
      $display("BENCH FAIL cannot open %s", stim_path);
      $finish;
    end
    $fclose(handle);
    handle = $fopen(expected_path, "r");
    if (handle == 0) begin
      $display("BENCH FAIL cannot open %s", expected_path);
      $finish;
    end
    $fclose(handle);
    $readmemh(stim_path, stim);
    $readmemh(expected_path, expected);

    line_count = -1;
    for (int index = 0; index < MAX_LINES && line_count < 0; index++)
      if (stim[index][243] === 1'b1)
        line_count = index;
    if (line_count < 0) begin
      $display("BENCH FAIL %s has no end marker within %0d lines", stim_path, MAX_LINES);
      $finish;
    end
    for (int index = 0; index < line_count; index++)
      if (expected[index][321:320] !== 2'b00) begin
        $display("BENCH FAIL %s line %0d is missing or malformed", expected_path, index);
        $finish;
      end

    // every reset of the case lasts at least the minimum
    low_cycles = 0;
    for (int index = 0; index < line_count; index++) begin
      if (!stim[index][242]) begin
        low_cycles++;
      end else begin
        if (low_cycles > 0 && low_cycles < MIN_RESET) begin
          $display("BENCH FAIL reset of %0d cycles before line %0d, fewer than %0d", low_cycles, index, MIN_RESET);
          $finish;
        end
        low_cycles = 0;
      end
    end
    if (stim[0][242]) begin
      $display("BENCH FAIL case does not open in reset");
      $finish;
    end

    $display("run %s: %0d cycles at %0.4f ns", test_name, line_count, period_ns);

    // play the case
    for (int cycle = 0; cycle < line_count; cycle++) begin
      @(posedge clk);
      #(period_ns * 0.2);
      rst_n = stim[cycle][242];
      rx_valid = stim[cycle][241];
      rx_overhead = stim[cycle][240];
      rx_y = stim[cycle][239:120];
      rx_x = stim[cycle][119:0];
      #(period_ns * 0.6);
      compare_with_model(cycle);
      check_cycle(cycle);
    end

    $display("FIGURE cycles %0d", line_count);
    reports_shown = 0;
    judge_log_reads();
    reports_shown = 0;
    judge_coverage();

    $display("checked %0d answers against their requests", answers_checked);
    $display("compared %0d masked groups: %0d mismatches with the model, %0d failed checks",
             case_compares, case_errors, check_errors);
    if (case_compares == 0)
      $display("BENCH FAIL the case masks every cycle");
    else if (case_errors != 0 || check_errors != 0)
      $display("BENCH FAIL %0d mismatches, %0d failed checks", case_errors, check_errors);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
