// Self-checking top-level testbench of iqse
`timescale 1ns/1ps

module iqse_tb;

  localparam int MAX_LINES = 28000;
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
  localparam bit [10:0] ADDR_LOG_STATUS = 11'h005;
  localparam bit [10:0] ADDR_UPDATES = 11'h006;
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

  // case and captured outputs
  logic [243:0] stim [0:MAX_LINES-1];
  logic [327:0] expected [0:MAX_LINES-1];
  logic [257:0] seen [0:MAX_LINES-1];

  string test_name;
  int    line_count;
  int    case_errors;
  int    check_errors;
  int    case_compares;

  real period_ns;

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

  // arithmetic of the specification

  function automatic int signed_field(logic [31:0] value, int width);
    int result;
    result = int'(value) & ((1 << width) - 1);
    if (result >= (1 << (width - 1)))
      result = result - (1 << width);
    return result;
  endfunction

  function automatic int saturate(int value, int width);
    int high;
    int low;
    high = (1 << (width - 1)) - 1;
    low = -(1 << (width - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic logic [1:0] slice_code(int value);
    if (value < -16)
      return 2'b00;
    if (value < 0)
      return 2'b01;
    if (value < 16)
      return 2'b11;
    return 2'b10;
  endfunction

  function automatic bit on_grid(int value);
    return value == -24 || value == -8 || value == 8 || value == 24;
  endfunction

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

  // slot 0..9 of polarization 0 (X) or 1 (Y), component 0 (I) or 1 (Q)
  function automatic int input_component(int cycle, int polarization, int slot, int component);
    logic [243:0] line;
    line = stim[cycle];
    return signed_field(32'(line[120 * polarization + 12 * slot + 6 * component +: 6]), 6);
  endfunction

  function automatic logic [47:0] packet_at(int cycle);
    logic [243:0] line;
    line = stim[cycle];
    return {line[120 + 71 : 120 + 48], line[71:48]};
  endfunction

  // captured output: {valid, overhead, y_soft, x_soft}
  function automatic int output_component(int cycle, int polarization, int symbol, int component);
    logic [257:0] word;
    word = seen[cycle];
    return signed_field(32'(word[128 * polarization + 16 * symbol + 8 * component +: 8]), 8);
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
    logic [3:0]  mask;
    bit          answer_cycle;
    logic [15:0] want_soft;
    logic [15:0] got_soft;
    logic [3:0]  want_dec;
    logic [3:0]  got_dec;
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
        want_soft = line[16 * symbol +: 16];
        got_soft = fec_x_soft[16 * symbol +: 16];
        if (got_soft !== want_soft)
          case_mismatch(cycle, $sformatf("fec_x_soft symbol %0d", symbol), 128'(want_soft), 128'(got_soft));
        want_soft = line[128 + 16 * symbol +: 16];
        got_soft = fec_y_soft[16 * symbol +: 16];
        if (got_soft !== want_soft)
          case_mismatch(cycle, $sformatf("fec_y_soft symbol %0d", symbol), 128'(want_soft), 128'(got_soft));
        want_dec = line[256 + 4 * symbol +: 4];
        got_dec = fec_x_dec[4 * symbol +: 4];
        if (got_dec !== want_dec)
          case_mismatch(cycle, $sformatf("fec_x_dec symbol %0d", symbol), 128'(want_dec), 128'(got_dec));
        want_dec = line[288 + 4 * symbol +: 4];
        got_dec = fec_y_dec[4 * symbol +: 4];
        if (got_dec !== want_dec)
          case_mismatch(cycle, $sformatf("fec_y_dec symbol %0d", symbol), 128'(want_dec), 128'(got_dec));
      end
    end

    if (mask[1] && answer_cycle) begin
      case_compares++;
      if (fec_y_soft[79:78] !== line[128 + 79 : 128 + 78])
        case_mismatch(cycle, "answer status", 128'(line[128 + 79 : 128 + 78]), 128'(fec_y_soft[79:78]));
      if (fec_y_soft[77:75] !== line[128 + 77 : 128 + 75])
        case_mismatch(cycle, "answer tag", 128'(line[128 + 77 : 128 + 75]), 128'(fec_y_soft[77:75]));
      if (fec_y_soft[74:64] !== line[128 + 74 : 128 + 64])
        case_mismatch(cycle, "answer address", 128'(line[128 + 74 : 128 + 64]), 128'(fec_y_soft[74:64]));
      if (fec_y_soft[63:48] !== line[128 + 63 : 128 + 48])
        case_mismatch(cycle, "answer zero field", 128'(line[128 + 63 : 128 + 48]), 128'(fec_y_soft[63:48]));
      if (fec_x_dec[19:12] !== line[256 + 19 : 256 + 12])
        case_mismatch(cycle, "fec_x_dec symbols 3 and 4", 128'(line[256 + 19 : 256 + 12]), 128'(fec_x_dec[19:12]));
      if (fec_y_dec[19:12] !== line[288 + 19 : 288 + 12])
        case_mismatch(cycle, "fec_y_dec symbols 3 and 4", 128'(line[288 + 19 : 288 + 12]), 128'(fec_y_dec[19:12]));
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
  bit        log_ever_enabled;
  bit [7:0]  loop_gain;
  bit [3:0]  adapt_gain;
  bit [3:0]  log_control;
  bit        restart_pending;
  int        restart_due;
  int        last_restart;
  int        last_restart_taken;
  int        control_event;
  int        control_serial;

  // latest tap answers, index {polarization, register}
  int        tap_value [0:15];
  longint    tap_epoch [0:15];
  bit        tap_read [0:15];
  int        cross_pairs;
  int        tap_answers;
  int        answers_checked;

  task automatic reset_registers();
    adapt_enable = 1'b1;
    log_enable = 1'b0;
    log_ever_enabled = 1'b0;
    loop_gain = 8'h18;
    adapt_gain = 4'd4;
    log_control = 4'd0;
    restart_pending = 1'b0;
    last_restart = -1;
    for (int index = 0; index < 16; index++)
      tap_read[index] = 1'b0;
  endtask

  function automatic bit mapped(logic [10:0] address);
    return address <= ADDR_UPDATES
        || (address >= 11'h010 && address <= 11'h023)
        || address >= 11'h400;
  endfunction

  function automatic bit writable(logic [10:0] address);
    return address >= ADDR_CONTROL && address <= ADDR_LOG_CONTROL;
  endfunction

  // Taps cannot move before the first gradient word of fill S is in,
  // which is edge T_{S+2} + 18, so a window offset of 17 is the last safe one.
  function automatic bit taps_at_identity(int cycle);
    int first_change;
    first_change = window_origin + 2 * WINDOW + 18;
    if (cycle < first_change)
      return 1'b1;
    if (last_restart >= 0 && cycle > last_restart && cycle < last_restart + 2 * WINDOW + 18)
      return 1'b1;
    return 1'b0;
  endfunction

  // Two tap answers can be compared only when no update or restart can lie
  // between the cycles they return. Offsets 2..17 and 45..63 of a window are
  // clear of both. With adapt_enable low, an update already under way is
  // complete by offset 44, so the taps hold from the next offset 45 on.
  function automatic longint stable_epoch(int cycle);
    int offset;
    int window;
    int frozen_from;
    offset = (control_event + 2 - window_origin) % WINDOW;
    frozen_from = control_event + 2 + (45 - offset + WINDOW) % WINDOW;
    if (!adapt_enable && !restart_pending && cycle >= frozen_from)
      return (64'd1 << 48) | 64'(control_serial);
    offset = (cycle - window_origin) % WINDOW;
    window = (cycle - window_origin) / WINDOW;
    if (offset >= 2 && offset <= 17)
      return (64'(reset_count) << 32) | 64'(2 * window);
    if (offset >= 45)
      return (64'(reset_count) << 32) | 64'(2 * window + 1);
    return -1;
  endfunction

  task automatic check_read_data(int cycle, logic [10:0] address, logic [31:0] data);
    int held;
    int index;
    int partner;
    int tap;
    longint epoch;

    held = cycle - LATENCY + 1;

    if (address == ADDR_ID && data !== ID_VALUE)
      check_failed(cycle, $sformatf("ID read %0h, not %0h", data, ID_VALUE));

    if (address == ADDR_CONTROL) begin
      if (data[31:3] !== 0 || data[1:0] !== {log_enable, adapt_enable})
        check_failed(cycle, $sformatf("CONTROL read %0h, enables written %0d%0d", data, log_enable, adapt_enable));
      if (restart_pending && held < restart_due && data[2] !== 1'b1)
        check_failed(cycle, "CONTROL.restart reads 0 while a request is pending");
      if (!restart_pending && held > last_restart_taken + 1 && data[2] !== 1'b0)
        check_failed(cycle, "CONTROL.restart reads 1 with no request pending");
    end

    if (address == ADDR_LOOP_GAIN && data !== {24'd0, loop_gain})
      check_failed(cycle, $sformatf("LOOP_GAIN read %0h, written %0h", data, loop_gain));
    if (address == ADDR_ADAPT_GAIN && data !== {28'd0, adapt_gain})
      check_failed(cycle, $sformatf("ADAPT_GAIN read %0h, written %0h", data, adapt_gain));
    if (address == ADDR_LOG_CONTROL && data !== {28'd0, log_control})
      check_failed(cycle, $sformatf("LOG_CONTROL read %0h, written %0h", data, log_control));

    if (address == ADDR_LOG_STATUS) begin
      if (data[31:9] !== 0)
        check_failed(cycle, $sformatf("LOG_STATUS read %0h has bits above 8", data));
      if (!log_ever_enabled && data !== 0)
        check_failed(cycle, $sformatf("LOG_STATUS read %0h before logging was enabled", data));
    end

    if (address == ADDR_UPDATES) begin
      if (data[31:16] !== 0)
        check_failed(cycle, $sformatf("UPDATES read %0h has bits above 15", data));
      if (taps_at_identity(held) && data !== 0)
        check_failed(cycle, $sformatf("UPDATES read %0h before the first possible update", data));
    end

    if (address >= 11'h020 && address <= 11'h023 && data[31:24] !== 0)
      check_failed(cycle, $sformatf("PHASE or FREQ read %0h has bits above 23", data));

    if (address >= 11'h010 && address <= 11'h01F) begin
      index = int'(address) - 16;
      tap = signed_field(data, 10);
      tap_answers++;
      if (data[31:10] !== {22{data[9]}})
        check_failed(cycle, $sformatf("TAP %0h read %0h is not sign-extended", address, data));
      if (taps_at_identity(held) && tap != (((index % 8) == 1 || (index % 8) == 5) ? 256 : 0))
        check_failed(cycle, $sformatf("TAP %0h read %0d before the first possible update", address, tap));

      epoch = stable_epoch(held);
      tap_value[index] = tap;
      tap_epoch[index] = epoch;
      tap_read[index] = 1'b1;

      // hIQ is register 3 and hQI register 7 of a polarization
      if ((index % 8) == 3 || (index % 8) == 7) begin
        partner = (index % 8) == 3 ? index + 4 : index - 4;
        if (tap_read[partner] && epoch >= 0 && tap_epoch[partner] == epoch) begin
          cross_pairs++;
          if (tap_value[partner] != tap)
            check_failed(cycle, $sformatf("%s hIQ %0d and hQI %0d differ",
                                          index < 8 ? "X" : "Y",
                                          (index % 8) == 3 ? tap : tap_value[partner],
                                          (index % 8) == 3 ? tap_value[partner] : tap));
        end
      end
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
      if (!in_reset)
        reset_registers();
      in_reset = 1'b1;
      return;
    end

    if (in_reset) begin
      in_reset = 1'b0;
      reset_count++;
      window_origin = input_cycle;
      control_event = input_cycle;
      control_serial++;
      last_restart_taken = input_cycle;
      reset_registers();
    end

    // restart at a window start
    if (restart_pending && input_cycle == restart_due) begin
      restart_pending = 1'b0;
      last_restart = input_cycle;
      last_restart_taken = input_cycle;
      control_event = input_cycle;
      control_serial++;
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
      if (fec_x_dec[19:12] !== 8'd0 || fec_y_dec[19:12] !== 8'd0)
        check_failed(cycle, $sformatf("decisions 3 and 4 are %0h and %0h in an answer", fec_x_dec[19:12], fec_y_dec[19:12]));
      if (status == STATUS_READ)
        check_read_data(cycle, address, fec_x_soft[79:48]);
    end

    if (status == STATUS_WRITTEN) begin
      case (address)
        ADDR_CONTROL: begin
          adapt_enable = data[0];
          log_enable = data[1];
          if (data[1])
            log_ever_enabled = 1'b1;
          if (data[2] && !restart_pending) begin
            restart_pending = 1'b1;
            restart_due = window_origin
                        + (input_cycle + 3 - window_origin + WINDOW - 1) / WINDOW * WINDOW;
          end
          control_event = input_cycle;
          control_serial++;
        end
        ADDR_LOOP_GAIN: loop_gain = data[7:0];
        ADDR_ADAPT_GAIN: adapt_gain = data[3:0];
        ADDR_LOG_CONTROL: log_control = data[3:0];
        default: ;
      endcase
    end
  endtask

  // checks from the ports, every cycle

  int  check_start;
  int  output_symbols;
  int  input_data_cycles;

  task automatic check_cycle(int cycle);
    bit want_valid;
    bit want_overhead;
    int value;
    logic [1:0] code;

    if (cycle < check_start)
      return;

    // fec_valid and fec_overhead from rx_valid and rst_n
    want_valid = valid_at(cycle - LATENCY);
    for (int back = 4; back <= 11; back++)
      if (!rst_n_at(cycle - back))
        want_valid = 1'b0;
    want_overhead = want_valid && overhead_at(cycle - LATENCY);
    if (fec_valid !== want_valid)
      check_failed(cycle, $sformatf("fec_valid %b, expected %b from rx_valid and rst_n", fec_valid, want_valid));
    if (fec_overhead !== want_overhead)
      check_failed(cycle, $sformatf("fec_overhead %b, expected %b", fec_overhead, want_overhead));

    if (cycle >= LATENCY) begin
      follow_input(cycle - LATENCY, want_overhead);
      if (accepted(cycle - LATENCY) && valid_at(cycle - LATENCY) && !overhead_at(cycle - LATENCY))
        input_data_cycles++;
    end

    if (fec_valid === 1'b1 && fec_overhead === 1'b0)
      output_symbols += 16;

    // every decision is the slicer of its own soft symbol
    if (want_valid) begin
      for (int polarization = 0; polarization < 2; polarization++)
        for (int symbol = 0; symbol < 8; symbol++) begin
          if (want_overhead && (symbol == 3 || symbol == 4))
            continue;
          for (int component = 0; component < 2; component++) begin
            if (polarization == 0) begin
              value = signed_field(32'(fec_x_soft[16 * symbol + 8 * component +: 8]), 8);
              code = fec_x_dec[4 * symbol + 2 * component +: 2];
            end else begin
              value = signed_field(32'(fec_y_soft[16 * symbol + 8 * component +: 8]), 8);
              code = fec_y_dec[4 * symbol + 2 * component +: 2];
            end
            if (code !== slice_code(value))
              check_failed(cycle, $sformatf("%s symbol %0d %s decision %b for soft value %0d",
                                            polarization == 0 ? "X" : "Y", symbol,
                                            component == 0 ? "I" : "Q", code, value));
          end
        end
    end
  endtask

  // loop latency from a phase step

  int cos_table [0:255];
  int sin_table [0:255];

  task automatic build_table();
    real angle;
    for (int k = 0; k < 256; k++) begin
      angle = 2.0 * 3.14159265358979323846 * real'(k) / 256.0;
      cos_table[k] = int'($floor(128.0 * $cos(angle) + 0.5));
      sin_table[k] = int'($floor(128.0 * $sin(angle) + 0.5));
    end
  endtask

  function automatic bit data_output(int input_cycle);
    logic [257:0] word;
    if (input_cycle < 0 || input_cycle + LATENCY >= line_count)
      return 1'b0;
    word = seen[input_cycle + LATENCY];
    return accepted(input_cycle) && valid_at(input_cycle) && !overhead_at(input_cycle)
        && word[257] === 1'b1 && word[256] === 1'b0;
  endfunction

  // With identity taps the soft output is the rotated input itself.
  function automatic bit rotation_matches(int input_cycle, int polarization, int k);
    int in_i;
    int in_q;
    int rot_i;
    int rot_q;
    for (int symbol = 0; symbol < 8; symbol++) begin
      in_i = input_component(input_cycle, polarization, symbol + 1, 0);
      in_q = input_component(input_cycle, polarization, symbol + 1, 1);
      rot_i = saturate((in_i * cos_table[k] + in_q * sin_table[k] + 64) >>> 7, 7);
      rot_q = saturate((in_q * cos_table[k] - in_i * sin_table[k] + 64) >>> 7, 7);
      if (output_component(input_cycle + LATENCY, polarization, symbol, 0) != rot_i
          || output_component(input_cycle + LATENCY, polarization, symbol, 1) != rot_q)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit stepped(int input_cycle, int polarization);
    for (int symbol = 1; symbol <= 8; symbol++)
      for (int component = 0; component < 2; component++)
        if (!on_grid(input_component(input_cycle, polarization, symbol, component)))
          return 1'b1;
    return 1'b0;
  endfunction

  task automatic measure_loop_latency();
    int  step;
    int  first_changed;
    int  latency;
    int  earlier;
    bit  candidate [0:255];
    bit  any_candidate;
    bit  still_matches;

    build_table();

    // first data cycle off the constellation grid
    step = -1;
    for (int cycle = check_start; cycle < line_count - LATENCY && step < 0; cycle++)
      if (accepted(cycle) && valid_at(cycle) && !overhead_at(cycle) && (stepped(cycle, 0) || stepped(cycle, 1)))
        step = cycle;
    if (step < 0) begin
      check_failed(0, "loop_latency: no phase step found in the stimulus");
      return;
    end

    first_changed = -1;
    for (int polarization = 0; polarization < 2; polarization++) begin
      if (!stepped(step, polarization))
        continue;

      // rotations that explain the last four data outputs before the step
      for (int k = 0; k < 256; k++)
        candidate[k] = 1'b1;
      earlier = 0;
      for (int cycle = step - 1; cycle >= check_start && earlier < 4; cycle--) begin
        if (!data_output(cycle))
          continue;
        earlier++;
        for (int k = 0; k < 256; k++)
          if (candidate[k] && !rotation_matches(cycle, polarization, k))
            candidate[k] = 1'b0;
      end
      any_candidate = 1'b0;
      for (int k = 0; k < 256; k++)
        any_candidate |= candidate[k];
      if (earlier == 0 || !any_candidate) begin
        check_failed(step, $sformatf("loop_latency: outputs before the step fit no fixed rotation (%s)",
                                     polarization == 0 ? "X" : "Y"));
        continue;
      end

      for (int cycle = step; cycle < step + 64 && cycle < line_count - LATENCY; cycle++) begin
        if (!data_output(cycle))
          continue;
        still_matches = 1'b0;
        for (int k = 0; k < 256; k++)
          if (candidate[k] && rotation_matches(cycle, polarization, k))
            still_matches = 1'b1;
        if (!still_matches) begin
          if (first_changed < 0 || cycle < first_changed)
            first_changed = cycle;
          break;
        end
      end
    end

    if (first_changed < 0) begin
      check_failed(step, "loop_latency: no output turned within 64 cycles of the step");
      return;
    end

    latency = (first_changed + LATENCY - step) - LATENCY + 3;
    $display("loop_latency: step in input cycle %0d, first turned output in cycle %0d",
             step, first_changed + LATENCY);
    $display("FIGURE loop_latency_cycles %0d", latency);
    if (latency != 16)
      check_failed(first_changed + LATENCY, $sformatf("loop latency %0d cycles, not 16", latency));
  endtask

  // skew from the tap answers

  // Reads key=value from the comment lines at the head of a case file.
  function automatic bit case_setting(string path, string key, output int value);
    int    handle;
    int    found;
    string line;
    string token;
    bit    seen_key;

    seen_key = 1'b0;
    value = 0;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    while (!$feof(handle) && !seen_key) begin
      line = "";
      found = $fgets(line, handle);
      if (found == 0 || line.len() < 2 || line.substr(0, 1) != "//")
        break;
      for (int start = 0; start + key.len() < line.len(); start++) begin
        token = line.substr(start, start + key.len() - 1);
        // a key stands after a space, so skew_x_milli does not match mid_skew_x_milli
        if (token == key && line.substr(start + key.len(), start + key.len()) == "="
            && start > 0 && line.substr(start - 1, start - 1) == " ") begin
          found = $sscanf(line.substr(start + key.len() + 1, line.len() - 1), "%d", value);
          seen_key = found == 1;
          break;
        end
      end
    end
    $fclose(handle);
    return seen_key;
  endfunction

  // prefix "" judges the taps read last; "mid_" those read by the case's
  // mid_line, for a case that moves the skew and adapts again.
  task automatic measure_skew(string path, string prefix);
    string name;
    string figure;
    int    base;
    int    numerator;
    int    denominator;
    int    milli;
    int    want;
    int    tolerance;
    bit    have_tolerance;
    bit    complete;
    bit    one_epoch;

    have_tolerance = case_setting(path, "skew_tolerance_milli", tolerance);
    figure = test_name == "skew" ? "skew" : test_name;
    if (prefix != "")
      figure = {figure, "_", prefix.substr(0, prefix.len() - 2)};

    for (int polarization = 0; polarization < 2; polarization++) begin
      name = polarization == 0 ? "x" : "y";
      base = 8 * polarization;
      complete = 1'b1;
      one_epoch = 1'b1;
      for (int index = 0; index < 8; index++) begin
        if (index == 3 || index == 7)
          continue;
        if (!tap_read[base + index])
          complete = 1'b0;
        else if (tap_epoch[base + index] < 0 || tap_epoch[base + index] != tap_epoch[base + 1])
          one_epoch = 1'b0;
      end
      if (!complete) begin
        check_failed(line_count, $sformatf("skew: direct taps of %s were not all read", name));
        continue;
      end

      // taps in register order hII[-1], hII[0], hII[1], hIQ, hQQ[-1], hQQ[0], hQQ[1], hQI
      numerator = (tap_value[base + 0] - tap_value[base + 2]) - (tap_value[base + 4] - tap_value[base + 6]);
      denominator = tap_value[base + 1] + tap_value[base + 5];
      if (denominator == 0) begin
        check_failed(line_count, $sformatf("skew: hII[0] + hQQ[0] of %s is 0", name));
        continue;
      end
      milli = int'($floor(1000.0 * real'(numerator) / real'(denominator) + 0.5));
      $display("skew %s: hII %0d %0d %0d, hQQ %0d %0d %0d", name,
               tap_value[base + 0], tap_value[base + 1], tap_value[base + 2],
               tap_value[base + 4], tap_value[base + 5], tap_value[base + 6]);
      if (!one_epoch)
        $display("note: the direct taps of %s were read across a possible update", name);
      $display("FIGURE %s_%s_milli %0d", figure, name, milli);

      if (case_setting(path, {prefix, "skew_", name, "_milli"}, want)) begin
        if (!have_tolerance)
          check_failed(line_count, "skew: case states a skew but no skew_tolerance_milli");
        else if (milli > want + tolerance || milli < want - tolerance)
          check_failed(line_count, $sformatf("%sskew %s %0d milli, case states %0d +- %0d", prefix, name, milli, want, tolerance));
      end else begin
        $display("note: case states no %sskew_%s_milli, so only the bit-exact answers judge it", prefix, name);
      end
    end
  endtask

  // main sequence

  initial begin
    string stim_path;
    string expected_path;
    int    handle;
    int    low_cycles;
    int    mid_line;
    bit    have_mid;
    real   ratio;

    period_ns = clock_period();
    case_errors = 0;
    check_errors = 0;
    case_compares = 0;
    output_symbols = 0;
    input_data_cycles = 0;
    cross_pairs = 0;
    tap_answers = 0;
    answers_checked = 0;
    in_reset = 1'b1;
    reset_count = 0;
    window_origin = 0;
    control_event = 0;
    control_serial = 0;
    last_restart_taken = 0;
    restart_due = 0;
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
      seen[index] = '0;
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

    // the case must open with a reset of at least the minimum length
    low_cycles = 0;
    while (low_cycles < line_count && !stim[low_cycles][242])
      low_cycles++;
    if (low_cycles < MIN_RESET) begin
      $display("BENCH FAIL case opens with %0d reset cycles, fewer than %0d", low_cycles, MIN_RESET);
      $finish;
    end
    check_start = 4;

    $display("run %s: %0d cycles at %0.4f ns", test_name, line_count, period_ns);
    have_mid = case_setting(stim_path, "mid_line", mid_line);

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
      seen[cycle] = {fec_valid, fec_overhead, fec_y_soft, fec_x_soft};
      compare_with_model(cycle);
      check_cycle(cycle);
      if (have_mid && cycle == mid_line) begin
        measure_skew(stim_path, "mid_");
        for (int index = 0; index < 16; index++)
          tap_read[index] = 1'b0;
      end
    end
    if (have_mid && (mid_line < 0 || mid_line >= line_count))
      check_failed(line_count, $sformatf("mid_line %0d is outside the case", mid_line));

    $display("FIGURE cycles %0d", line_count);

    if (test_name == "workload") begin
      if (input_data_cycles == 0) begin
        check_failed(line_count, "workload: no accepted input data cycles");
      end else begin
        ratio = real'(output_symbols) / real'(input_data_cycles);
        $display("FIGURE symbols_per_cycle %0.3f", ratio);
        if (output_symbols != 16 * input_data_cycles)
          check_failed(line_count, $sformatf("%0d output symbols for %0d input data cycles",
                                             output_symbols, input_data_cycles));
      end
    end

    if (test_name == "loop_latency")
      measure_loop_latency();

    if (test_name == "cross" || test_name == "skew" || test_name == "skew_range") begin
      $display("cross taps: %0d tap answers, %0d hIQ and hQI pairs compared", tap_answers, cross_pairs);
      if (cross_pairs == 0)
        check_failed(line_count, "no pair of hIQ and hQI answers from one stable stretch");
    end

    if (test_name == "skew" || test_name == "skew_range")
      measure_skew(stim_path, "");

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
