// Top-level testbench of handaxe_pce
`timescale 1ns/1ps

module handaxe_pce_tb;

  import pce_tb_pkg::*;

  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CONTROL = 8'h04;
  localparam logic [7:0] STATUS = 8'h08;
  localparam logic [7:0] STALE_BIRSP = 8'h0C;
  localparam logic [7:0] TIMING0 = 8'h10;
  localparam logic [7:0] TIMING1 = 8'h14;
  localparam logic [7:0] TIMING_APPLY = 8'h18;
  localparam logic [7:0] MISS_PAGE_LO = 8'h20;
  localparam logic [7:0] MISS_PAGE_HI = 8'h24;
  localparam logic [7:0] REFILL = 8'h28;
  localparam logic [7:0] REFILL_COMMIT = 8'h2C;
  localparam logic [7:0] XLAT_FLUSH = 8'h30;

  localparam realtime RESET_LENGTH = 40.0;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic mc_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic mc_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  // West edge
  logic         desc_valid;
  logic         desc_ready;
  logic [511:0] desc_data;
  logic         m2s_req_valid;
  logic         m2s_req_ready;
  logic [45:0]  m2s_req_addr;
  logic [15:0]  m2s_req_tag;
  logic [3:0]   m2s_req_opcode;
  logic         m2s_sent_valid;
  logic [15:0]  m2s_sent_tag;
  logic         bisnp_valid;
  logic         bisnp_ready;
  logic [45:0]  bisnp_addr;
  logic [4:0]   bisnp_size;
  logic [6:0]   bisnp_tag;
  logic         birsp_valid;
  logic         birsp_ready;
  logic [6:0]   birsp_tag;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [33:0]  cpl_data;

  // East edge
  logic         hostrd_valid;
  logic         hostrd_ready;
  logic [45:0]  hostrd_addr;
  logic [15:0]  hostrd_tag;
  logic [3:0]   hostrd_opcode;
  logic         pim_cmd_valid;
  logic [63:0]  pim_cmd;
  logic         pim_credit_valid;
  logic [4:0]   pim_credit_bank;
  logic         pim_flush_req;
  logic         pim_flush_ack;

  // South edge
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [7:0]   s_axil_awaddr;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [7:0]   s_axil_araddr;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;

  handaxe_pce dut (
    .core_clk(core_clk),
    .mc_clk(mc_clk),
    .cfg_clk(cfg_clk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .mc_rst_n(mc_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .m2s_req_valid(m2s_req_valid),
    .m2s_req_ready(m2s_req_ready),
    .m2s_req_addr(m2s_req_addr),
    .m2s_req_tag(m2s_req_tag),
    .m2s_req_opcode(m2s_req_opcode),
    .m2s_sent_valid(m2s_sent_valid),
    .m2s_sent_tag(m2s_sent_tag),
    .bisnp_valid(bisnp_valid),
    .bisnp_ready(bisnp_ready),
    .bisnp_addr(bisnp_addr),
    .bisnp_size(bisnp_size),
    .bisnp_tag(bisnp_tag),
    .birsp_valid(birsp_valid),
    .birsp_ready(birsp_ready),
    .birsp_tag(birsp_tag),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data),
    .hostrd_valid(hostrd_valid),
    .hostrd_ready(hostrd_ready),
    .hostrd_addr(hostrd_addr),
    .hostrd_tag(hostrd_tag),
    .hostrd_opcode(hostrd_opcode),
    .pim_cmd_valid(pim_cmd_valid),
    .pim_cmd(pim_cmd),
    .pim_credit_valid(pim_credit_valid),
    .pim_credit_bank(pim_credit_bank),
    .pim_flush_req(pim_flush_req),
    .pim_flush_ack(pim_flush_ack),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp)
  );

  pce_tb_host host (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .m2s_req_valid(m2s_req_valid),
    .m2s_req_ready(m2s_req_ready),
    .m2s_req_addr(m2s_req_addr),
    .m2s_req_tag(m2s_req_tag),
    .m2s_req_opcode(m2s_req_opcode),
    .m2s_sent_valid(m2s_sent_valid),
    .m2s_sent_tag(m2s_sent_tag),
    .bisnp_valid(bisnp_valid),
    .bisnp_ready(bisnp_ready),
    .bisnp_addr(bisnp_addr),
    .bisnp_size(bisnp_size),
    .bisnp_tag(bisnp_tag),
    .birsp_valid(birsp_valid),
    .birsp_ready(birsp_ready),
    .birsp_tag(birsp_tag),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data)
  );

  pce_tb_memory memory (
    .core_clk(core_clk),
    .mc_clk(mc_clk),
    .hostrd_valid(hostrd_valid),
    .hostrd_ready(hostrd_ready),
    .hostrd_addr(hostrd_addr),
    .hostrd_tag(hostrd_tag),
    .hostrd_opcode(hostrd_opcode),
    .pim_cmd_valid(pim_cmd_valid),
    .pim_cmd(pim_cmd),
    .pim_credit_valid(pim_credit_valid),
    .pim_credit_bank(pim_credit_bank),
    .pim_flush_req(pim_flush_req),
    .pim_flush_ack(pim_flush_ack)
  );

  pce_tb_firmware firmware (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp)
  );

  pce_tb_checker rules (
    .core_clk(core_clk),
    .mc_clk(mc_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .mc_rst_n(mc_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .desc_ready(desc_ready),
    .m2s_req_ready(m2s_req_ready),
    .birsp_ready(birsp_ready),
    .bisnp_valid(bisnp_valid),
    .bisnp_ready(bisnp_ready),
    .bisnp_addr(bisnp_addr),
    .bisnp_size(bisnp_size),
    .bisnp_tag(bisnp_tag),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data),
    .hostrd_valid(hostrd_valid),
    .hostrd_ready(hostrd_ready),
    .hostrd_addr(hostrd_addr),
    .hostrd_tag(hostrd_tag),
    .hostrd_opcode(hostrd_opcode),
    .pim_cmd_valid(pim_cmd_valid),
    .pim_flush_req(pim_flush_req),
    .pim_flush_ack(pim_flush_ack),
    .s_axil_awready(s_axil_awready),
    .s_axil_wready(s_axil_wready),
    .s_axil_arready(s_axil_arready),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp)
  );

  // Run options
  real period_ns = 1.111;
  int seed = 1;
  string test = "workload";
  realtime run_start = 0.0;
  realtime watchdog_ns = 60000.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    core_period = period_ns;
    mc_period = 1.25;
    test_name = test;
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
  end

  // core_clk and cfg_clk from one process, so every cfg_clk rising edge is a core_clk rising edge
  initial begin
    #0.001;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
      if (core_clk) begin
        cfg_clk = ~cfg_clk;
      end
    end
  end

  // mc_clk with a phase that follows the seed
  initial begin
    realtime phase;
    #0.001;
    phase = 0.05 + real'((seed * 379) % 1150) / 1000.0;
    #(phase);
    forever begin
      #(0.625);
      mc_clk = ~mc_clk;
    end
  end

  // scan_clk stops low while the test-mode segment drives it
  bit scan_clock_free = 1;

  initial begin
    forever begin
      #5.0;
      if (scan_clock_free) begin
        scan_clk = ~scan_clk;
      end
    end
  end

  // Watchdog
  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s still going at %0.0f ns", test, $realtime));
    finish_report();
  end

  // Resets: each asserted asynchronously and released after its length
  task automatic assert_core();
    core_rst_n = 1'b0;
    core_reset_started();
    host.reset_state();
  endtask

  task automatic assert_mc();
    mc_rst_n = 1'b0;
    mc_reset_started();
  endtask

  task automatic assert_cfg();
    cfg_rst_n = 1'b0;
    cfg_in_reset = 1'b1;
    cfg_reset_time = $realtime;
    timing0_register = 32'h180D1A0D;
    timing1_register = 32'h00000002;
    if (enable_set) begin
      enable_cleared_time = $realtime + 4.0 * core_period;
    end
    enable_set = 1'b0;
  endtask

  task automatic release_core();
    core_rst_n = 1'b1;
    core_started = 1'b1;
    core_in_reset = 1'b0;
  endtask

  task automatic release_mc();
    mc_rst_n = 1'b1;
    mc_started = 1'b1;
    mc_in_reset = 1'b0;
    timers_sent();
  endtask

  task automatic release_cfg();
    cfg_rst_n = 1'b1;
    cfg_started = 1'b1;
    cfg_in_reset = 1'b0;
  endtask

  task automatic reset_alone(input int domain, input realtime length = RESET_LENGTH);
    say($sformatf("%s reset for %0.1f ns", (domain == 0) ? "core" : (domain == 1) ? "mc" : "cfg", length));
    case (domain)
      0: assert_core();
      1: assert_mc();
      default: assert_cfg();
    endcase
    #(length);
    case (domain)
      0: release_core();
      1: release_mc();
      default: release_cfg();
    endcase
  endtask

  // Several resets from staggered starts; the mc release reloads the timers from the cfg registers
  task automatic reset_together(input bit core, input bit mc, input bit cfg, input realtime spread);
    realtime core_start;
    realtime mc_start;
    realtime cfg_start;
    core_start = real'($urandom % 1000) / 1000.0 * spread;
    mc_start = real'($urandom % 1000) / 1000.0 * spread;
    cfg_start = real'($urandom % 1000) / 1000.0 * spread;
    fork
      if (core) begin
        #(core_start);
        reset_alone(0);
      end
      if (mc) begin
        #(mc_start);
        reset_alone(1);
      end
      if (cfg) begin
        #(cfg_start);
        reset_alone(2);
      end
    join
    // Every reset overlaps the others here; only all three together set the generation bit, as at power-on
    if (core && mc && cfg) begin
      generation = 1;
    end
  endtask

  // Host read stream kept two deep: free lines, or lines of chosen descriptors
  bit stream_on = 0;
  int stream_percent = 0;
  int stream_targets[$];
  longint free_line_count = 0;
  int stream_opcodes = 0;

  function automatic logic [45:0] free_line();
    free_line_count++;
    return {free_page, 7'h0} + 46'(free_line_count % 65536);
  endfunction

  function automatic logic [45:0] region_line(int index);
    descriptor_c descriptor;
    descriptor = descriptors[index];
    if (descriptor.size > 11) begin
      return free_line();
    end
    return descriptor.base + 46'($urandom % (1 << descriptor.size));
  endfunction

  function automatic int bank_sequences_bank(int index);
    for (int bank = 0; bank < BANKS; bank++) begin
      foreach (bank_sequences[bank][position]) begin
        if (bank_sequences[bank][position].descriptor == index) begin
          return bank;
        end
      end
    end
    return 0;
  endfunction

  function automatic logic [45:0] last_line(int index);
    return descriptors[index].base + 46'((1 << descriptors[index].size) - 1);
  endfunction

  always @(posedge core_clk) begin
    if (stream_on && host.read_queue.size() < 2) begin
      logic [3:0] opcode;
      opcode = (stream_opcodes != 0) ? 4'($urandom) : 4'h0;
      if (stream_targets.size() > 0 && ($urandom % 100) < stream_percent) begin
        host.read(region_line(stream_targets[$urandom % stream_targets.size()]), opcode);
      end else begin
        host.read(free_line(), opcode);
      end
    end
  end

  // Waits
  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic mc_wait(input int cycles);
    repeat (cycles) @(posedge mc_clk);
  endtask

  task automatic wait_snooped(input int index, input int limit = 20000);
    int waited;
    waited = 0;
    while (!descriptors[index].snooped && descriptors[index].state != DESC_COMPLETED) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("descriptor %0d: no BISnp after %0d cycles", index, limit));
        break;
      end
    end
  endtask

  task automatic wait_completed(input int index, input int limit = 40000);
    int waited;
    waited = 0;
    while (descriptors[index].state == DESC_SUBMITTED || descriptors[index].state == DESC_WAITING) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("descriptor %0d: no completion after %0d cycles", index, limit));
        break;
      end
    end
  endtask

  task automatic wait_first_command(input int index, input int limit = 20000);
    int waited;
    waited = 0;
    while (descriptors[index].sent == 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("descriptor %0d: no command after %0d cycles", index, limit));
        break;
      end
    end
  endtask

  task automatic wait_hold_full(input int limit = 2000);
    int low;
    int waited;
    low = 0;
    waited = 0;
    while (low < 8) begin
      @(posedge core_clk);
      low = (!m2s_req_ready && m2s_req_valid) ? low + 1 : 0;
      waited++;
      if (waited > limit) begin
        fail("m2s_req_ready never stayed low with reads offered");
        break;
      end
    end
  endtask

  function automatic bit quiet();
    return in_flight() == 0 && host.desc_queue.size() == 0 && host.current_desc < 0 && host.read_queue.size() == 0
           && !host.read_offered && reads_inside.size() == 0 && reads_undelivered.size() == 0
           && memory.read_count() == 0 && !flush_active && !flush_expected && !stream_on;
  endfunction

  task automatic wait_quiet(input int limit = 40000);
    int waited;
    waited = 0;
    while (!quiet()) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf({"not quiet after %0d cycles: %0d descriptors in flight, %0d queued, %0d reads inside, ",
                        "%0d undelivered, %0d reads at the memory controller"}, limit, in_flight(),
                       host.desc_queue.size(), reads_inside.size(), reads_undelivered.size(), memory.read_count()));
        foreach (reads_inside[key]) begin
          say($sformatf("  read %h line %h taken at %0.3f still inside", key, reads_inside[key].line,
                        reads_inside[key].accepted));
        end
        foreach (descriptors[index]) begin
          if (descriptors[index].state == DESC_SUBMITTED) begin
            say($sformatf("  descriptor %0d: snooped %0d birsp %0d sent %0d credits %0d of %0d", index,
                          descriptors[index].snooped,
                          descriptors[index].snoop != null && descriptors[index].snoop.birsp_done,
                          descriptors[index].sent, descriptors[index].credits, descriptors[index].commands));
          end
        end
        break;
      end
    end
  endtask

  // Reads that stay inside with no region that could hold them
  always @(posedge core_clk) begin
    if (core_rst_n && hostrd_ready) begin
      foreach (reads_inside[key]) begin
        read_c read;
        read = reads_inside[key];
        if (read_context_clean(read.line) && core_cycles(read.accepted, $realtime) > 8) begin
          read.stuck++;
          if (read.stuck == 300) begin
            fail($sformatf("read %h line %h held 300 cycles with no region over it", read.tag, read.line));
          end
        end else begin
          read.stuck = 0;
        end
      end
    end
  end

  // Firmware steps
  task automatic enable();
    firmware.write(CONTROL, 32'h1);
  endtask

  task automatic read_generation();
    logic [31:0] data;
    firmware.status(data);
    generation = int'(data[2]);
  endtask

  task automatic expect_generation(input string when);
    logic [31:0] data;
    firmware.status(data);
    if (int'(data[2]) != generation) begin
      fail($sformatf("STATUS %h %s: generation %0d, expected %0d", data, when, data[2], generation));
    end
  endtask

  task automatic program_timers(input logic [31:0] timing0, input logic [31:0] timing1, input int applies = 1);
    firmware.write(TIMING0, timing0);
    firmware.write(TIMING1, timing1);
    repeat (applies) begin
      firmware.write(TIMING_APPLY, 32'h1);
      firmware.wait_mc_ready();
    end
  endtask

  task automatic start_up();
    @(posedge cfg_clk);
    firmware.wait_mc_ready();
    enable();
    expect_generation("after power-on");
    firmware.service_enable = 1;
  endtask

  // Recovery after a reset that included cfg: registers are back at reset values
  task automatic restore_cfg(input logic [31:0] timing0, input logic [31:0] timing1);
    firmware.write(TIMING0, timing0);
    firmware.write(TIMING1, timing1);
    enable();
    firmware.service_enable = 1;
  endtask

  // End of run
  bit compare_memory = 1;

  task automatic final_checks();
    logic [31:0] data;
    int compared;
    wait_quiet();
    firmware.pause_service();
    firmware.status(data);
    if (!data[0]) begin
      fail($sformatf("STATUS %h: not idle at the end", data));
    end
    if (!data[1]) begin
      fail($sformatf("STATUS %h: mc_ready clear at the end", data));
    end
    if (data[3]) begin
      fail($sformatf("STATUS %h: miss pending at the end", data));
    end
    if (data[15:8] != 0) begin
      fail($sformatf("STATUS %h: regions still allocated at the end", data));
    end
    if (generation >= 0 && int'(data[2]) != generation) begin
      fail($sformatf("STATUS %h: generation %0d, expected %0d", data, data[2], generation));
    end
    firmware.read(STALE_BIRSP, data);
    if (stale_exact && data != 32'(stale_sent)) begin
      fail($sformatf("STALE_BIRSP %0d, %0d stale responses were sent", data, stale_sent));
    end
    if (!stale_exact && (data < 32'(stale_sent) || data > 32'(stale_sent + aborted_birsp))) begin
      fail($sformatf("STALE_BIRSP %0d, expected %0d to %0d", data, stale_sent, stale_sent + aborted_birsp));
    end
    foreach (descriptors[index]) begin
      if (descriptors[index].state == DESC_SUBMITTED) begin
        fail($sformatf("descriptor %0d never completed", index));
      end
    end
    if (flush_expected || flush_active) begin
      fail("a reset was not followed by a complete flush handshake");
    end
    deliver_due(1'b1);

    // Line data against the model, when every descriptor of the case completed as it expects
    foreach (descriptors[index]) begin
      if (descriptors[index].state != DESC_COMPLETED
          || descriptors[index].completed_status != descriptors[index].status) begin
        compare_memory = 0;
      end
    end
    compared = 0;
    if (compare_memory) begin
      foreach (expected_memory[line]) begin
        if (memory_value(line) != expected_memory[line]) begin
          fail($sformatf("line %h holds %h, model gives %h", line, memory_value(line), expected_memory[line]));
        end
        compared++;
      end
    end
    say($sformatf("%0d reads (%0d timed as conflict-free), %0d commands (%0d timer gaps), %0d completions, %0d flushes",
                  reads_left, clean_reads_timed, commands_seen, timer_gaps_checked, completions_seen, flushes));
    say($sformatf("%0d lines compared with the model", compared));
  endtask

  task automatic finish_report();
    $display("FIGURE cycles %0d", core_cycles(run_start, $realtime));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", errors);
      $display("BENCH FAIL");
    end
    $finish(0);
  endtask

  // Run: workload
  task automatic test_workload();
    longint reads_before;
    longint commands_before;
    int read_figure;
    int command_figure;
    host.bisnp_ready_percent = 100;
    host.birsp_delay_min = 2;
    host.birsp_delay_max = 4;
    memory.execute_latency = 1;
    memory.read_delay_max = 2;
    start_up();
    stream_on = 1;
    stream_percent = 0;
    foreach (descriptors[index]) begin
      host.submit(index);
    end

    fork
      begin
        core_wait(200);
        reads_before = reads_accepted;
        core_wait(2000);
        read_figure = int'((reads_accepted - reads_before) * 1000 / 2000);
      end
      begin
        while (commands_seen == 0) begin
          @(posedge mc_clk);
        end
        mc_wait(300);
        commands_before = commands_seen;
        for (int slice = 0; slice < 8; slice++) begin
          longint slice_start;
          slice_start = commands_seen;
          mc_wait(250);
          if (verbose) begin
            say($sformatf("slice %0d: %0d commands, %0d completions", slice, commands_seen - slice_start,
                          completions_seen));
          end
        end
        command_figure = int'((commands_seen - commands_before) * 1000 / 2000);
      end
    join
    stream_on = 0;
    $display("FIGURE read_checks_per_kcycle %0d", read_figure);
    $display("FIGURE commands_per_kcycle %0d", command_figure);
    if (read_figure < 1000) begin
      fail($sformatf("read checks per 1000 core_clk cycles %0d, below 1000", read_figure));
    end
    if (command_figure < 1000) begin
      fail($sformatf("commands per 1000 mc_clk cycles %0d, below 1000", command_figure));
    end
    final_checks();
  endtask

  // Run: conflict (DR-1, DR-2)
  // A released read waits at most eight cycles; the bound adds the release pick and the hostrd stage
  localparam int RELEASE_BOUND = 16;

  task automatic wait_credited(input int index, input int limit = 40000);
    int waited;
    waited = 0;
    while (!descriptors[index].all_credited) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("descriptor %0d: not all credits after %0d cycles", index, limit));
        break;
      end
    end
  endtask

  task automatic test_conflict();
    int reads_before_hold;
    int held_tag;
    logic [45:0] line;
    host.birsp_delay_min = 1;
    host.birsp_delay_max = 3;
    memory.hostrd_ready_percent = 90;
    start_up();

    // Regions over the same lines one after another, reads to them every cycle, every tracker entry used and every
    // BIRsp sent twice. The descriptors trickle in, so the queue takes them while it feeds translation; the
    // completions pile up behind cpl_ready and then leave with cpl_ready toggling.
    stream_on = 1;
    stream_percent = 90;
    stream_targets.push_back(0);
    host.cpl_ready_percent = 0;
    host.desc_gap_percent = 85;
    host.birsp_repeat_percent = 100;
    for (int index = 0; index < 40; index++) begin
      host.submit(index);
    end
    wait_credited(39);
    host.desc_gap_percent = 0;
    host.birsp_repeat_percent = 0;
    core_wait(20);
    host.cpl_ready_percent = 50;
    wait_completed(39);
    host.cpl_ready_percent = 100;
    stream_on = 0;
    wait_quiet();

    // A conflicting read every cycle for 200 cycles while the region waits for its BIRsp
    memory.hostrd_ready_percent = 100;
    host.birsp_hold = 1;
    host.submit(40);
    wait_snooped(40);
    reads_before_hold = reads_left;
    for (int index = 0; index < 200; index++) begin
      host.read(region_line(40));
    end
    core_wait(220);
    if (reads_inside.size() > 16 || reads_left > reads_before_hold) begin
      fail($sformatf("%0d reads taken and %0d left while every read is held on one region", reads_inside.size(),
                     reads_left - reads_before_hold));
    end
    host.birsp_hold = 0;
    wait_completed(40);

    // hostrd_ready low for 20 cycles under a conflict-free stream and a second region
    stream_targets.delete();
    stream_targets.push_back(41);
    stream_percent = 30;
    stream_on = 1;
    host.submit(41);
    core_wait(60);
    memory.hostrd_block = 1;
    core_wait(20);
    memory.hostrd_block = 0;
    core_wait(100);
    stream_on = 0;
    wait_quiet();

    // A read released while a conflict-free read passes every cycle takes the port after eight cycles of waiting
    host.birsp_hold = 1;
    host.submit(42);
    wait_snooped(42);
    line = region_line(42);
    host.read(line);
    core_wait(20);
    held_tag = -1;
    foreach (reads_inside[key]) begin
      if (reads_inside[key].line == line) begin
        held_tag = int'(key);
      end
    end
    if (held_tag < 0) begin
      fail("the read of descriptor 42's region was not taken");
    end
    stream_targets.delete();
    stream_percent = 0;
    stream_on = 1;
    core_wait(20);
    host.birsp_hold = 0;
    wait_completed(42);
    reads_before_hold = reads_accepted;
    core_wait(RELEASE_BOUND);
    if (held_tag >= 0 && reads_inside.exists(16'(held_tag))) begin
      fail($sformatf("read %h, released by descriptor 42, still inside %0d cycles after its completion", held_tag,
                     RELEASE_BOUND));
    end
    if (reads_accepted - reads_before_hold < RELEASE_BOUND - 2) begin
      fail($sformatf("only %0d reads taken in the %0d cycles after the release", reads_accepted - reads_before_hold,
                     RELEASE_BOUND));
    end
    core_wait(40);
    stream_on = 0;
    final_checks();
  endtask

  // Run: ordering (DR-3, DR-4, DR-5, review cases 1 and 2)
  task automatic test_ordering();
    logic [45:0] line;
    start_up();

    // DR-3: the host holds lines of the region before its snoop
    for (int index = 0; index < 64; index++) begin
      host.read(descriptors[0].base + 46'(index));
    end
    wait_quiet();
    host.submit(0);
    wait_completed(0);

    // Review case 1: reads in flight around the allocation, hostrd slowed
    memory.hostrd_ready_percent = 60;
    memory.read_delay_max = 8;
    stream_targets.push_back(1);
    stream_percent = 100;
    stream_on = 1;
    core_wait(30);
    host.submit(1);
    core_wait(300);
    stream_on = 0;
    wait_completed(1);
    wait_quiet();
    memory.hostrd_ready_percent = 100;

    // DR-4: a held read to the region's last written line returns the new data
    host.birsp_hold = 1;
    host.submit(4);
    wait_snooped(4);
    line = last_line(4);
    host.read(line);
    core_wait(40);
    host.birsp_hold = 0;
    wait_completed(4);
    wait_quiet();
    if (!host_cache.exists(line) || host_cache[line] == initial_data(line)) begin
      fail($sformatf("held read of line %h did not return the region's data", line));
    end
    host.birsp_hold = 1;
    host.submit(11);
    wait_snooped(11);
    line = last_line(11);
    host.read(line);
    core_wait(40);
    host.birsp_hold = 0;
    wait_completed(11);
    wait_quiet();
    if (!host_cache.exists(line) || host_cache[line] != memory_value(line)) begin
      fail($sformatf("held read of line %h did not return the region's data", line));
    end

    // DR-5: hold buffer full of reads held on a region whose snoop finds host reads outstanding
    host.birsp_hold = 1;
    host.submit(2);
    wait_snooped(2);
    for (int index = 0; index < 40; index++) begin
      host.read(region_line(2));
    end
    wait_hold_full();
    host.submit(3);
    core_wait(50);
    host.birsp_hold = 0;
    wait_completed(2);
    wait_completed(3);
    wait_quiet();

    // Review case 2: a conflict-free read to a bank between its ACT and PRE
    host.submit(5);
    wait_first_command(5);
    for (int index = 0; index < 8; index++) begin
      host.read({descriptors[5].base[45:7] + 39'd1, 7'(index * 9)});
    end
    wait_completed(5);

    // Regions on one page back to back under reads
    stream_targets.delete();
    stream_targets.push_back(6);
    stream_targets.push_back(8);
    stream_percent = 50;
    stream_on = 1;
    for (int index = 6; index <= 10; index++) begin
      host.submit(index);
    end
    wait_completed(10);
    stream_on = 0;
    final_checks();
  endtask

  // Run: reset_core (DR-6, core reset alone in mid-traffic)
  task automatic test_reset_core();
    logic [6:0] outstanding[$];
    logic [31:0] data;
    int next;
    start_up();
    memory.hostrd_ready_percent = 80;
    for (int index = 0; index < 8; index++) begin
      host.submit(index);
      stream_targets.push_back(index);
    end
    stream_percent = 40;
    stream_on = 1;
    core_wait(300 + int'($urandom % 300));

    // A snoop outstanding and the hold buffer full, then a minimum-length core reset
    host.birsp_hold = 1;
    for (int index = 8; index < 12; index++) begin
      host.submit(index);
    end
    wait_snooped(8);
    stream_on = 0;
    for (int index = 0; index < 24; index++) begin
      host.read(region_line(8));
    end
    wait_hold_full();
    foreach (host.pending_snoops[position]) begin
      outstanding.push_back(host.pending_snoops[position].tag);
    end
    say($sformatf("core reset with %0d snoops outstanding", outstanding.size()));
    #(real'($urandom % 1000) / 1000.0 * core_period);
    reset_alone(0);
    host.birsp_hold = 1;

    // Reads and a descriptor offered from the first cycle after the reset
    for (int index = 12; index < 16; index++) begin
      host.submit(index);
    end
    for (int index = 0; index < 8; index++) begin
      host.read(free_line());
    end
    wait_snooped(12);
    foreach (outstanding[position]) begin
      host.stale_birsp(outstanding[position]);
    end
    core_wait(40);
    host.birsp_hold = 0;
    wait_completed(15);
    firmware.read(STALE_BIRSP, data);
    if (data != 32'(outstanding.size())) begin
      fail($sformatf("STALE_BIRSP %0d after %0d old responses", data, outstanding.size()));
    end

    // Mid-traffic reset at a random point, twice more
    next = 16;
    for (int round = 0; round < 2; round++) begin
      stream_targets.delete();
      for (int index = next; index < next + 8; index++) begin
        host.submit(index);
        stream_targets.push_back(index);
      end
      next += 8;
      stream_on = 1;
      core_wait(100 + int'($urandom % 400));
      #(real'($urandom % 1000) / 1000.0 * core_period);
      reset_alone(0);
      core_wait(int'($urandom % 100));
      stream_on = 0;
      wait_quiet();
    end
    for (int index = next; index < next + 8; index++) begin
      host.submit(index);
    end
    final_checks();
  endtask

  // Run: reset_mc (DR-7 for the mc reset, review case 4)
  task automatic test_reset_mc();
    int next;
    start_up();
    program_timers(32'h22_1C_40_20, 32'h03, 1);
    memory.execute_latency = 6;
    memory.execute_percent = 40;
    next = 0;
    for (int round = 0; round < 4; round++) begin
      if (round == 2) begin
        program_timers(32'h26_20_48_28, 32'h04, 1);
      end
      stream_targets.delete();
      for (int index = next; index < next + 8; index++) begin
        host.submit(index);
        stream_targets.push_back(index);
      end
      next += 8;
      stream_percent = 40;
      stream_on = 1;
      wait_first_command(next - 8);
      core_wait(50 + int'($urandom % 200));
      #(real'($urandom % 1000) / 1000.0 * core_period);
      say($sformatf("mc reset after %0d timer applies", (round < 2) ? 1 : 2));
      reset_alone(1);
      stream_on = 0;
      wait_quiet();
    end
    memory.execute_latency = 2;
    memory.execute_percent = 100;
    for (int index = next; index < next + 8; index++) begin
      host.submit(index);
    end
    final_checks();
  endtask

  // Run: reset_cfg (DR-7 for the cfg reset, review case 5)
  task automatic test_reset_cfg();
    logic [31:0] data;
    int next;
    start_up();

    // A core reset first, so the generation bit is no longer at its reset value
    reset_alone(0);
    firmware.wait_mc_ready();
    read_generation();
    program_timers(32'h20_18_3C_24, 32'h03, 1);
    next = 0;
    for (int round = 0; round < 3; round++) begin
      // one, two and three applies before the cfg resets of the three rounds
      if (round > 0) begin
        program_timers(32'h20_18_3C_24, 32'h03, 1);
      end
      host.birsp_hold = 1;
      stream_targets.delete();
      for (int index = next; index < next + 8; index++) begin
        host.submit(index);
        stream_targets.push_back(index);
      end
      wait_snooped(next);
      next += 8;
      stream_percent = 40;
      stream_on = 1;
      firmware.pause_service();
      core_wait(int'($urandom % 40));
      #(real'($urandom % 1000) / 1000.0 * core_period);
      say($sformatf("cfg reset after %0d timer applies", round + 1));
      fork
        reset_alone(2);
        begin
          // a write offered through the reset, taken in the first cycle awready is high
          @(posedge cfg_clk);
          firmware.write(TIMING1, 32'h05);
        end
      join
      firmware.expect_register(TIMING1, 32'h05, 32'hFF, "write taken right after the cfg reset");
      firmware.expect_register(TIMING0, 32'h180D1A0D, 32'hFFFFFFFF, "TIMING0 after the cfg reset");
      firmware.expect_register(CONTROL, 32'h0, 32'h1, "CONTROL after the cfg reset");
      firmware.status(data);
      if (int'(data[2]) != generation) begin
        fail($sformatf("generation %0d after a cfg reset alone, was %0d", data[2], generation));
      end
      host.birsp_hold = 0;
      restore_cfg(32'h20_18_3C_24, 32'h03);
      stream_on = 0;
      wait_quiet();
    end

    // A miss pending across a cfg reset
    firmware.write(XLAT_FLUSH, 32'h1);
    firmware.pause_service();
    host.submit(next);
    do begin
      firmware.read(MISS_PAGE_HI, data);
    end while (!data[31]);
    reset_alone(2);
    firmware.expect_register(MISS_PAGE_HI, 32'h8000_0000, 32'h8000_0000, "miss pending after a cfg reset");
    restore_cfg(32'h20_18_3C_24, 32'h03);
    wait_completed(next);
    for (int index = next + 1; index < next + 8; index++) begin
      host.submit(index);
    end

    // An mc reset after the cfg reset loads what the registers hold now
    core_wait(200);
    reset_alone(1);
    wait_quiet();

    generation_overlaps(case_index("generation_first"));
    timers_after_overlaps(case_index("timers_first"));
    final_checks();
  endtask

  // Run: reset_sweep (minimum-length resets from random states, and across each clock crossing)
  task automatic test_reset_sweep();
    int next;
    int held_requests;
    logic [31:0] timing0;
    start_up();
    next = 0;

    // From a random start state: each reset alone and in combination
    for (int round = 0; round < 7; round++) begin
      bit core;
      bit mc;
      bit cfg;
      core = (round + 1) & 1;
      mc = ((round + 1) >> 1) & 1;
      cfg = ((round + 1) >> 2) & 1;
      memory.hostrd_ready_percent = 50 + int'($urandom % 51);
      memory.execute_percent = 30 + int'($urandom % 71);
      host.birsp_delay_max = 2 + int'($urandom % 30);
      stream_targets.delete();
      for (int index = next; index < next + 6; index++) begin
        host.submit(index);
        stream_targets.push_back(index);
      end
      next += 6;
      stream_percent = int'($urandom % 60);
      stream_on = 1;
      core_wait(50 + int'($urandom % 300));
      if (cfg) begin
        firmware.pause_service();
      end
      say($sformatf("resets core %0d mc %0d cfg %0d", core, mc, cfg));
      reset_together(core, mc, cfg, 30.0);
      if (cfg) begin
        restore_cfg(32'h180D1A0D, 32'h2);
      end
      if (core) begin
        firmware.wait_mc_ready();
        if (generation < 0) begin
          read_generation();
        end
      end
      stream_on = 0;
      wait_quiet();
    end

    // mc reset asserted in each mc_clk cycle of a timer transfer
    memory.hostrd_ready_percent = 100;
    memory.execute_percent = 100;
    host.birsp_delay_max = 4;
    for (int step = 0; step < 14; step++) begin
      timing0 = (step % 2 == 0) ? 32'h1C_16_30_1A : 32'h180D1A0D;
      firmware.write(TIMING0, timing0);
      firmware.write(TIMING_APPLY, 32'h1);
      #(real'(step) * mc_period * 0.75);
      reset_alone(1);
      host.submit(next);
      wait_completed(next);
      next++;
    end

    // cfg reset asserted across a timer transfer: set A or set B may be in use afterwards, never the reset values
    program_timers(32'h1C12_2016, 32'h3, 1);
    for (int step = 0; step < 6; step++) begin
      firmware.write(TIMING0, 32'h1E18_341C);
      firmware.pause_service();
      firmware.write(TIMING_APPLY, 32'h1);
      #(real'(step) * mc_period * 1.5);
      reset_alone(2);
      timer_settle = $realtime + 1.0e6;
      restore_cfg(32'h1C12_2016, 32'h3);
      host.submit(next);
      wait_completed(next);
      next++;
      firmware.write(TIMING_APPLY, 32'h1);
    end

    // core and mc resets asserted in each cycle of the bank-queue write crossing
    for (int step = 0; step < 24; step++) begin
      host.submit(next);
      while (!(descriptors[next].snoop != null && descriptors[next].snoop.birsp_done)
             && descriptors[next].state == DESC_SUBMITTED) begin
        @(posedge core_clk);
      end
      core_wait(8 + step / 2);
      #(real'($urandom % 1000) / 1000.0 * core_period);
      reset_alone(step % 2);
      next++;
      host.submit(next);
      wait_completed(next);
      next++;
    end

    // Core and mc resets while the memory controller still holds the acknowledge of the last handshake
    held_requests = memory.held_ack_requests;
    memory.ack_hold_min = 10;
    for (int step = 0; step < 8; step++) begin
      reset_alone(step % 2);
      @(negedge pim_flush_req);
      mc_wait(step / 2);
      #(real'($urandom % 1000) / 1000.0 * mc_period);
      reset_alone((step + 1) % 2);
      host.submit(next);
      wait_completed(next);
      next++;
    end
    memory.ack_hold_min = 0;
    if (memory.held_ack_requests < held_requests + 4) begin
      fail($sformatf("%0d of 4 mc resets met a held pim_flush_ack", memory.held_ack_requests - held_requests));
    end
    final_checks();
  endtask

  // Misses that firmware saw on the page of each descriptor in first to last
  task automatic expect_misses(input int first, input int last, input int count, input string when);
    for (int index = first; index <= last; index++) begin
      logic [38:0] page;
      page = descriptors[index].base[45:7];
      if (!firmware.misses_by_page.exists(page) || firmware.misses_by_page[page] != count) begin
        fail($sformatf("page %h missed %0d times %s, expected %0d", page,
                       firmware.misses_by_page.exists(page) ? firmware.misses_by_page[page] : 0, when, count));
      end
    end
  endtask

  // One pass over the whole cache; a page that faults is never installed, so it misses in every pass
  localparam int FILL_PASS = 128;

  task automatic fill_pass(input int first, input int installed, input int faulted, input string when);
    for (int index = first; index < first + FILL_PASS; index++) begin
      host.submit(index);
    end
    wait_completed(first + FILL_PASS - 1);
    for (int index = first; index < first + FILL_PASS; index++) begin
      logic [38:0] page;
      int expected;
      int pages;
      pages = (descriptors[index].size > 7) ? 1 << (descriptors[index].size - 7) : 1;
      for (int offset = 0; offset < pages; offset++) begin
        page = descriptors[index].base[45:7] + 39'(offset);
        expected = page_fault[page] ? faulted : installed;
        if (!firmware.misses_by_page.exists(page) || firmware.misses_by_page[page] != expected) begin
          fail($sformatf("page %h missed %0d times %s, expected %0d", page,
                         firmware.misses_by_page.exists(page) ? firmware.misses_by_page[page] : 0, when, expected));
        end
      end
    end
  endtask

  // Run: translation (misses, refills, faults, XLAT_FLUSH, rejected descriptors, review case 3)
  task automatic test_translation();
    logic [31:0] data;
    logic [38:0] page;
    start_up();

    // A 16-page region translated and held; its pages remapped, flushed and refilled before it expands
    host.birsp_hold = 1;
    host.submit(0);
    wait_snooped(0);
    apply_remaps(1);
    firmware.write(XLAT_FLUSH, 32'h1);
    host.submit(1);
    wait_snooped(1);
    host.birsp_hold = 0;
    wait_completed(0);
    wait_completed(1);

    // Fault and rejected descriptors
    for (int index = 2; index <= 6; index++) begin
      host.submit(index);
    end
    wait_completed(6);

    // A hit keeps the cached mapping after firmware changes its table; XLAT_FLUSH brings the new one
    host.submit(7);
    wait_completed(7);
    page = descriptors[8].base[45:7];
    apply_remaps(8);
    host.submit(8);
    wait_completed(8);
    if (firmware.misses_by_page[page] != 1) begin
      fail($sformatf("page %h missed %0d times before XLAT_FLUSH", page, firmware.misses_by_page[page]));
    end
    firmware.write(XLAT_FLUSH, 32'h1);
    host.submit(9);
    wait_completed(9);
    if (firmware.misses_by_page[page] != 2) begin
      fail($sformatf("page %h missed %0d times after XLAT_FLUSH", page, firmware.misses_by_page[page]));
    end

    // REFILL_COMMIT with no miss pending is ignored
    firmware.pause_service();
    firmware.write(REFILL, 32'h8000_0000);
    firmware.write(REFILL_COMMIT, 32'h1);
    firmware.status(data);
    if (data[3]) begin
      fail("REFILL_COMMIT with no miss pending set a miss");
    end
    firmware.service_enable = 1;

    // Largest region with reserved bits set
    host.submit(10);
    wait_completed(10);

    // Five pages of one set: four misses fill its ways, four hits, and a fifth page that evicts one of them
    for (int index = 11; index <= 14; index++) begin
      host.submit(index);
    end
    wait_completed(14);
    for (int index = 15; index <= 18; index++) begin
      host.submit(index);
    end
    wait_completed(18);
    expect_misses(11, 14, 1, "after the set was filled and hit");
    host.submit(19);
    wait_completed(19);
    expect_misses(19, 19, 1, "as the fifth page of its set");

    // After XLAT_FLUSH and a new table every page misses once and takes the new mapping
    firmware.write(XLAT_FLUSH, 32'h1);
    apply_remaps(20);
    for (int index = 20; index <= 24; index++) begin
      host.submit(index);
    end
    wait_completed(24);
    expect_misses(11, 14, 2, "after XLAT_FLUSH");
    expect_misses(19, 19, 2, "after XLAT_FLUSH");

    // XLAT_FLUSH, a third table and a core reset: no flushed mapping comes back
    firmware.write(XLAT_FLUSH, 32'h1);
    apply_remaps(25);
    wait_quiet();
    core_wait(40);
    reset_alone(0);
    firmware.wait_mc_ready();
    for (int index = 25; index <= 29; index++) begin
      host.submit(index);
    end
    wait_completed(29);
    expect_misses(11, 14, 3, "after XLAT_FLUSH and a core reset");
    expect_misses(19, 19, 3, "after XLAT_FLUSH and a core reset");

    // A fourth table with no flush: a core reset empties the cache, so every page misses and takes it
    apply_remaps(30);
    core_wait(40);
    reset_alone(0);
    firmware.wait_mc_ready();
    for (int index = 30; index <= 34; index++) begin
      host.submit(index);
    end
    wait_completed(34);
    expect_misses(11, 14, 4, "after a core reset");
    expect_misses(19, 19, 4, "after a core reset");

    // Every way of every set: a fill from an empty cache, hits, a fill after XLAT_FLUSH and one after a core reset
    firmware.write(XLAT_FLUSH, 32'h1);
    core_wait(40);
    fill_pass(35, 1, 1, "filling every way");
    fill_pass(35 + FILL_PASS, 1, 2, "with every way filled");
    firmware.write(XLAT_FLUSH, 32'h1);
    core_wait(40);
    fill_pass(35 + 2 * FILL_PASS, 2, 3, "after XLAT_FLUSH");
    wait_quiet();
    core_wait(40);
    reset_alone(0);
    firmware.wait_mc_ready();
    fill_pass(35 + 3 * FILL_PASS, 3, 4, "after a core reset");
    final_checks();
  endtask

  // Test mode. Each capture gives core_clk and mc_clk exactly two pulses, so a host read moves two stages of C1 to C4
  // and the flush handshake two steps. Reset ports drive their domains directly.
  typedef logic [65:0] scan_read_t;
  scan_read_t scan_reads[$];
  bit scan_chains = 0;
  realtime mc_rise_time = 0.0;

  always @(posedge mc_clk) begin
    mc_rise_time = $realtime;
  end

  // m2s_req_ready, hostrd (valid, line, tag, opcode) and m2s_sent (valid, tag); fields count only while valid
  function automatic logic [84:0] core_port_word();
    return {m2s_req_ready, hostrd_valid, hostrd_valid ? {hostrd_addr, hostrd_tag, hostrd_opcode} : 66'h0,
            m2s_sent_valid, m2s_sent_valid ? m2s_sent_tag : 16'h0};
  endfunction

  function automatic logic [1:0] mc_port_word();
    return {pim_flush_req, pim_cmd_valid};
  endfunction

  // After n core clock edges, the read taken at edge k (from 1) is on hostrd after edge k + 3 and reported after k + 4
  function automatic logic [84:0] core_port_expected(int n);
    logic hostrd;
    logic sent;
    scan_read_t on_port;
    logic [15:0] reported;
    hostrd = n >= 4 && n - 3 <= scan_reads.size();
    sent = n >= 5 && n - 4 <= scan_reads.size();
    on_port = hostrd ? scan_reads[n - 4] : '0;
    reported = sent ? scan_reads[n - 5][19:4] : '0;
    return {1'b1, hostrd, on_port, sent, reported};
  endfunction

  function automatic string core_port_text(logic [84:0] word);
    return $sformatf("m2s_req_ready %0d hostrd %0d line %h tag %h opcode %h m2s_sent %0d tag %h", word[84], word[83],
                     word[82:37], word[36:21], word[20:17], word[16], word[15:0]);
  endfunction

  task automatic offer_scan_read(input bit valid, input scan_read_t read = '0);
    host.m2s_req_valid_next = valid;
    host.m2s_req_addr_next = read[65:20];
    host.m2s_req_tag_next = read[19:4];
    host.m2s_req_opcode_next = read[3:0];
    core_wait(2);
  endtask

  task automatic shift_edge();
    #(2.5);
    scan_clk = 1'b1;
    #(5.0);
    scan_clk = 1'b0;
    #(2.5);
  endtask

  // scan_en falls away from the edges of both PLL clocks, so the fourth edge of each after the fall is well defined
  function automatic bit clear_of_mc_edges(realtime offset);
    realtime phase;
    phase = $realtime + offset - mc_rise_time;
    while (phase >= mc_period) begin
      phase -= mc_period;
    end
    return phase > 0.15 && phase < mc_period - 0.15;
  endfunction

  // One capture after a shift with no scan_clk edge, unless a shift is running. Before it ten edges of each PLL
  // clock move nothing; after scan_en falls the ports must show, edge by edge, the words expected after zero, one and
  // two pulses, the pulses coming on the fourth and fifth edge (3 to 4 cycles after the fall). With mc_pulses_only
  // the mc ports may move only on those two edges.
  task automatic capture(input string what, input logic [84:0] core_expected[3], input bit check_core,
                         input logic [1:0] mc_expected[3], input bit check_mc, input bit check_before = 1,
                         input bit mc_pulses_only = 0);
    logic [84:0] core_idle;
    logic [1:0] mc_idle;
    realtime offset;
    core_idle = core_port_word();
    mc_idle = mc_port_word();
    fork
      repeat (10) begin
        @(posedge core_clk);
        #(DRIVE_DELAY);
        if (core_port_word() != core_idle) begin
          fail($sformatf("%s: core ports moved with no capture: %s, were %s", what, core_port_text(core_port_word()),
                         core_port_text(core_idle)));
        end
      end
      repeat (10) begin
        @(posedge mc_clk);
        #(DRIVE_DELAY);
        if (mc_port_word() != mc_idle) begin
          fail($sformatf("%s: pim_flush_req, pim_cmd_valid moved with no capture to %b, were %b", what, mc_port_word(),
                         mc_idle));
        end
      end
    join
    if (check_core && check_before && core_idle != core_expected[0]) begin
      fail($sformatf("%s: core ports before the capture %s, expected %s", what, core_port_text(core_idle),
                     core_port_text(core_expected[0])));
    end
    if (check_mc && check_before && mc_idle != mc_expected[0]) begin
      fail($sformatf("%s: pim_flush_req, pim_cmd_valid before the capture %b, expected %b", what, mc_idle,
                     mc_expected[0]));
    end
    if (!scan_en) begin
      scan_en = 1'b1;
      repeat (8) @(posedge mc_clk);
    end
    @(posedge core_clk);
    offset = 0.2;
    while (offset < 0.9 && !clear_of_mc_edges(offset)) begin
      offset += 0.1;
    end
    #(offset);
    scan_en = 1'b0;
    fork
      for (int edge_index = 1; edge_index <= 12; edge_index++) begin
        int pulses;
        @(posedge core_clk);
        #(DRIVE_DELAY);
        pulses = (edge_index < 4) ? 0 : (edge_index == 4) ? 1 : 2;
        // Before the first pulse the ports hold what they showed, which after a shift through chains is unknown
        if (check_core && core_port_word() != ((pulses == 0 && !check_before) ? core_idle : core_expected[pulses]))
        begin
          fail($sformatf("%s: core ports %s after core_clk edge %0d of the capture, expected %s", what,
                         core_port_text(core_port_word()), edge_index, core_port_text(core_expected[pulses])));
        end
      end
      begin
        logic [1:0] after_pulses;
        for (int edge_index = 1; edge_index <= 12; edge_index++) begin
          int pulses;
          @(posedge mc_clk);
          #(DRIVE_DELAY);
          pulses = (edge_index < 4) ? 0 : (edge_index == 4) ? 1 : 2;
          if (edge_index == 5) begin
            after_pulses = mc_port_word();
          end
          if (check_mc && mc_port_word() != ((pulses == 0 && !check_before) ? mc_idle : mc_expected[pulses])) begin
            fail($sformatf("%s: pim_flush_req, pim_cmd_valid %b after mc_clk edge %0d of the capture, expected %b",
                           what, mc_port_word(), edge_index, mc_expected[pulses]));
          end
          if (mc_pulses_only && ((edge_index < 4 && mc_port_word() != mc_idle)
                                 || (edge_index > 5 && mc_port_word() != after_pulses))) begin
            fail($sformatf("%s: pim_flush_req, pim_cmd_valid moved at mc_clk edge %0d of the capture", what,
                           edge_index));
          end
        end
      end
    join
  endtask

  task automatic core_captures(input string what, input int first, input int count);
    logic [1:0] mc_idle[3];
    logic [84:0] expected[3];
    mc_idle = '{2'b00, 2'b00, 2'b00};
    for (int index = 0; index < count; index++) begin
      for (int pulses = 0; pulses < 3; pulses++) begin
        expected[pulses] = core_port_expected(first + 2 * index + pulses);
      end
      capture($sformatf("%s, capture %0d", what, index + 1), expected, 1, mc_idle, 1);
    end
  endtask

  // Edges from the release of an mc reset to the fall of pim_flush_req with pim_flush_ack high, as the shift found
  int flush_edges = 0;

  // A capture of the flush handshake, from a number of pulses since the mc reset was released: -1 after the
  // handshake, with a reset held, or with the count unknown because a netlist with scan chains skipped the shift
  task automatic flush_captures(input int pulses, input bit in_reset, input bit check_before);
    logic [84:0] unchecked[3];
    logic [1:0] expected[3];
    bit known;
    unchecked = '{85'h0, 85'h0, 85'h0};
    known = in_reset || pulses < 0 || flush_edges > 0;
    for (int index = 0; index < 3; index++) begin
      if (in_reset) begin
        expected[index] = (index == 0) ? 2'b00 : 2'b10;
      end else if (pulses < 0) begin
        expected[index] = 2'b00;
      end else begin
        expected[index] = {pulses + index < flush_edges, 1'b0};
      end
    end
    capture(in_reset ? "mc reset" : (pulses < 0) ? "flush handshake done"
            : $sformatf("flush handshake, %0d pulses after the mc reset", pulses), unchecked, 0, expected, known,
            check_before, !known);
  endtask

  task automatic test_mode_segment();
    logic [84:0] unchecked[3];
    scan_read_t read_first;
    scan_read_t read_second;
    scan_read_t read_shifted;
    say("test mode");
    unchecked = '{85'h0, 85'h0, 85'h0};
    firmware.pause_service();
    scan_test = 1'b1;
    host.desc_valid_next = 1'b0;
    host.m2s_req_valid_next = 1'b0;
    host.bisnp_ready_next = 1'b0;
    host.birsp_valid_next = 1'b0;
    host.cpl_ready_next = 1'b1;
    memory.hostrd_ready_next = 1'b1;
    memory.pim_credit_valid_next = 1'b0;
    memory.pim_flush_ack_next = 1'b0;
    core_wait(4);

    // scan_clk stops low; test_mode rises while cfg_clk is low, and the first shift waits ten mc_clk cycles
    @(negedge scan_clk);
    scan_clock_free = 0;
    @(negedge cfg_clk);
    #(0.2);
    test_mode = 1'b1;
    repeat (10) @(posedge mc_clk);

    // Two reads taken at each of the first two captures, then three captures that bring them out
    read_first = {free_line(), 16'hC35A, 4'h9};
    read_second = {free_line(), 16'h3CA5, 4'h6};
    scan_reads = '{read_first, read_first, read_second, read_second};
    offer_scan_read(1'b1, read_first);
    core_captures("reads", 0, 1);
    offer_scan_read(1'b1, read_second);
    core_captures("reads", 2, 1);
    offer_scan_read(1'b0);
    core_captures("reads", 4, 3);

    // A shift longer than any chain with scan_in toggling. In the RTL scan_out stays low and the shift clocks every
    // flop of all three domains on scan_clk; on a netlist with chains scan_out moves, and the chains are tested apart.
    scan_en = 1'b1;
    repeat (8) @(posedge mc_clk);
    scan_chains = 0;
    for (int edge_index = 0; edge_index < 1010; edge_index++) begin
      scan_in = {24{edge_index[0]}};
      shift_edge();
      if (scan_out != '0) begin
        scan_chains = 1;
      end
    end
    scan_in = '0;
    if (scan_chains) begin
      say("scan chains present: the functional steps of the shift are left out");
    end else begin
      // A read taken on the first of two shift edges; the capture then brings it to hostrd
      read_shifted = {free_line(), 16'h9E37, 4'h3};
      scan_reads = '{read_shifted};
      if (core_port_word() != core_port_expected(0)) begin
        fail($sformatf("core ports after the shift %s, expected %s", core_port_text(core_port_word()),
                       core_port_text(core_port_expected(0))));
      end
      offer_scan_read(1'b1, read_shifted);
      shift_edge();
      offer_scan_read(1'b0);
      shift_edge();
      core_captures("shifted read", 2, 2);

      // The mc domain on scan_clk: its reset, driven straight from the port, raises pim_flush_req at the next edge;
      // after its release, with pim_flush_ack high, count the edges until pim_flush_req falls
      scan_en = 1'b1;
      repeat (8) @(posedge mc_clk);
      mc_rst_n = 1'b0;
      #(2.5);
      if (pim_flush_req) begin
        fail("pim_flush_req high before the shift edge with mc_rst_n low");
      end
      shift_edge();
      if (!pim_flush_req) begin
        fail("pim_flush_req low after a shift edge with mc_rst_n low");
      end
      mc_rst_n = 1'b1;
      memory.pim_flush_ack_next = 1'b1;
      mc_wait(2);
      while (pim_flush_req && flush_edges < 16) begin
        shift_edge();
        flush_edges++;
      end
      if (pim_flush_req) begin
        fail("pim_flush_req still high 16 shift edges after the mc reset, with pim_flush_ack high");
      end
      say($sformatf("pim_flush_req fell %0d shift edges after the mc reset", flush_edges));
      memory.pim_flush_ack_next = 1'b0;
      mc_wait(2);
      shift_edge();
    end

    // The same handshake on capture pulses: mc reset for one capture, then pim_flush_ack, and pim_flush_req must fall
    // at the pulse that matches the shift edge on which it fell
    mc_rst_n = 1'b0;
    flush_captures(0, 1, !scan_chains);
    mc_rst_n = 1'b1;
    memory.pim_flush_ack_next = 1'b1;
    mc_wait(2);
    for (int pulses = 0; pulses < ((flush_edges > 0) ? flush_edges + 1 : 16); pulses += 2) begin
      flush_captures(pulses, 0, 1);
      if (flush_edges == 0 && !pim_flush_req) begin
        break;
      end
    end
    if (pim_flush_req) begin
      fail("pim_flush_req still high after the captures of the flush handshake");
    end
    memory.pim_flush_ack_next = 1'b0;
    mc_wait(2);
    flush_captures(-1, 0, 1);

    // Back to functional mode with all three resets asserted
    assert_core();
    assert_mc();
    assert_cfg();
    core_wait(4);
    @(negedge cfg_clk);
    #(0.2);
    test_mode = 1'b0;
    scan_clock_free = 1;
    repeat (10) @(posedge mc_clk);
    host.read_offered = 0;
    scan_test = 1'b0;
    #(RESET_LENGTH);
    release_cfg();
    release_mc();
    release_core();
    generation = 1;
    firmware.wait_mc_ready();
    expect_generation("after every reset together");
  endtask

  // Run: registers
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] pattern;
    logic [38:0] page;
    int misses;
    int bank;
    @(posedge cfg_clk);
    firmware.wait_mc_ready();
    firmware.commit_strobe = 4'h0;

    // Reset values
    foreach (register_offset[index]) begin
      firmware.expect_register(8'(register_offset[index]), register_reset[index], 32'hFFFFFFFF, "reset value");
    end
    firmware.status(data);
    if (data[0] != 1'b1 || data[1] != 1'b1 || data[2] != 1'b1 || data[3] != 1'b0 || data[15:8] != 0) begin
      fail($sformatf("STATUS %h after reset", data));
    end

    // Address bits 1:0 are ignored
    for (int low = 1; low < 4; low++) begin
      firmware.expect_register(8'(ID + low), 32'h50434501, 32'hFFFFFFFF, "ID at an unaligned address");
    end

    // Every strobe value on each RW register, starting from its reset value. Each write inverts every bit, so a
    // lane taken or left wrongly shows in the read-back.
    foreach (register_offset[index]) begin
      logic [7:0] address;
      logic [31:0] held;
      logic [31:0] lanes;
      if (register_writable[index] == 0) begin
        continue;
      end
      address = 8'(register_offset[index]);
      held = register_reset[index];
      for (int strobe = 0; strobe < 16; strobe++) begin
        pattern = ~held;
        lanes = firmware.strobe_mask(4'(strobe));
        firmware.write(address, pattern, strobe % 3, 0, 4'(strobe));
        held = ((held & ~lanes) | (pattern & lanes)) & register_writable[index];
        firmware.expect_register(address, held, 32'hFFFFFFFF,
                                 $sformatf("%h written with strobe %b", pattern, 4'(strobe)));
      end
      firmware.write(address, register_reset[index]);
    end

    // Descriptors wait while CONTROL.enable is clear
    host.submit(0);
    core_wait(100);
    if (descriptors[0].state != DESC_WAITING) begin
      fail("descriptor taken before CONTROL.enable was set");
    end

    // RW registers, with the address and data in either order and slow responses
    foreach (register_offset[index]) begin
      if (register_writable[index] == 0 || register_offset[index] == int'(CONTROL)) begin
        continue;
      end
      for (int order = 0; order < 3; order++) begin
        pattern = (order == 0) ? 32'hFFFFFFFF : (order == 1) ? 32'hA5A5_5A5A : 32'h0;
        firmware.write(8'(register_offset[index]), pattern, order, order * 3);
        firmware.expect_register(8'(register_offset[index]), pattern, register_writable[index], "RW read back");
      end
      firmware.write(8'(register_offset[index]), register_reset[index]);
    end

    // RO registers ignore writes
    foreach (register_offset[index]) begin
      if (register_writable[index] != 0) begin
        continue;
      end
      firmware.write(8'(register_offset[index]), 32'h5A5A_A5A5, 1);
      firmware.expect_register(8'(register_offset[index]), register_reset[index], 32'hFFFFFFFF, "RO after a write");
    end

    // Unlisted addresses read zero and ignore writes
    for (int index = 0; index < 6; index++) begin
      logic [7:0] address;
      address = (index == 0) ? 8'h1C : (index == 1) ? 8'h34 : (index == 2) ? 8'h38 : (index == 3) ? 8'h40
                : (index == 4) ? 8'h80 : 8'hFC;
      firmware.write(address, 32'hFFFF_FFFF, index % 3);
      firmware.expect_register(address, 32'h0, 32'hFFFFFFFF, "unlisted address");
    end
    firmware.expect_register(CONTROL, 32'h0, 32'h1, "CONTROL after writes elsewhere");
    firmware.expect_register(TIMING0, 32'h180D1A0D, 32'hFFFFFFFF, "TIMING0 after writes elsewhere");

    // WO registers act whatever their strobes. tRCD goes up to 32 through lane 0 alone and is applied with no
    // strobe set. Region 0 expands only after the change has settled, so it fails the timer check if the apply
    // is lost.
    firmware.write(TIMING0, 32'hFFFF_FF20, 0, 0, 4'b0001);
    firmware.expect_register(TIMING0, 32'h180D_1A20, 32'hFFFFFFFF, "TIMING0 written in lane 0");
    firmware.write(TIMING_APPLY, 32'h0, 0, 0, 4'b0000);
    while ($realtime <= timer_settle) begin
      @(posedge cfg_clk);
    end

    // Enable: the waiting descriptor is taken; a held region shows in STATUS
    host.birsp_hold = 1;
    enable();
    firmware.service_enable = 1;
    wait_snooped(0);
    firmware.status(data);
    if (data[0] != 1'b0 || data[15:8] != 8'd1) begin
      fail($sformatf("STATUS %h with one region waiting for its BIRsp", data));
    end

    // A read and a write at once
    fork
      firmware.write(TIMING1, 32'h07, 2);
      begin
        firmware.read(ID, data);
        if (data != 32'h50434501) begin
          fail($sformatf("ID %h during a write", data));
        end
      end
    join
    firmware.expect_register(TIMING1, 32'h07, 32'hFF, "TIMING1");
    firmware.write(TIMING1, 32'h02);

    // A stale BIRsp is counted
    host.stale_birsp({~generation[0], 6'd0});
    host.birsp_hold = 0;
    wait_completed(0);

    // Timers back to their reset values through lane 0, applied with lane 2 alone
    firmware.write(TIMING0, 32'h0000_000D, 1, 0, 4'b0001);
    firmware.write(TIMING_APPLY, 32'h0, 2, 0, 4'b0100);
    firmware.wait_mc_ready();
    firmware.expect_register(TIMING0, 32'h180D1A0D, 32'hFFFFFFFF, "TIMING0 restored in lane 0");

    // XLAT_FLUSH with no strobe set, so region 1 misses again on the page that region 0 filled
    page = descriptors[1].base[45:7];
    misses = firmware.misses_by_page.exists(page) ? firmware.misses_by_page[page] : 0;
    firmware.write(XLAT_FLUSH, 32'h0, 0, 0, 4'b0000);

    // Disable again: nothing more is taken
    firmware.write(CONTROL, 32'h0);
    core_wait(10);
    host.submit(1);
    core_wait(100);
    if (descriptors[1].state != DESC_WAITING) begin
      fail("descriptor taken after CONTROL.enable was cleared");
    end
    enable();
    wait_completed(1);
    bank = bank_sequences_bank(1);
    say($sformatf("region 1: ACT to PIM after %0d cycles on bank %0d", bank_act_to_pim[bank], bank));
    if (bank_act_to_pim[bank] >= 32) begin
      fail($sformatf("region 1: ACT to PIM after %0d cycles, so tRCD is still 32 after the apply that restored 13",
                     bank_act_to_pim[bank]));
    end
    if (!firmware.misses_by_page.exists(page) || firmware.misses_by_page[page] != misses + 1) begin
      fail($sformatf("page %h missed %0d times after XLAT_FLUSH with no strobe set, expected %0d", page,
                     firmware.misses_by_page.exists(page) ? firmware.misses_by_page[page] : 0, misses + 1));
    end

    // The BIRsp of a region sent twice: the second finds the region no longer waiting for it
    bank = bank_sequences_bank(2);
    memory.pre_hold[bank] = 1'b1;
    host.submit(2);
    wait_first_command(2);
    host.stale_birsp({descriptors[2].snoop.generation[0], 6'(descriptors[2].snoop.entry)});
    core_wait(30);
    firmware.read(STALE_BIRSP, data);
    if (data != 32'(stale_sent)) begin
      fail($sformatf("STALE_BIRSP %0d after a BIRsp sent twice, %0d stale responses were sent", data, stale_sent));
    end
    memory.pre_hold[bank] = 1'b0;
    wait_quiet();
    birsp_before_snoop(case_index("early_first"));
    final_checks();

    // Test mode, then every reset and a region in functional mode again
    test_mode_segment();
    enable();
    firmware.service_enable = 1;
    host.submit(3);
    for (int index = 0; index < 8; index++) begin
      host.read(free_line());
    end
    compare_memory = 1;
    final_checks();
  endtask

  // Run: random mix
  task automatic test_random();
    int submitted;
    host.read_gap_percent = int'($urandom % 40);
    host.desc_gap_percent = int'($urandom % 60);
    host.bisnp_ready_percent = 50 + int'($urandom % 51);
    host.cpl_ready_percent = 40 + int'($urandom % 61);
    host.birsp_delay_max = 2 + int'($urandom % 40);
    memory.hostrd_ready_percent = 50 + int'($urandom % 51);
    memory.execute_latency = 1 + int'($urandom % 6);
    memory.execute_percent = 40 + int'($urandom % 61);
    memory.read_delay_max = int'($urandom % 12);
    memory.spare_credit_percent = 10;
    firmware.random_delays = int'($urandom % 8);
    host.birsp_repeat_percent = 10;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank_sequences[bank].size() == 0) begin
        memory.spare_banks.push_back(bank);
      end
    end
    start_up();
    stream_opcodes = 1;
    stream_percent = 50;
    stream_on = 1;
    submitted = 0;

    // The memory controller stops now and then, so that banks run out of credits
    fork
      begin
        int rate;
        rate = memory.execute_percent;
        while (stream_on) begin
          core_wait(200 + int'($urandom % 400));
          memory.execute_percent = 0;
          core_wait(20 + int'($urandom % 60));
          memory.execute_percent = rate;
        end
      end

      // Stray acknowledges under traffic
      begin
        longint commands_before;
        int length;
        length = 1;
        while (commands_seen == 0) begin
          @(posedge mc_clk);
        end
        while (stream_on) begin
          commands_before = commands_seen;
          mc_wait(700);
          if (stream_on && commands_seen > commands_before) begin
            memory.stray_ack_cycles = length;
            length = length % 4 + 1;
          end
        end
      end
    join_none
    foreach (descriptors[index]) begin
      stream_targets.push_back(index);
    end
    while (submitted < descriptors.size()) begin
      host.submit(submitted);
      submitted++;
      if (submitted == descriptors.size() / 2) begin
        firmware.write(XLAT_FLUSH, 32'h1);
        // odd seeds: slower timers; even seeds: every timer 0, which counts as 1, so a bank may issue every cycle
        if (seed % 2 == 1) begin
          program_timers(32'h1A_10_20_10, 32'h03, 1);
        end else begin
          program_timers(32'h0, 32'h0, 1);
        end
        host.stale_birsp({~generation[0], 6'($urandom)});
      end
      core_wait(int'($urandom % 120));
    end
    core_wait(2000);
    stream_on = 0;
    final_checks();
  endtask

  // Run: models (the protocol models' counterexamples at the ports)
  task automatic wait_sent_all(input int index, input int limit = 20000);
    int waited;
    waited = 0;
    while (descriptors[index].sent < descriptors[index].commands) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("descriptor %0d: commands not all sent after %0d cycles", index, limit));
        break;
      end
    end
  endtask

  task automatic test_models();
    logic [45:0] line;
    logic [31:0] data;
    logic [6:0] old_tag;
    int bank;
    int generation_before;
    start_up();

    // DR-1: a region retires while reads of its lines are in C2 and C3; the entry is taken again at once.
    // The retirement is moved one core_clk cycle later in each round.
    bank = int'(bank_sequences_bank(0));
    stream_targets.push_back(0);
    stream_percent = 100;
    host.read_gap_percent = 30;
    for (int round = 0; round < 8; round++) begin
      memory.pre_hold[bank] = 1'b1;
      host.submit(round);
      if (round == 0) begin
        stream_on = 1;
      end
      wait_sent_all(round);
      core_wait(4 + round);
      memory.pre_hold[bank] = 1'b0;
      wait_completed(round);
    end
    stream_on = 0;
    host.read_gap_percent = 0;
    stream_targets.delete();
    wait_quiet();

    // Review case 1: the read is still inside when the region is allocated; m2s_sent comes first
    host.submit(8);
    wait_completed(8);
    line = descriptors[9].base + 46'd3;
    memory.hostrd_block = 1;
    host.read(line);
    core_wait(10);
    host.submit(9);
    core_wait(60);
    if (descriptors[9].snooped) begin
      fail("BISnp sent while an older read of the region was still inside");
    end
    memory.hostrd_block = 0;
    wait_completed(9);
    wait_quiet();
    if (host_cache.exists(line) && host_cache[line] != memory_value(line)) begin
      fail($sformatf("host holds line %h as %h, memory has %h", line, host_cache[line], memory_value(line)));
    end

    // Review case 2: a read of another row of the bank leaves after the region's ACT
    memory.hostrd_block = 1;
    host.read({descriptors[10].base[45:7] + 39'd1, 7'd5});
    core_wait(6);
    host.submit(10);
    wait_first_command(10);
    memory.hostrd_block = 0;
    wait_completed(10);
    wait_quiet();

    // DR-5: the controller answers while a read that it passed to the block is held on the region
    host.birsp_hold = 1;
    host.submit(11);
    wait_snooped(11);
    for (int index = 0; index < 24; index++) begin
      host.read(region_line(11));
    end
    wait_hold_full();
    host.birsp_hold = 0;
    wait_completed(11);
    wait_quiet();

    // Two regions over one line, the later one answered first; the read held on both sees both
    line = descriptors[12].base + 46'd5;
    host.birsp_hold = 1;
    host.submit(12);
    host.submit(13);
    wait_snooped(12);
    wait_snooped(13);
    host.read(line);
    core_wait(20);
    host.answer_first.push_back(13);
    core_wait(40);
    host.answer_first.push_back(12);
    host.birsp_hold = 0;
    wait_completed(12);
    wait_completed(13);
    wait_quiet();
    if (!host_cache.exists(line) || host_cache[line] != expected_memory[line]) begin
      fail($sformatf("read held on two regions returned %h, the model gives %h", host_cache.exists(line) ?
                     host_cache[line] : 64'h0, expected_memory[line]));
    end

    // DR-6: a snoop open across a minimum-length core reset; the entry's next region has the other generation
    host.birsp_hold = 1;
    host.submit(14);
    wait_snooped(14);
    old_tag = host.last_bisnp_tag;
    generation_before = generation;
    reset_alone(0);
    firmware.wait_mc_ready();
    host.submit(15);
    wait_snooped(15);
    if (host.last_bisnp_tag[6] == old_tag[6]) begin
      fail($sformatf("BISnp tags %h before and %h after a core reset share the generation", old_tag,
                     host.last_bisnp_tag));
    end
    host.stale_birsp(old_tag);
    core_wait(30);
    host.birsp_hold = 0;
    wait_completed(15);
    firmware.read(STALE_BIRSP, data);
    if (data != 32'd1) begin
      fail($sformatf("STALE_BIRSP %0d after one old response", data));
    end

    // Review case 5: a cfg reset alone after the core reset keeps the generation
    firmware.pause_service();
    reset_alone(2);
    restore_cfg(32'h180D1A0D, 32'h2);
    firmware.status(data);
    if (int'(data[2]) != 1 - generation_before) begin
      fail($sformatf("STATUS.generation %0d after a core reset and a cfg reset, was %0d before", data[2],
                     generation_before));
    end
    host.submit(16);
    wait_snooped(16);
    if (int'(host.last_bisnp_tag[6]) != 1 - generation_before) begin
      fail($sformatf("BISnp tag %h after a cfg reset alone", host.last_bisnp_tag));
    end
    host.submit(17);
    final_checks();
  endtask

  // The generation bit after core and cfg resets that overlap (reset_cfg run)
  task automatic wait_bisnp_offered(input int limit = 2000);
    int waited;
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no BISnp offered after %0d cycles", limit));
        break;
      end
    end while (!bisnp_valid);
  endtask

  // After the resets: the generation in STATUS and in the next region's BISnp
  task automatic generation_after(input string what, input int index, input int expected);
    firmware.wait_mc_ready();
    generation = expected;
    expect_generation(what);
    enable();
    firmware.service_enable = 1;
    host.submit(index);
    wait_snooped(index);
    if (int'(host.last_bisnp_tag[6]) != expected) begin
      fail($sformatf("BISnp tag %h %s, expected generation %0d", host.last_bisnp_tag, what, expected));
    end
  endtask

  task automatic generation_overlaps(input int first);
    logic [31:0] data;
    logic [6:0] old_tag;
    int previous;
    int index;
    if (first < 0) begin
      return;
    end

    // All three together, as at power-on: the bit is 1 whatever it was
    firmware.pause_service();
    fork
      reset_alone(0);
      reset_alone(1);
      reset_alone(2);
    join
    generation_after("after all three resets together", first, 1);
    wait_completed(first);

    // Every tracker entry waits for its BIRsp when the resets come
    host.birsp_hold = 1;
    for (index = first + 1; index < first + 25; index++) begin
      host.submit(index);
    end
    wait_snooped(first + 24);

    // cfg reset, and five core_clk cycles later a core reset that is released last: the bit flips
    firmware.pause_service();
    previous = generation;
    fork
      reset_alone(2);
      begin
        core_wait(5);
        reset_alone(0, 60.0);
      end
    join
    index = first + 25;
    generation_after("after a cfg reset and a core reset released last", index, 1 - previous);

    // Every entry held a snoop before the resets, so the answer to the one of this region's entry arrives now. It
    // must not start the region.
    old_tag = {previous[0], host.last_bisnp_tag[5:0]};
    host.stale_birsp(old_tag);
    core_wait(60);
    if (descriptors[index].sent != 0) begin
      fail($sformatf("descriptor %0d: %0d commands after the BIRsp of tag %h, the answer to a snoop before the resets",
                     index, descriptors[index].sent, old_tag));
    end
    firmware.read(STALE_BIRSP, data);
    if (data != 32'd1) begin
      fail($sformatf("STALE_BIRSP %0d after the BIRsp of a snoop from before the core reset, expected 1", data));
    end
    host.birsp_hold = 0;
    wait_completed(index);

    // Both asserted together: the bit flips
    firmware.pause_service();
    previous = generation;
    fork
      reset_alone(0);
      reset_alone(2);
    join
    generation_after("after a core reset and a cfg reset asserted together", first + 26, 1 - previous);
    wait_completed(first + 26);

    // All three again, now from 1, so that a flip would show
    firmware.pause_service();
    fork
      reset_alone(0);
      reset_alone(1);
      reset_alone(2);
    join
    generation_after("after all three resets together from 1", first + 27, 1);
    wait_completed(first + 27);

    // cfg reset wholly inside the core reset: the bit flips
    firmware.pause_service();
    previous = generation;
    fork
      reset_alone(0, 60.0);
      begin
        #(10.0);
        reset_alone(2);
      end
    join
    generation_after("after a cfg reset inside a core reset", first + 28, 1 - previous);
    wait_completed(first + 28);
  endtask

  // The timers in use after core and cfg resets that overlap (reset_cfg run)
  localparam logic [31:0] APPLIED_TIMING0 = 32'h070B1E09;
  localparam logic [31:0] APPLIED_TIMING1 = 32'h03;

  // Two regions of four lines on one bank: ACT to PIM, PIM to PIM, ACT to PRE and PRE to the next ACT, against the
  // gaps that the applied set gives
  task automatic timer_pair(input int first, input string what);
    int trcd;
    int tras;
    int trp;
    int twr;
    int tccd;
    int expected[4];
    int seen[4];
    trcd = int'(APPLIED_TIMING0[7:0]);
    tras = int'(APPLIED_TIMING0[15:8]);
    trp = int'(APPLIED_TIMING0[23:16]);
    twr = int'(APPLIED_TIMING0[31:24]);
    tccd = int'(APPLIED_TIMING1[7:0]);
    expected[0] = trcd;
    expected[1] = tccd;
    expected[2] = (trcd + 3 * tccd + twr > tras) ? trcd + 3 * tccd + twr : tras;
    expected[3] = trp;
    probe_bank = bank_sequences_bank(first);
    probe_kinds.delete();
    probe_times.delete();
    host.submit(first);
    host.submit(first + 1);
    wait_completed(first + 1);
    if (probe_kinds.size() != 12 || probe_kinds[0] != KIND_ACT || probe_kinds[5] != KIND_PRE
        || probe_kinds[6] != KIND_ACT) begin
      fail($sformatf("%s: %0d commands on bank %0d, not two sequences of six", what, probe_kinds.size(), probe_bank));
      return;
    end
    // PIM to PIM shows the first of the three gaps that differs from tCCD
    seen[0] = int'(mc_cycles(probe_times[0], probe_times[1]));
    seen[1] = tccd;
    for (int position = 1; position < 4; position++) begin
      if (seen[1] == tccd) begin
        seen[1] = int'(mc_cycles(probe_times[position], probe_times[position + 1]));
      end
    end
    seen[2] = int'(mc_cycles(probe_times[0], probe_times[5]));
    seen[3] = int'(mc_cycles(probe_times[5], probe_times[6]));
    say($sformatf("%s: ACT to PIM %0d, PIM to PIM %0d, ACT to PRE %0d, PRE to ACT %0d mc_clk cycles", what, seen[0],
                  seen[1], seen[2], seen[3]));
    if (seen[0] != expected[0] || seen[1] != expected[1] || seen[2] != expected[2] || seen[3] != expected[3]) begin
      fail({$sformatf("%s: ACT to PIM %0d, PIM to PIM %0d, ACT to PRE %0d, PRE to ACT %0d; ", what, seen[0], seen[1],
                      seen[2], seen[3]),
            $sformatf("the applied set gives %0d, %0d, %0d, %0d", expected[0], expected[1], expected[2], expected[3])});
    end
  endtask

  // Firmware sets CONTROL.enable again and writes no timer register
  task automatic resume_after_reset();
    firmware.wait_mc_ready();
    enable();
    firmware.service_enable = 1;
  endtask

  // Applied again before each combination, so that one combination's result does not carry into the next
  task automatic apply_timers();
    program_timers(APPLIED_TIMING0, APPLIED_TIMING1, 1);
    while ($realtime <= timer_settle) begin
      @(posedge cfg_clk);
    end
  endtask

  task automatic timers_after_overlaps(input int first);
    if (first < 0) begin
      return;
    end
    apply_timers();
    timer_pair(first, "after TIMING_APPLY");

    // Core and cfg resets together
    firmware.pause_service();
    fork
      reset_alone(0);
      reset_alone(2);
    join
    firmware.expect_register(TIMING0, 32'h180D1A0D, 32'hFFFFFFFF, "TIMING0 after the core and cfg resets");
    resume_after_reset();
    timer_pair(first + 2, "after core and cfg resets together");

    // cfg reset first, core reset released last
    apply_timers();
    firmware.pause_service();
    fork
      reset_alone(2);
      begin
        core_wait(5);
        reset_alone(0, 60.0);
      end
    join
    resume_after_reset();
    timer_pair(first + 4, "after a cfg reset and a core reset released last");

    // Each alone, and a core reset well after a cfg reset
    apply_timers();
    firmware.pause_service();
    reset_alone(2);
    resume_after_reset();
    timer_pair(first + 6, "after a cfg reset alone");
    apply_timers();
    reset_alone(0);
    resume_after_reset();
    timer_pair(first + 8, "after a core reset alone");
    apply_timers();
    firmware.pause_service();
    reset_alone(2);
    #(200.0);
    reset_alone(0);
    resume_after_reset();
    timer_pair(first + 10, "after a cfg reset and a later core reset");
    probe_bank = -1;
  endtask

  // A BIRsp for a BISnp that is offered but not yet taken, or taken at the same edge (registers run)
  task automatic wait_answer_taken(input int answers_before, input int limit = 200);
    int waited;
    waited = 0;
    while (host.birsp_count == answers_before) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("BIRsp not taken after %0d cycles", limit));
        break;
      end
    end
  endtask

  task automatic birsp_before_snoop(input int first);
    logic [31:0] data;
    logic [31:0] stale_before;
    logic [6:0] tag;
    int snoops_before;
    int answers_before;
    if (first < 0) begin
      return;
    end
    firmware.read(STALE_BIRSP, stale_before);

    // The page into the translation cache
    host.submit(first);
    wait_completed(first);

    // The BIRsp taken at the same edge as its BISnp
    host.bisnp_ready_percent = 0;
    host.birsp_hold = 1;
    host.submit(first + 1);
    wait_bisnp_offered();
    tag = bisnp_tag;
    @(posedge core_clk);
    #(0.2);
    snoops_before = host.bisnp_count;
    answers_before = host.birsp_count;
    host.bisnp_ready_percent = 100;
    host.stale_birsp(tag);
    repeat (2) @(posedge core_clk);
    #(0.01);
    if (host.bisnp_count != snoops_before + 1 || host.birsp_count != answers_before + 1) begin
      fail($sformatf("the BISnp (%0d taken) and the BIRsp (%0d taken) of tag %h did not meet at one edge",
                     host.bisnp_count - snoops_before, host.birsp_count - answers_before, tag));
    end
    core_wait(40);
    if (descriptors[first + 1].sent != 0) begin
      fail($sformatf("descriptor %0d: %0d commands after a BIRsp taken at the edge of its BISnp (tag %h)", first + 1,
                     descriptors[first + 1].sent, tag));
    end
    firmware.read(STALE_BIRSP, data);
    if (data != stale_before + 1) begin
      fail($sformatf("STALE_BIRSP %0d after the BIRsp taken with its BISnp, expected %0d", data, stale_before + 1));
    end
    host.birsp_hold = 0;
    wait_completed(first + 1);

    // k from 0 to 7: the BIRsp is taken while its BISnp waits on bisnp_ready
    for (int index = first + 2; index <= first + 9; index++) begin
      host.bisnp_ready_percent = 0;
      snoops_before = host.bisnp_count;
      host.submit(index);
      wait_bisnp_offered();
      tag = bisnp_tag;
      answers_before = host.birsp_count;
      host.stale_birsp(tag);
      wait_answer_taken(answers_before);
      core_wait(40);
      if (host.bisnp_count != snoops_before) begin
        fail($sformatf("descriptor %0d: BISnp taken with bisnp_ready low", index));
      end
      if (descriptors[index].sent != 0) begin
        fail($sformatf("descriptor %0d (k %0d): %0d commands while its BISnp (tag %h) is still offered", index,
                       descriptors[index].size, descriptors[index].sent, tag));
      end
      firmware.read(STALE_BIRSP, data);
      if (data != stale_before + 32'(index - first)) begin
        fail($sformatf("STALE_BIRSP %0d with descriptor %0d's answer taken before its BISnp, expected %0d", data, index,
                       stale_before + 32'(index - first)));
      end
      host.bisnp_ready_percent = 100;
      wait_completed(index);
    end

    // Eight regions allocated behind one BISnp held on bisnp_ready, and a BIRsp for every entry of the generation:
    // each is stale, whether its entry holds no region, one whose BISnp waits to be picked, or the one offered
    host.bisnp_ready_percent = 0;
    for (int index = first + 10; index < first + 18; index++) begin
      host.submit(index);
    end
    wait_bisnp_offered();
    for (int polls = 0; polls < 200; polls++) begin
      firmware.status(data);
      if (data[15:8] == 8'd8) begin
        break;
      end
    end
    if (data[15:8] != 8'd8) begin
      fail($sformatf("STATUS %h: %0d regions allocated behind the held BISnp, not 8", data, data[15:8]));
    end
    firmware.read(STALE_BIRSP, stale_before);
    answers_before = host.birsp_count;
    for (int entry = 0; entry < 24; entry++) begin
      host.stale_birsp({generation[0], 6'(entry)});
    end
    for (int waited = 0; waited < 200 && host.birsp_count < answers_before + 24; waited++) begin
      @(posedge core_clk);
    end
    core_wait(40);
    for (int index = first + 10; index < first + 18; index++) begin
      if (descriptors[index].sent != 0) begin
        fail($sformatf("descriptor %0d: %0d commands after BIRsps taken before its BISnp", index,
                       descriptors[index].sent));
      end
    end
    firmware.read(STALE_BIRSP, data);
    if (data != stale_before + 24) begin
      fail($sformatf("STALE_BIRSP %0d after a BIRsp for each of the 24 entries with no BISnp taken, expected %0d",
                     data, stale_before + 24));
    end
    host.bisnp_ready_percent = 100;
    wait_completed(first + 17);
  endtask

  // Run selection
  initial begin
    string case_name;
    string case_folder;
    #0.002;
    case_name = (test == "random") ? $sformatf("random_%0d", seed) : test;
    if (!$value$plusargs("cases=%s", case_folder)) begin
      case_folder = "tests/cases";
    end
    load_case({case_folder, "/", case_name, ".case"});
    if (descriptors.size() == 0) begin
      fail($sformatf("no case file for run %s", test));
      finish_report();
    end
    if (test == "workload") begin
      watchdog_ns = 30000.0;
    end
    if (test == "translation") begin
      watchdog_ns = 400000.0;
    end
    #(RESET_LENGTH + 10.0 + real'($urandom % 1000) / 100.0);
    release_cfg();
    #(real'($urandom % 1000) / 500.0);
    release_mc();
    #(real'($urandom % 1000) / 500.0);
    release_core();
    generation = 1;
    run_start = $realtime;
    case (test)
      "workload": test_workload();
      "conflict": test_conflict();
      "ordering": test_ordering();
      "reset_core": test_reset_core();
      "reset_mc": test_reset_mc();
      "reset_cfg": test_reset_cfg();
      "reset_sweep": test_reset_sweep();
      "translation": test_translation();
      "registers": test_registers();
      "random": test_random();
      "models": test_models();
      default: fail($sformatf("unknown run %s", test));
    endcase
    finish_report();
  end

endmodule
