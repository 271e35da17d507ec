// Unit test of pce_cfg: AXI4-Lite registers, refill and flush handshakes, timer transfer and generation mirror
`timescale 1ns/1ps

module pce_cfg_tb;
  import pce_pkg::*;

  logic        clock = 1'b0;
  logic        reset = 1'b1;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [7:0]  s_axil_awaddr = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [7:0]  s_axil_araddr = '0;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        enable;
  logic        idle = 1'b1;
  logic [7:0]  allocated_count = 8'd5;
  logic [15:0] stale_birsp_count = 16'h1234;
  logic        generation_core = 1'b1;
  logic        core_in_reset = 1'b0;
  logic        generation_cfg;
  logic        miss_pending = 1'b0;
  logic [38:0] miss_page = 39'h55_1234_5678;
  logic        refill_request;
  logic        refill_fault;
  logic [4:0]  refill_bank;
  logic [17:0] refill_row;
  logic        refill_done = 1'b0;
  logic        flush_request;
  logic        flush_done = 1'b0;
  logic        mc_ready = 1'b1;
  logic        mc_in_reset = 1'b0;
  logic        timers_loaded = 1'b1;
  logic [39:0] timer_word;
  logic        timer_request;
  logic        timer_acknowledge = 1'b0;

  pce_cfg dut (.*);

  always #1.111 clock = ~clock;

  int errors = 0;
  int transfers = 0;
  logic [39:0] last_word;

  // mc side of the timer transfer, answering after a delay
  int acknowledge_delay = 0;
  int waited = 0;

  always @(posedge clock) begin
    if (timer_request && !timer_acknowledge) begin
      if (waited < acknowledge_delay) begin
        waited <= waited + 1;
      end else begin
        waited <= 0;
        transfers <= transfers + 1;
        last_word <= timer_word;
        timer_acknowledge <= 1'b1;
      end
    end else if (!timer_request) begin
      timer_acknowledge <= 1'b0;
    end
  end

  // Translation side of refill and flush
  int refills = 0;
  int flushes = 0;

  always @(posedge clock) begin
    refill_done <= refill_request;
    flush_done <= flush_request;
    if (refill_request && !refill_done) begin
      miss_pending <= 1'b0;
      refills <= refills + 1;
    end
    if (flush_request && !flush_done) begin
      flushes <= flushes + 1;
    end
  end

  task automatic check(input string what, input logic [31:0] value, input logic [31:0] expected);
    if (value !== expected) begin
      $error("%s: %h, expected %h", what, value, expected);
      errors++;
    end
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order);
    @(negedge clock);
    if (order != 2) begin
      s_axil_awvalid = 1'b1;
      s_axil_awaddr = address;
    end
    if (order != 1) begin
      s_axil_wvalid = 1'b1;
      s_axil_wdata = data;
      s_axil_wstrb = strobe;
    end
    while (s_axil_awvalid || s_axil_wvalid) begin
      bit address_taken;
      bit data_taken;
      address_taken = s_axil_awvalid && s_axil_awready;
      data_taken = s_axil_wvalid && s_axil_wready;
      @(negedge clock);
      if (address_taken) begin
        s_axil_awvalid = 1'b0;
        if (order == 1) begin
          s_axil_wvalid = 1'b1;
          s_axil_wdata = data;
          s_axil_wstrb = strobe;
        end
      end
      if (data_taken) begin
        s_axil_wvalid = 1'b0;
        if (order == 2) begin
          s_axil_awvalid = 1'b1;
          s_axil_awaddr = address;
        end
      end
    end
    s_axil_bready = 1'b1;
    while (!s_axil_bvalid) @(negedge clock);
    check("bresp", 32'(s_axil_bresp), 0);
    @(negedge clock);
    s_axil_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
    @(negedge clock);
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    while (!s_axil_arready) @(negedge clock);
    @(negedge clock);
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    while (!s_axil_rvalid) @(negedge clock);
    data = s_axil_rdata;
    check("rresp", 32'(s_axil_rresp), 0);
    @(negedge clock);
    s_axil_rready = 1'b0;
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] data;
    axi_read(address, data);
    check($sformatf("read of %h", address), data, expected);
  endtask

  task automatic wait_transfers(input int count);
    repeat (40) @(posedge clock);
    if (transfers != count) begin
      $error("timer transfers %0d, expected %0d", transfers, count);
      errors++;
    end
  endtask

  initial begin
    repeat (3) @(posedge clock);
    if (s_axil_awready || s_axil_wready || s_axil_arready) begin
      $error("ready high in reset");
      errors++;
    end
    reset <= 1'b0;

    // mc ready and out of reset: no timer set after our own reset
    wait_transfers(0);

    // Register reads and writes
    expect_read(8'h00, 32'h5043_4501);
    expect_read(8'h10, 32'h180D_1A0D);
    expect_read(8'h14, 32'h0000_0002);
    expect_read(8'h04, 32'h0);
    axi_write(8'h04, 32'h1, 4'hF, 0);
    check("enable", 32'(enable), 1);
    expect_read(8'h04, 32'h1);
    axi_write(8'h10, 32'hAABB_CCDD, 4'b0101, 1);
    expect_read(8'h10, 32'h18BB_1ADD);
    axi_write(8'h14, 32'hFFFF_FF07, 4'hF, 2);
    expect_read(8'h14, 32'h0000_0007);
    axi_write(8'h3C, 32'hFFFF_FFFF, 4'hF, 0);
    expect_read(8'h3C, 32'h0);
    expect_read(8'h0C, 32'h0000_1234);
    expect_read(8'h08, {16'b0, 8'd5, 4'b0, 1'b0, 1'b1, 1'b1, 1'b1});
    expect_read(8'h20, 32'h1234_5678);
    expect_read(8'h24, 32'h0000_0055);
    axi_write(8'h28, 32'h8055_5555, 4'hF, 0);
    expect_read(8'h28, 32'h8055_5555);
    check("refill fields", {refill_fault, refill_bank, refill_row}, {1'b1, 5'h15, 18'h15555});

    // Refill commit: ignored without a miss, carried out with one
    axi_write(8'h2C, 32'h0, 4'hF, 0);
    repeat (5) @(posedge clock);
    check("refill request without a miss", refills, 0);
    miss_pending = 1'b1;
    expect_read(8'h24, 32'h8000_0055);
    axi_write(8'h2C, 32'h0, 4'hF, 1);
    repeat (10) @(posedge clock);
    check("miss answered", 32'(miss_pending), 0);
    check("refill request falls", 32'(refill_request), 0);
    check("refills", refills, 1);

    // Flush
    axi_write(8'h30, 32'h0, 4'h0, 2);
    repeat (10) @(posedge clock);
    check("flush handshake done", 32'(flush_request), 0);
    check("flushes", flushes, 1);

    // Timer apply, and an apply while a transfer is busy
    axi_write(8'h18, 32'h0, 4'hF, 0);
    wait_transfers(1);
    check("timer word", last_word[31:0], 32'h18BB_1ADD);
    check("timer word tCCD", 32'(last_word[39:32]), 7);
    acknowledge_delay = 40;
    axi_write(8'h18, 32'h0, 4'hF, 0);
    axi_write(8'h14, 32'h9, 4'hF, 0);
    check("transfer busy", 32'(timer_request), 1);
    axi_write(8'h18, 32'h0, 4'hF, 0);
    repeat (100) @(posedge clock);
    acknowledge_delay = 0;
    wait_transfers(3);
    check("timer word after apply in a busy transfer", 32'(last_word[39:32]), 9);

    // mc domain leaves reset
    mc_in_reset = 1'b1;
    mc_ready = 1'b0;
    timers_loaded = 1'b0;
    repeat (10) @(posedge clock);
    mc_in_reset = 1'b0;
    wait_transfers(4);

    // cfg reset while the mc domain waits for timers
    reset <= 1'b1;
    repeat (3) @(posedge clock);
    reset <= 1'b0;
    wait_transfers(5);
    check("timer word after cfg reset", last_word[31:0], 32'h180D_1A0D);
    mc_ready = 1'b1;
    timers_loaded = 1'b1;

    // cfg reset with the timers loaded
    reset <= 1'b1;
    repeat (3) @(posedge clock);
    reset <= 1'b0;
    repeat (30) @(posedge clock);
    check("no timer word after cfg reset with timers loaded", transfers, 5);

    // Generation mirror
    check("generation mirrors", 32'(generation_cfg), 1);
    core_in_reset = 1'b1;
    generation_core = 1'b0;
    repeat (5) @(posedge clock);
    check("generation held in core reset", 32'(generation_cfg), 1);
    core_in_reset = 1'b0;
    repeat (2) @(posedge clock);
    check("generation follows core", 32'(generation_cfg), 0);

    // Generation mirror through a cfg reset
    generation_core = 1'b1;
    repeat (2) @(posedge clock);
    core_in_reset = 1'b1;
    reset <= 1'b1;
    repeat (5) @(posedge clock);
    check("generation kept in cfg and core reset", 32'(generation_cfg), 1);
    mc_in_reset = 1'b1;
    repeat (5) @(posedge clock);
    check("generation cleared with all three in reset", 32'(generation_cfg), 0);
    mc_in_reset = 1'b0;
    reset <= 1'b0;
    core_in_reset = 1'b0;
    repeat (2) @(posedge clock);
    check("generation follows core after resets", 32'(generation_cfg), 1);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
