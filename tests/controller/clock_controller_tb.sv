// Clock controller testbench, judged from the clk_out waveform alone
`timescale 1ns / 100fs

module clock_controller_tb;

  // Protocol waits, in clk_smp periods
  localparam realtime SLOW_PERIOD = 15.625;
  localparam realtime RESET_TO_MODE = 3 * SLOW_PERIOD;
  localparam realtime MODE_TO_SCAN_EN = 4 * SLOW_PERIOD;
  localparam realtime SCAN_EN_TO_SCAN_CLOCK = 5 * SLOW_PERIOD;
  localparam realtime TRIGGER_TO_SCAN_EN = 7 * SLOW_PERIOD;
  localparam realtime SCAN_EN_TO_TRIGGER = 4 * SLOW_PERIOD;
  localparam realtime TRIGGER_WIDTH = 2 * SLOW_PERIOD;

  localparam realtime SCAN_PERIOD = 40.0;
  localparam realtime TOLERANCE = 0.01;
  localparam int PHASES = 16;
  localparam int SHIFT_PULSES = 3;

  realtime func_period;
  realtime min_phase;

  logic clk_func;
  logic clk_scan;
  logic rst_n;
  logic scan_mode;
  logic scan_en;
  logic trigger;
  wire  clk_out;

  int errors;
  int captures;
  int shifts;
  int mode_changes;

  clock_controller dut (
    .clk_func  (clk_func),
    .clk_scan  (clk_scan),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .trigger   (trigger),
    .clk_out   (clk_out)
  );

  // Functional clock
  initial begin
    if (!$value$plusargs("period_ns=%f", func_period)) begin
      func_period = SLOW_PERIOD;
    end
    min_phase = (func_period < SCAN_PERIOD ? func_period : SCAN_PERIOD) / 2.0;
    clk_func = 1'b0;
    forever begin
      #(func_period / 2.0);
      clk_func = ~clk_func;
    end
  end

  // Waveform monitor
  // Every high and low phase of clk_out is measured, in every mode and across every change.
  realtime last_edge;
  realtime rise_time[$];
  realtime fall_time[$];
  realtime shortest_high;
  realtime shortest_low;
  int rises;

  // Short phases that a test provokes on purpose are counted here instead of failing
  logic expect_short;
  int short_highs;
  realtime short_high;

  initial begin
    last_edge = 0.0;
    rises = 0;
    expect_short = 1'b0;
    short_highs = 0;
    shortest_high = 1.0e9;
    shortest_low = 1.0e9;
  end

  always @(clk_out) begin
    if ($realtime > 1.0) begin
      if (clk_out !== 1'b0 && clk_out !== 1'b1) begin
        fail($sformatf("clk_out is %b", clk_out));
      end else begin
        if (clk_out) begin
          if ($realtime - last_edge < shortest_low) shortest_low = $realtime - last_edge;
          if ($realtime - last_edge < min_phase - TOLERANCE) begin
            fail($sformatf("low phase of %0.3f ns", $realtime - last_edge));
          end
          rises++;
          rise_time.push_back($realtime);
        end else begin
          if (expect_short) begin
            if ($realtime - last_edge < min_phase - TOLERANCE) begin
              short_highs++;
              short_high = $realtime - last_edge;
            end
          end else begin
            if ($realtime - last_edge < shortest_high) shortest_high = $realtime - last_edge;
            if ($realtime - last_edge < min_phase - TOLERANCE) begin
              fail($sformatf("high phase of %0.3f ns", $realtime - last_edge));
            end
          end
          fall_time.push_back($realtime);
        end
      end
    end
    last_edge = $realtime;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
  endtask

  task automatic expect_rises(input int first, input int count, input string what);
    if (rises - first != count) begin
      fail($sformatf("%s: %0d clk_out pulses, expected %0d", what, rises - first, count));
    end
  endtask

  task automatic align(input realtime phase);
    @(posedge clk_func);
    #(phase);
  endtask

  // Test controller steps
  task automatic check_functional(input string what);
    int first;
    @(posedge clk_func);
    #(func_period / 4.0);
    first = rises;
    repeat (8) @(posedge clk_func);
    #(func_period / 4.0);
    expect_rises(first, 8, what);
    if (clk_out !== 1'b1) fail($sformatf("%s: clk_out does not follow clk_func", what));
  endtask

  task automatic shift_pulses(input int count);
    repeat (count) begin
      clk_scan = 1'b1;
      #(SCAN_PERIOD / 2.0);
      clk_scan = 1'b0;
      #(SCAN_PERIOD / 2.0);
    end
  endtask

  task automatic start_shift(input string what);
    int first;
    first = rises;
    scan_en = 1'b1;
    #(SCAN_EN_TO_SCAN_CLOCK);
    expect_rises(first, 0, {what, ", gate closed before shift"});
    first = rises;
    shift_pulses(SHIFT_PULSES);
    expect_rises(first, SHIFT_PULSES, {what, ", shift"});
    shifts++;
  endtask

  task automatic end_shift(input string what);
    int first;
    first = rises;
    scan_en = 1'b0;
    #(SCAN_EN_TO_TRIGGER);
    expect_rises(first, 0, {what, ", gate closed after shift"});
  endtask

  task automatic check_capture_pulses(input string what);
    realtime rise_first;
    realtime rise_second;
    realtime fall_first;
    realtime fall_second;
    rise_first = rise_time[rise_time.size() - 2];
    rise_second = rise_time[rise_time.size() - 1];
    fall_first = fall_time[fall_time.size() - 2];
    fall_second = fall_time[fall_time.size() - 1];
    if (rise_second - rise_first > func_period + TOLERANCE || rise_second - rise_first < func_period - TOLERANCE) begin
      fail($sformatf("%s: capture pulses %0.3f ns apart", what, rise_second - rise_first));
    end
    if (fall_first - rise_first < func_period / 2.0 - TOLERANCE || fall_second - rise_second < func_period / 2.0 - TOLERANCE) begin
      fail($sformatf("%s: capture pulse shorter than half a period", what));
    end
    captures++;
  endtask

  task automatic capture(input realtime phase, input int expected, input string what);
    int first;
    first = rises;
    align(phase);
    trigger = 1'b1;
    #(TRIGGER_WIDTH);
    trigger = 1'b0;
    #(TRIGGER_TO_SCAN_EN - TRIGGER_WIDTH);
    expect_rises(first, expected, {what, ", capture"});
    if (expected == 2 && rises - first == 2) check_capture_pulses(what);
  endtask

  task automatic enter_scan(input realtime phase);
    align(phase);
    scan_mode = 1'b1;
    mode_changes++;
    #(MODE_TO_SCAN_EN);
  endtask

  task automatic leave_scan(input realtime phase);
    align(phase);
    scan_mode = 1'b0;
    mode_changes++;
    #(MODE_TO_SCAN_EN);
  endtask

  // Sequence
  initial begin
    string name;
    int first;
    errors = 0;
    captures = 0;
    shifts = 0;
    mode_changes = 0;
    clk_scan = 1'b0;
    rst_n = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    trigger = 1'b0;
    #(3.3 * SLOW_PERIOD);
    rst_n = 1'b1;
    check_functional("after reset");

    // scan_en and trigger are ignored in functional mode
    scan_en = 1'b1;
    trigger = 1'b1;
    check_functional("scan_en high in functional mode");
    scan_en = 1'b0;
    trigger = 1'b0;
    check_functional("scan_en low in functional mode");

    // Reset in mid-traffic, during which the gate stays open
    align(0.3 * func_period);
    rst_n = 1'b0;
    check_functional("during a reset in functional mode");
    rst_n = 1'b1;
    check_functional("after a reset in functional mode");

    // Trigger before the first shift after a reset, with the controller not armed
    enter_scan(0.25 * func_period);
    capture(0.5 * func_period, 0, "trigger before the first shift after a reset");
    leave_scan(0.75 * func_period);
    check_functional("after a trigger before the first shift");

    // scan_mode changed at every phase step, in and out
    for (int step = 0; step < PHASES; step++) begin
      name = $sformatf("phase step %0d", step);
      enter_scan(step * func_period / PHASES);
      start_shift(name);
      end_shift(name);
      capture(((step * 3) % PHASES) * func_period / PHASES, 2, name);
      if (step == 0) capture(0.5 * func_period, 0, {name, ", second trigger without shift"});
      start_shift({name, ", back to shift"});
      end_shift({name, ", back to shift"});
      leave_scan(((step * 5 + 3) % PHASES) * func_period / PHASES);
      check_functional({name, ", back to functional"});
    end

    // New test that shifts before its first trigger
    name = "new test, shift first";
    align(0.2 * func_period);
    trigger = 1'b1;
    #(TRIGGER_WIDTH);
    trigger = 1'b0;
    check_functional({name, ", trigger in functional mode"});
    enter_scan(0.9 * func_period);
    first = rises;
    #(TRIGGER_TO_SCAN_EN);
    expect_rises(first, 0, {name, ", before the first shift"});
    start_shift(name);
    end_shift(name);
    capture(0.1 * func_period, 2, name);
    capture(0.6 * func_period, 0, {name, ", second trigger"});
    start_shift({name, ", unload"});
    end_shift({name, ", unload"});
    leave_scan(0.5 * func_period);
    check_functional({name, ", back to functional"});

    // Trigger before the first shift of a new test, which captures on the last test's arm
    name = "trigger before the first shift of a new test";
    enter_scan(0.9 * func_period);
    capture(0.1 * func_period, 2, name);
    capture(0.6 * func_period, 0, {name, ", second trigger"});
    start_shift(name);
    end_shift(name);
    capture(0.3 * func_period, 2, {name, ", after the shift"});
    start_shift({name, ", unload"});
    end_shift({name, ", unload"});
    leave_scan(0.5 * func_period);
    check_functional({name, ", back to functional"});

    // A trigger held high across a shift captures only once it rises again
    name = "trigger held across a shift";
    enter_scan(0.0);
    start_shift(name);
    trigger = 1'b1;
    #(TRIGGER_WIDTH);
    end_shift(name);
    first = rises;
    #(TRIGGER_TO_SCAN_EN);
    expect_rises(first, 0, {name, ", no rising trigger"});
    trigger = 1'b0;
    #(TRIGGER_WIDTH);
    capture(0.4 * func_period, 2, name);

    // scan_en and the trigger at the same instant, the select waiting for the capture
    name = "scan_en with the trigger";
    start_shift(name);
    end_shift(name);
    first = rises;
    align(0.6 * func_period);
    trigger = 1'b1;
    scan_en = 1'b1;
    #(TRIGGER_WIDTH);
    trigger = 1'b0;
    #(TRIGGER_TO_SCAN_EN + SCAN_EN_TO_SCAN_CLOCK - TRIGGER_WIDTH);
    expect_rises(first, 2, {name, ", capture"});
    if (rises - first == 2) check_capture_pulses(name);
    first = rises;
    shift_pulses(SHIFT_PULSES);
    expect_rises(first, SHIFT_PULSES, {name, ", shift"});
    shifts++;
    end_shift(name);

    // scan_mode falls in shift with clk_scan held low, select first and gate after
    name = "scan_mode falls in shift";
    start_shift(name);
    align(0.7 * func_period);
    scan_mode = 1'b0;
    mode_changes++;
    #(MODE_TO_SCAN_EN);
    check_functional(name);
    scan_en = 1'b0;
    check_functional({name, ", scan_en falls in functional mode"});

    // scan_mode at 1 ns after a clk_func edge and scan_en at 21 ns, with clk_scan low
    name = "scan_en 20 ns after scan_mode";
    align(0.0);
    #1.0;
    scan_mode = 1'b1;
    #20.0;
    scan_en = 1'b1;
    #(SCAN_EN_TO_SCAN_CLOCK);
    first = rises;
    shift_pulses(SHIFT_PULSES);
    expect_rises(first, SHIFT_PULSES, {name, ", shift"});
    shifts++;
    end_shift(name);

    // trigger at 1 ns after a clk_func edge and scan_en at 41 ns
    name = "scan_en 40 ns after trigger";
    first = rises;
    align(0.0);
    #1.0;
    trigger = 1'b1;
    #(TRIGGER_WIDTH);
    trigger = 1'b0;
    #(40.0 - TRIGGER_WIDTH);
    scan_en = 1'b1;
    #(SCAN_EN_TO_SCAN_CLOCK);
    expect_rises(first, 2, {name, ", capture"});
    if (rises - first == 2) check_capture_pulses(name);
    first = rises;
    shift_pulses(SHIFT_PULSES);
    expect_rises(first, SHIFT_PULSES, {name, ", shift"});
    shifts++;
    end_shift(name);
    leave_scan(0.0);
    check_functional({name, ", back to functional"});

    // Reset released 3T before scan_mode rises, and asserted 1 ns after scan_mode falls
    name = "reset next to scan mode";
    align(0.3 * func_period);
    rst_n = 1'b0;
    check_functional({name, ", in reset"});
    rst_n = 1'b1;
    #(RESET_TO_MODE);
    scan_mode = 1'b1;
    mode_changes++;
    #(MODE_TO_SCAN_EN);
    start_shift(name);
    end_shift(name);
    capture(0.8 * func_period, 2, name);
    start_shift({name, ", unload"});
    end_shift({name, ", unload"});
    align(0.4 * func_period);
    scan_mode = 1'b0;
    mode_changes++;
    #1.0;
    rst_n = 1'b0;
    check_functional({name, ", reset after scan_mode falls"});
    rst_n = 1'b1;
    check_functional({name, ", back to functional"});

    // Reset in shift, which cuts the clk_scan pulse and lets clk_func through
    // clk_scan rises 0.5 ns after a clk_func edge and the reset comes 2 ns later, while
    // clk_func is still high, so the cut pulse is the only short phase.
    name = "reset in shift";
    enter_scan(0.1 * func_period);
    start_shift(name);
    align(0.5);
    expect_short = 1'b1;
    short_highs = 0;
    clk_scan = 1'b1;
    #2.0;
    rst_n = 1'b0;
    #0.1;
    expect_short = 1'b0;
    if (clk_out !== 1'b0 || short_highs != 1) begin
      fail($sformatf("%s: clk_scan pulse not cut (%0d short high phases)", name, short_highs));
    end else begin
      $display("%s: clk_scan pulse cut to %0.3f ns", name, short_high);
    end
    #(SCAN_PERIOD / 2.0 - 2.1);
    clk_scan = 1'b0;
    #(SCAN_PERIOD / 2.0);
    fork
      check_functional({name, ", clk_func in place of clk_scan"});
      shift_pulses(SHIFT_PULSES);
    join
    align(0.3 * func_period);
    rst_n = 1'b1;
    first = rises;
    repeat (10) @(posedge clk_func);
    #(func_period / 4.0);
    expect_rises(first, 5, {name, ", pulses after rst_n rises"});
    #(SCAN_EN_TO_SCAN_CLOCK);
    first = rises;
    shift_pulses(SHIFT_PULSES);
    expect_rises(first, SHIFT_PULSES, {name, ", shift after the reset"});
    shifts++;
    end_shift(name);
    capture(0.2 * func_period, 2, {name, ", after the shift"});
    start_shift({name, ", unload"});
    end_shift({name, ", unload"});
    leave_scan(0.6 * func_period);
    check_functional({name, ", back to functional"});

    if (errors == 0) begin
      $display("CONTROLLER PASS period %0.3f ns: %0d scan_mode changes, %0d shifts, %0d captures, shortest high %0.4f ns, shortest low %0.4f ns (limit %0.4f ns)",
               func_period, mode_changes, shifts, captures, shortest_high, shortest_low, min_phase);
    end else begin
      $display("CONTROLLER FAIL period %0.3f ns: %0d errors, shortest high %0.4f ns, shortest low %0.4f ns (limit %0.4f ns)",
               func_period, errors, shortest_high, shortest_low, min_phase);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200000.0;
    $display("CONTROLLER FAIL period %0.3f ns: watchdog", func_period);
    $finish;
  end

endmodule
