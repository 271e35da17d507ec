// Testbench of both clock controllers on the routed netlist with SDF
`timescale 1ps/1ps

module tb_occ_sdf;

  localparam int CORE_PERIOD_PS = 1111;
  localparam int MC_PERIOD_PS = 1250;
  localparam int SCAN_HALF_PS = 5000;
  localparam int CAPTURES = 10;
  localparam int SHIFT_CYCLES = 4;
  localparam int FUNC_CYCLES = 20;

  // Window kinds
  localparam int IDLE = 0;
  localparam int FUNC = 1;
  localparam int SHIFT = 2;
  localparam int CAPTURE = 3;

  logic core_clk = 1'b0;
  logic mc_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  handaxe_pce dut (
    .core_clk  (core_clk),
    .mc_clk    (mc_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en)
  );

  // Probe list, signals and expected latencies of the cut
  `include "probes.svh"

  int seed = 1;
  int errors = 0;
  string sdf_file;
  longint core_start;
  longint mc_start;
  longint scan_rise_time = -1;
  longint scan_fall_time = -1;

  // PLL clocks, from a random phase each
  task automatic run_clocks();
    fork
      begin
        #(core_start);
        forever begin
          core_clk = 1'b1;
          #(CORE_PERIOD_PS / 2) core_clk = 1'b0;
          #(CORE_PERIOD_PS - CORE_PERIOD_PS / 2);
        end
      end
      begin
        #(mc_start);
        forever begin
          mc_clk = 1'b1;
          #(MC_PERIOD_PS / 2) mc_clk = 1'b0;
          #(MC_PERIOD_PS - MC_PERIOD_PS / 2);
        end
      end
    join_none
  endtask

  function automatic int period_of(input int index);
    return probe_domain(index) == 0 ? CORE_PERIOD_PS : MC_PERIOD_PS;
  endfunction

  function automatic longint start_of(input int index);
    return probe_domain(index) == 0 ? core_start : mc_start;
  endfunction

  // Per-probe window state
  int window_kind = IDLE;
  bit window_open = 1'b0;
  longint window_start;
  int rises [PROBES];
  longint last_rise [PROBES];
  longint last_fall [PROBES];
  int windows [4];
  int windows_ok [4][PROBES];
  longint min_high [4][PROBES];
  longint min_low [4][PROBES];
  longint worst_offset [4][PROBES];

  function automatic int min_phase_ps(input int index);
    int period;
    period = window_kind == SHIFT ? 2 * SCAN_HALF_PS : period_of(index);
    return (period * 45 + 99) / 100;
  endfunction

  // Distance of an edge from its expected time, from the PLL edge grid or the last scan_clk edge
  function automatic longint offset_of(input int index, input bit rising);
    longint expected;
    longint period;
    longint distance;
    if (window_kind == SHIFT) begin
      expected = rising ? scan_rise_time + probe_scan_rise(index) : scan_fall_time + probe_scan_fall(index);
      return $time - expected;
    end
    period = period_of(index);
    expected = start_of(index) + (rising ? probe_pll_rise(index) : period / 2 + probe_pll_fall(index));
    distance = (($time - expected) % period + period) % period;
    return distance > period / 2 ? distance - period : distance;
  endfunction

  task automatic note_offset(input int index, input longint offset);
    longint size;
    size = offset < 0 ? -offset : offset;
    if (size > worst_offset[window_kind][index]) begin
      worst_offset[window_kind][index] = size;
    end
    if (size > 0) begin
      $display("ERROR %0t ps: probe %0d edge %0d ps from its SDF latency", $time, index, offset);
      errors++;
    end
  endtask

  for (genvar index = 0; index < PROBES; index++) begin : monitor
    always @(probe[index]) begin
      if (window_open) begin
        if (probe[index] === 1'b1) begin
          rises[index]++;
          if (last_fall[index] >= 0) begin
            if ($time - last_fall[index] < min_low[window_kind][index]) begin
              min_low[window_kind][index] = $time - last_fall[index];
            end
            if ($time - last_fall[index] < min_phase_ps(index)) begin
              $display("ERROR %0t ps: probe %0d low phase of %0d ps", $time, index, $time - last_fall[index]);
              errors++;
            end
          end
          if (window_kind != IDLE) begin
            note_offset(index, offset_of(index, 1'b1));
          end
          last_rise[index] = $time;
        end else if (probe[index] === 1'b0) begin
          if (last_rise[index] >= 0) begin
            if ($time - last_rise[index] < min_high[window_kind][index]) begin
              min_high[window_kind][index] = $time - last_rise[index];
            end
            if ($time - last_rise[index] < min_phase_ps(index)) begin
              $display("ERROR %0t ps: probe %0d high phase of %0d ps", $time, index, $time - last_rise[index]);
              errors++;
            end
          end
          if (window_kind != IDLE && last_rise[index] >= 0) begin
            note_offset(index, offset_of(index, 1'b0));
          end
          last_fall[index] = $time;
        end else begin
          $display("ERROR %0t ps: probe %0d is %b", $time, index, probe[index]);
          errors++;
        end
      end
    end
  end

  task automatic open_window(input int kind);
    window_kind = kind;
    window_start = $time;
    for (int index = 0; index < PROBES; index++) begin
      rises[index] = 0;
      last_rise[index] = -1;
      last_fall[index] = -1;
    end
    window_open = 1'b1;
  endtask

  // A running clock (count -1) gives one rising edge per period of the window, give or take one.
  task automatic close_window(input int count, input string what);
    int low;
    int high;
    window_open = 1'b0;
    windows[window_kind]++;
    for (int index = 0; index < PROBES; index++) begin
      low = count;
      high = count;
      if (count < 0) begin
        low = ($time - window_start) / period_of(index) - 1;
        high = low + 2;
      end
      if (rises[index] >= low && rises[index] <= high) begin
        windows_ok[window_kind][index]++;
      end else begin
        $display("ERROR %0t ps: probe %0d gave %0d rising edges in %s, expected %0d to %0d", $time, index,
                 rises[index], what, low, high);
        errors++;
      end
    end
  endtask

  task automatic wait_core_cycles(input int cycles);
    #(cycles * CORE_PERIOD_PS + $urandom_range(CORE_PERIOD_PS - 1));
  endtask

  task automatic scan_pulse();
    scan_clk = 1'b1;
    scan_rise_time = $time;
    #(SCAN_HALF_PS) scan_clk = 1'b0;
    scan_fall_time = $time;
    #(SCAN_HALF_PS);
  endtask

  // Watchdog
  initial begin
    #(100 * 1000 * 1000);
    $display("ERROR watchdog");
    $display("OCC SDF FAIL");
    $finish;
  end

  initial begin
    for (int kind = 0; kind < 4; kind++) begin
      for (int index = 0; index < PROBES; index++) begin
        min_high[kind][index] = 1 << 30;
        min_low[kind][index] = 1 << 30;
        worst_offset[kind][index] = 0;
        windows_ok[kind][index] = 0;
      end
    end
    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      $display("ERROR no SDF given");
      $display("OCC SDF FAIL");
      $finish;
    end
    $sdf_annotate(sdf_file, dut);
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    core_start = 2000 + $urandom_range(CORE_PERIOD_PS - 1);
    mc_start = 2000 + $urandom_range(MC_PERIOD_PS - 1);
    run_clocks();

    // Functional mode
    wait_core_cycles(40);
    open_window(FUNC);
    wait_core_cycles(FUNC_CYCLES);
    close_window(-1, "functional mode");

    // Into test mode, where both gates close
    test_mode = 1'b1;
    wait_core_cycles(10);
    open_window(IDLE);
    wait_core_cycles(10);
    close_window(0, "test mode before the first shift");

    for (int capture = 0; capture < CAPTURES; capture++) begin
      scan_en = 1'b1;
      open_window(SHIFT);
      wait_core_cycles(8);
      repeat (SHIFT_CYCLES) begin
        scan_pulse();
      end
      #($urandom_range(SCAN_HALF_PS));
      close_window(SHIFT_CYCLES, "shift");

      // Pulse pair, then the cfg capture pulse, which the controllers must block
      scan_en = 1'b0;
      open_window(CAPTURE);
      wait_core_cycles(10 + $urandom_range(4));
      scan_pulse();
      close_window(2, "capture");
    end

    // Back to functional mode
    test_mode = 1'b0;
    wait_core_cycles(10);
    open_window(FUNC);
    wait_core_cycles(FUNC_CYCLES);
    close_window(-1, "functional mode after test");

    // Summary per probe and window kind
    for (int index = 0; index < PROBES; index++) begin
      for (int kind = FUNC; kind <= CAPTURE; kind++) begin
        string name;
        name = kind == FUNC ? "func" : kind == SHIFT ? "shift" : "capture";
        $display("PROBE %0d %0s windows %0d of %0d high %0d low %0d offset %0d", index, name,
                 windows_ok[kind][index], windows[kind],
                 min_high[kind][index] == (1 << 30) ? -1 : min_high[kind][index],
                 min_low[kind][index] == (1 << 30) ? -1 : min_low[kind][index], worst_offset[kind][index]);
      end
    end
    if (errors == 0) begin
      $display("OCC SDF PASS");
    end else begin
      $display("OCC SDF FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
