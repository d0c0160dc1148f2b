// Self-checking testbench of one iqse_partition, driven with the top's signals from the model
`timescale 1ns/1ps

module iqse_partition_tb;

  localparam int MAX_LINES = 20000;
  localparam int MAX_REPORTS = 12;
  localparam int LATENCY = 8;

  logic         clk;
  logic         clk_adapt;
  logic         adapt_gate;
  logic         rst_n;
  logic         in_valid;
  logic         in_overhead;
  logic [47:0]  in_x;
  logic [47:0]  in_y;
  logic [17:0]  loop_sincos_x;
  logic [17:0]  loop_sincos_y;
  logic         adapt_window;
  logic         adapt_restart;
  logic         adapt_tap_valid;
  logic [19:0]  adapt_tap_data;
  logic         scan_en;
  logic [7:0]   scan_in;
  wire  [31:0]  out_x_soft;
  wire  [31:0]  out_y_soft;
  wire  [7:0]   out_x_dec;
  wire  [7:0]   out_y_dec;
  wire  [9:0]   loop_perr_x;
  wire  [9:0]   loop_perr_y;
  wire          adapt_grad_valid;
  wire          adapt_grad_update;
  wire  [37:0]  adapt_grad_data;
  wire  [7:0]   scan_out;

  iqse_partition dut (
    .clk               (clk),
    .clk_adapt         (clk_adapt),
    .rst_n             (rst_n),
    .in_valid          (in_valid),
    .in_overhead       (in_overhead),
    .in_x              (in_x),
    .in_y              (in_y),
    .out_x_soft        (out_x_soft),
    .out_y_soft        (out_y_soft),
    .out_x_dec         (out_x_dec),
    .out_y_dec         (out_y_dec),
    .loop_perr_x       (loop_perr_x),
    .loop_perr_y       (loop_perr_y),
    .loop_sincos_x     (loop_sincos_x),
    .loop_sincos_y     (loop_sincos_y),
    .adapt_window      (adapt_window),
    .adapt_restart     (adapt_restart),
    .adapt_grad_valid  (adapt_grad_valid),
    .adapt_grad_update (adapt_grad_update),
    .adapt_grad_data   (adapt_grad_data),
    .adapt_tap_valid   (adapt_tap_valid),
    .adapt_tap_data    (adapt_tap_data),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // case lines
  // stim: {end, clk_adapt edge, rst_n, in_valid, in_overhead, adapt_window,
  //        adapt_restart, adapt_tap_valid, adapt_tap_data, sincos y, sincos x, in_y, in_x}
  // expected: {data, mask[3:0], grad_valid, grad_update, grad_data, perr y, perr x, dec y, dec x, soft y, soft x}
  // data marks the output of an input data cycle that no reset dropped
  logic [159:0] stim [0:MAX_LINES-1];
  logic [144:0] expected [0:MAX_LINES-1];

  string test_name;
  int    line_count;
  int    errors;
  int    compares;
  int    check_errors;
  int    input_data_cycles;
  int    output_symbols;

  function automatic real clock_period();
    real value;
    if (!$value$plusargs("period_ns=%f", value))
      value = 1.1428;
    return value;
  endfunction

  // Both clocks rise in one time step. clk_adapt rises only where the case
  // gives it the edge that ends the cycle, as the top's clock gate does.
  initial begin
    real half_period;
    half_period = clock_period() / 2.0;
    clk = 1'b0;
    clk_adapt = 1'b0;
    adapt_gate = 1'b1;
    forever begin
      #(half_period);
      clk = 1'b1;
      clk_adapt = adapt_gate;
      #(half_period);
      clk = 1'b0;
      clk_adapt = 1'b0;
    end
  end

  // watchdog
  initial begin
    #((MAX_LINES + 100) * clock_period());
    $display("BENCH FAIL watchdog: run did not end after %0d cycles", MAX_LINES + 100);
    $finish;
  end

  function automatic void mismatch(int cycle, string field, logic [63:0] want, logic [63:0] got);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("MISMATCH cycle %0d %s expected %0h got %0h", cycle, field, want, got);
  endfunction

  // outputs against the model
  task automatic compare(int cycle);
    logic [144:0] line;
    logic [3:0]   mask;
    int           earlier_errors;

    line = expected[cycle];
    mask = line[143:140];

    if (mask[0]) begin
      compares++;
      earlier_errors = errors;
      if (out_x_soft !== line[31:0])
        mismatch(cycle, "out_x_soft", 64'(line[31:0]), 64'(out_x_soft));
      if (out_y_soft !== line[63:32])
        mismatch(cycle, "out_y_soft", 64'(line[63:32]), 64'(out_y_soft));
      if (out_x_dec !== line[71:64])
        mismatch(cycle, "out_x_dec", 64'(line[71:64]), 64'(out_x_dec));
      if (out_y_dec !== line[79:72])
        mismatch(cycle, "out_y_dec", 64'(line[79:72]), 64'(out_y_dec));
      if (line[144] && errors == earlier_errors)
        output_symbols += 4;
    end

    if (mask[1]) begin
      compares++;
      if (loop_perr_x !== line[89:80])
        mismatch(cycle, "loop_perr_x", 64'(line[89:80]), 64'(loop_perr_x));
      if (loop_perr_y !== line[99:90])
        mismatch(cycle, "loop_perr_y", 64'(line[99:90]), 64'(loop_perr_y));
    end

    if (mask[2]) begin
      compares++;
      if (adapt_grad_valid !== line[139])
        mismatch(cycle, "adapt_grad_valid", 64'(line[139]), 64'(adapt_grad_valid));
      if (adapt_grad_update !== line[138])
        mismatch(cycle, "adapt_grad_update", 64'(line[138]), 64'(adapt_grad_update));
    end

    if (mask[3]) begin
      compares++;
      if (adapt_grad_data !== line[137:100])
        mismatch(cycle, "adapt_grad_data", 64'(line[137:100]), 64'(adapt_grad_data));
    end
  endtask

  initial begin
    string stim_path;
    string expected_path;
    int    handle;
    real   period_ns;

    period_ns = clock_period();
    errors = 0;
    compares = 0;
    check_errors = 0;
    input_data_cycles = 0;
    output_symbols = 0;

    rst_n = 1'b0;
    in_valid = 1'b0;
    in_overhead = 1'b0;
    in_x = '0;
    in_y = '0;
    loop_sincos_x = {9'd0, 9'd128};
    loop_sincos_y = {9'd0, 9'd128};
    adapt_window = 1'b1;
    adapt_restart = 1'b0;
    adapt_tap_valid = 1'b0;
    adapt_tap_data = '0;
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
      if (stim[index][159] === 1'b1)
        line_count = index;
    if (line_count < 0) begin
      $display("BENCH FAIL %s has no end marker within %0d lines", stim_path, MAX_LINES);
      $finish;
    end

    $display("run %s: %0d cycles at %0.4f ns", test_name, line_count, period_ns);

    // play the case
    for (int cycle = 0; cycle < line_count; cycle++) begin
      @(posedge clk);
      #(period_ns * 0.2);
      in_x = stim[cycle][47:0];
      in_y = stim[cycle][95:48];
      loop_sincos_x = stim[cycle][113:96];
      loop_sincos_y = stim[cycle][131:114];
      adapt_tap_data = stim[cycle][151:132];
      adapt_tap_valid = stim[cycle][152];
      adapt_restart = stim[cycle][153];
      adapt_window = stim[cycle][154];
      in_overhead = stim[cycle][155];
      in_valid = stim[cycle][156];
      rst_n = stim[cycle][157];
      adapt_gate = stim[cycle][158];
      #(period_ns * 0.6);
      compare(cycle);

      // accepted input data cycles
      if (cycle > 0 && cycle + LATENCY < line_count && stim[cycle - 1][157] && in_valid && !in_overhead)
        input_data_cycles++;
    end

    $display("FIGURE cycles %0d", line_count);

    // The sustained workload has no reset after the first, so every input
    // data cycle must leave as four symbols that match the model.
    if (test_name == "part_workload") begin
      if (input_data_cycles == 0) begin
        check_errors++;
        $display("workload: no accepted input data cycles");
      end else begin
        $display("FIGURE symbols_per_cycle %0.3f", real'(output_symbols) / real'(input_data_cycles));
        if (output_symbols != 4 * input_data_cycles) begin
          check_errors++;
          $display("workload: %0d output symbols for %0d input data cycles", output_symbols, input_data_cycles);
        end
      end
    end

    $display("compared %0d masked groups: %0d mismatches with the model, %0d failed checks",
             compares, errors, check_errors);
    if (compares == 0)
      $display("BENCH FAIL the case masks every cycle");
    else if (errors != 0 || check_errors != 0)
      $display("BENCH FAIL %0d mismatches, %0d failed checks", errors, check_errors);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
