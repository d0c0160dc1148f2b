// Self-checking testbench of iqse for CONTROL.freq_hold
`timescale 1ns/1ps

module iqse_freq_hold_tb;

  localparam int MAX_LINES = 4096;
  localparam int MAX_REPORTS = 12;
  localparam int MIN_RESET = 6;
  localparam int WINDOW = 64;
  localparam int LATENCY = 8;

  // register map
  localparam bit [10:0] ADDR_ID = 11'h000;
  localparam bit [10:0] ADDR_CONTROL = 11'h001;
  localparam bit [10:0] ADDR_LOOP_GAIN = 11'h002;
  localparam bit [10:0] ADDR_ADAPT_GAIN = 11'h003;
  localparam bit [10:0] ADDR_LOG_CONTROL = 11'h004;
  localparam bit [10:0] ADDR_UPDATES = 11'h006;
  localparam bit [10:0] ADDR_PHASE_X = 11'h020;
  localparam bit [10:0] ADDR_FREQ_X = 11'h021;
  localparam bit [10:0] ADDR_PHASE_Y = 11'h022;
  localparam bit [10:0] ADDR_FREQ_Y = 11'h023;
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

  function automatic void check_failed(int cycle, string message);
    check_errors++;
    if (check_errors <= MAX_REPORTS)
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

  // register state that follows from the packets alone

  bit        in_reset;
  int        reset_count;
  int        window_origin;
  bit        adapt_enable;
  bit        log_enable;
  bit        freq_hold;
  bit [7:0]  loop_gain;
  bit [3:0]  adapt_gain;
  bit [3:0]  log_control;
  bit        restart_pending;
  int        restart_due;

  // A read in cycle m returns the register as held in cycle m+1. A clearing
  // write in cycle k leaves the read of k+1 held, so reads before
  // release_from still belong to the hold.
  int        release_from;
  int        zero_from;
  int        zero_until;
  bit        zero_after_reset;
  bit        zero_epoch;
  bit        epoch_valid [0:1];
  bit [31:0] epoch_freq [0:1];
  bit        phase_seen [0:1];
  bit [31:0] epoch_phase [0:1];
  bit        release_pending [0:1];
  bit [31:0] release_value [0:1];
  bit        free_seen [0:1];
  bit [31:0] free_last [0:1];

  // what the run covered
  int        hold_sets;
  int        held_reads [0:1];
  int        held_phase_moves [0:1];
  int        free_moves [0:1];
  int        release_moves [0:1];
  int        restart_zero_reads;
  int        reset_zero_reads;
  int        resets_with_hold;
  int        first_answers;
  int        control_hold_reads;
  int        loop_gain_held_reads;
  int        answers_checked;

  task automatic start_epoch();
    for (int polarization = 0; polarization < 2; polarization++) begin
      epoch_valid[polarization] = 1'b0;
      phase_seen[polarization] = 1'b0;
      release_pending[polarization] = 1'b0;
    end
    zero_epoch = 1'b0;
  endtask

  task automatic reset_registers(int c0);
    adapt_enable = 1'b1;
    log_enable = 1'b0;
    freq_hold = 1'b0;
    loop_gain = 8'h18;
    adapt_gain = 4'd4;
    log_control = 4'd0;
    restart_pending = 1'b0;
    release_from = 0;
    zero_from = c0;
    zero_until = c0 + 9;
    zero_after_reset = 1'b1;
    start_epoch();
    for (int polarization = 0; polarization < 2; polarization++)
      free_seen[polarization] = 1'b0;
  endtask

  function automatic bit mapped(logic [10:0] address);
    return address <= ADDR_UPDATES
        || (address >= 11'h010 && address <= 11'h023)
        || address >= 11'h400;
  endfunction

  function automatic bit writable(logic [10:0] address);
    return address >= ADDR_CONTROL && address <= ADDR_LOG_CONTROL;
  endfunction

  function automatic string polarization_name(int polarization);
    return polarization == 0 ? "X" : "Y";
  endfunction

  task automatic check_frequency(int cycle, int input_cycle, int polarization, logic [31:0] data);
    bit held;

    held = freq_hold || input_cycle < release_from;

    if (input_cycle >= zero_from && input_cycle <= zero_until) begin
      if (data !== 32'd0)
        check_failed(cycle, $sformatf("FREQ_%s read %0h within %0d cycles of a reset or restart",
                                      polarization_name(polarization), data, zero_until - zero_from));
      else if (zero_after_reset)
        reset_zero_reads++;
    end

    if (held) begin
      held_reads[polarization]++;
      if (!epoch_valid[polarization]) begin
        epoch_valid[polarization] = 1'b1;
        epoch_freq[polarization] = data;
      end else if (data !== epoch_freq[polarization]) begin
        check_failed(cycle, $sformatf("FREQ_%s read %0h while held at %0h",
                                      polarization_name(polarization), data, epoch_freq[polarization]));
      end
      if (zero_epoch)
        restart_zero_reads++;
      return;
    end

    if (release_pending[polarization] && data !== release_value[polarization]) begin
      release_moves[polarization]++;
      release_pending[polarization] = 1'b0;
    end
    if (free_seen[polarization] && data !== free_last[polarization])
      free_moves[polarization]++;
    free_seen[polarization] = 1'b1;
    free_last[polarization] = data;
  endtask

  task automatic check_phase(int input_cycle, int polarization, logic [31:0] data);
    if (!(freq_hold || input_cycle < release_from))
      return;
    if (phase_seen[polarization] && data !== epoch_phase[polarization])
      held_phase_moves[polarization]++;
    phase_seen[polarization] = 1'b1;
    epoch_phase[polarization] = data;
  endtask

  task automatic check_read_data(int cycle, int input_cycle, logic [10:0] address, logic [31:0] data);
    if (address == ADDR_ID && data !== ID_VALUE)
      check_failed(cycle, $sformatf("ID read %0h, not %0h", data, ID_VALUE));

    if (address == ADDR_CONTROL) begin
      if (data[31:4] !== 0 || data[1:0] !== {log_enable, adapt_enable})
        check_failed(cycle, $sformatf("CONTROL read %0h, enables written %0d%0d", data, log_enable, adapt_enable));
      if (data[3] !== freq_hold)
        check_failed(cycle, $sformatf("CONTROL.freq_hold reads %0d, written %0d", data[3], freq_hold));
      if (data[2] !== restart_pending)
        check_failed(cycle, $sformatf("CONTROL.restart reads %0d, expected %0d", data[2], restart_pending));
      if (freq_hold)
        control_hold_reads++;
    end

    if (address == ADDR_LOOP_GAIN) begin
      if (data !== {24'd0, loop_gain})
        check_failed(cycle, $sformatf("LOOP_GAIN read %0h, written %0h", data, loop_gain));
      if (freq_hold)
        loop_gain_held_reads++;
    end
    if (address == ADDR_ADAPT_GAIN && data !== {28'd0, adapt_gain})
      check_failed(cycle, $sformatf("ADAPT_GAIN read %0h, written %0h", data, adapt_gain));
    if (address == ADDR_LOG_CONTROL && data !== {28'd0, log_control})
      check_failed(cycle, $sformatf("LOG_CONTROL read %0h, written %0h", data, log_control));

    if (address >= ADDR_PHASE_X && address <= ADDR_FREQ_Y && data[31:24] !== 0)
      check_failed(cycle, $sformatf("PHASE or FREQ read %0h has bits above 23", data));
    if (address == ADDR_FREQ_X)
      check_frequency(cycle, input_cycle, 0, data);
    if (address == ADDR_FREQ_Y)
      check_frequency(cycle, input_cycle, 1, data);
    if (address == ADDR_PHASE_X)
      check_phase(input_cycle, 0, data);
    if (address == ADDR_PHASE_Y)
      check_phase(input_cycle, 1, data);
  endtask

  task automatic write_control(int input_cycle, logic [31:0] data);
    adapt_enable = data[0];
    log_enable = data[1];
    if (data[3] && !freq_hold) begin
      hold_sets++;
      start_epoch();
    end
    if (!data[3] && freq_hold) begin
      release_from = input_cycle + 2;
      for (int polarization = 0; polarization < 2; polarization++) begin
        release_pending[polarization] = epoch_valid[polarization];
        release_value[polarization] = epoch_freq[polarization];
      end
    end
    freq_hold = data[3];
    if (data[2] && !restart_pending) begin
      restart_pending = 1'b1;
      restart_due = window_origin + (input_cycle + 3 - window_origin + WINDOW - 1) / WINDOW * WINDOW;
    end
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
      if (!in_reset && freq_hold)
        resets_with_hold++;
      in_reset = 1'b1;
      return;
    end

    if (in_reset) begin
      in_reset = 1'b0;
      reset_count++;
      window_origin = input_cycle;
      reset_registers(input_cycle);
      if (valid_at(input_cycle) && overhead_at(input_cycle) && answered && packet_at(input_cycle)[47:46] != 2'd0)
        first_answers++;
    end

    // The restart clears FREQ and the restart bit at edge T, which a read
    // of cycle T-1 already sees.
    if (restart_pending && input_cycle == restart_due - 1) begin
      restart_pending = 1'b0;
      zero_from = input_cycle;
      zero_until = restart_due + 10;
      zero_after_reset = 1'b0;
      if (freq_hold || input_cycle < release_from) begin
        zero_epoch = 1'b1;
        for (int polarization = 0; polarization < 2; polarization++) begin
          epoch_valid[polarization] = 1'b1;
          epoch_freq[polarization] = 32'd0;
        end
      end
    end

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
    end

    if (status == STATUS_WRITTEN) begin
      case (address)
        ADDR_CONTROL: write_control(input_cycle, data);
        ADDR_LOOP_GAIN: loop_gain = data[7:0];
        ADDR_ADAPT_GAIN: adapt_gain = data[3:0];
        ADDR_LOG_CONTROL: log_control = data[3:0];
        default: ;
      endcase
    end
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

  // coverage that each case must reach

  task automatic require(bit condition, string message);
    if (!condition)
      check_failed(line_count, message);
  endtask

  task automatic judge_coverage();
    $display("holds set %0d, held FREQ reads %0d %0d, PHASE moves while held %0d %0d",
             hold_sets, held_reads[0], held_reads[1], held_phase_moves[0], held_phase_moves[1]);
    $display("FREQ moves while free %0d %0d, after a clear %0d %0d, zero reads after restart %0d, after reset %0d",
             free_moves[0], free_moves[1], release_moves[0], release_moves[1],
             restart_zero_reads, reset_zero_reads);
    $display("resets with freq_hold set %0d, answered packets in c0 %0d of %0d resets",
             resets_with_hold, first_answers, reset_count);

    require(first_answers == reset_count, "a reset is not followed by a packet in its first accepted cycle");
    require(control_hold_reads > 0, "CONTROL was never read with freq_hold set");
    require(hold_sets > 0, "freq_hold was never set");
    if (test_name == "freq_hold") begin
      for (int polarization = 0; polarization < 2; polarization++) begin
        require(free_moves[polarization] >= 3, "frequency registers did not move before the hold");
        require(held_reads[polarization] >= 10, "too few FREQ reads while held");
        require(held_phase_moves[polarization] >= 5, "PHASE did not move while the frequency was held");
        require(release_moves[polarization] > 0, "frequency registers did not move after the clear");
      end
      require(restart_zero_reads >= 4, "too few held FREQ reads of 0 after a restart");
      require(loop_gain_held_reads >= 2, "LOOP_GAIN was not read back while held");
    end
    if (test_name == "freq_hold_reset") begin
      require(resets_with_hold >= 2, "fewer than two resets with freq_hold set");
      require(reset_zero_reads >= 4, "too few FREQ reads in the first cycles after reset");
      require(release_moves[1] > 0, "FREQ_Y did not move after the clear");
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
    case_compares = 0;
    answers_checked = 0;
    in_reset = 1'b1;
    reset_count = 0;
    window_origin = 0;
    hold_sets = 0;
    restart_zero_reads = 0;
    reset_zero_reads = 0;
    resets_with_hold = 0;
    first_answers = 0;
    control_hold_reads = 0;
    loop_gain_held_reads = 0;
    for (int polarization = 0; polarization < 2; polarization++) begin
      held_reads[polarization] = 0;
      held_phase_moves[polarization] = 0;
      free_moves[polarization] = 0;
      release_moves[polarization] = 0;
    end
    reset_registers(0);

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
