// Four-state reset bench: no control output unknown after reset
`timescale 1ns/1ps

module pce_xcheck_tb;

  localparam realtime CORE_PERIOD = 1.111;
  localparam realtime MC_PERIOD = 1.25;
  localparam realtime MC_PHASE = 0.37;
  localparam realtime RESET_LENGTH = 40.0;
  localparam realtime DRIVE_DELAY = 0.05;
  localparam realtime WATCHDOG = 30000.0;
  localparam int TIMEOUT = 3000;

  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CONTROL = 8'h04;
  localparam logic [7:0] STATUS = 8'h08;
  localparam logic [7:0] MISS_PAGE_HI = 8'h24;
  localparam logic [7:0] REFILL = 8'h28;
  localparam logic [7:0] REFILL_COMMIT = 8'h2C;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic mc_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n;
  logic mc_rst_n;
  logic cfg_rst_n;

  // Ports
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [511:0] desc_data = '0;
  logic         m2s_req_valid = 1'b0;
  logic         m2s_req_ready;
  logic [45:0]  m2s_req_addr = '0;
  logic [15:0]  m2s_req_tag = '0;
  logic         m2s_sent_valid;
  logic [15:0]  m2s_sent_tag;
  logic         bisnp_valid;
  logic [45:0]  bisnp_addr;
  logic [4:0]   bisnp_size;
  logic [6:0]   bisnp_tag;
  logic         birsp_valid = 1'b0;
  logic         birsp_ready;
  logic [6:0]   birsp_tag = '0;
  logic         cpl_valid;
  logic         cpl_ready = 1'b1;
  logic [33:0]  cpl_data;
  logic         hostrd_valid;
  logic         hostrd_ready = 1'b1;
  logic [45:0]  hostrd_addr;
  logic [15:0]  hostrd_tag;
  logic [3:0]   hostrd_opcode;
  logic         pim_cmd_valid;
  logic [63:0]  pim_cmd;
  logic         pim_credit_valid = 1'b0;
  logic [4:0]   pim_credit_bank = '0;
  logic         pim_flush_req;
  logic         pim_flush_ack = 1'b0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [7:0]   s_axil_awaddr = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata = '0;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [7:0]   s_axil_araddr = '0;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic [23:0]  scan_out;

  handaxe_pce dut (
    .core_clk(core_clk),
    .mc_clk(mc_clk),
    .cfg_clk(cfg_clk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .mc_rst_n(mc_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(24'h0),
    .scan_out(scan_out),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .m2s_req_valid(m2s_req_valid),
    .m2s_req_ready(m2s_req_ready),
    .m2s_req_addr(m2s_req_addr),
    .m2s_req_tag(m2s_req_tag),
    .m2s_req_opcode(4'h0),
    .m2s_sent_valid(m2s_sent_valid),
    .m2s_sent_tag(m2s_sent_tag),
    .bisnp_valid(bisnp_valid),
    .bisnp_ready(1'b1),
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
    .s_axil_wstrb(4'hF),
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

  // Control outputs by domain
  localparam int CORE_OUTPUTS = 7;
  localparam int MC_OUTPUTS = 2;
  localparam int CFG_OUTPUTS = 5;

  wire [CORE_OUTPUTS-1:0] core_outputs = {hostrd_valid, cpl_valid, birsp_ready, bisnp_valid, m2s_sent_valid,
                                          m2s_req_ready, desc_ready};
  wire [MC_OUTPUTS-1:0] mc_outputs = {pim_flush_req, pim_cmd_valid};
  wire [CFG_OUTPUTS-1:0] cfg_outputs = {s_axil_rvalid, s_axil_arready, s_axil_bvalid, s_axil_wready,
                                        s_axil_awready};

  function automatic string core_name(input int index);
    case (index)
      0: return "desc_ready";
      1: return "m2s_req_ready";
      2: return "m2s_sent_valid";
      3: return "bisnp_valid";
      4: return "birsp_ready";
      5: return "cpl_valid";
      default: return "hostrd_valid";
    endcase
  endfunction

  function automatic string mc_name(input int index);
    return (index == 0) ? "pim_cmd_valid" : "pim_flush_req";
  endfunction

  function automatic string cfg_name(input int index);
    case (index)
      0: return "s_axil_awready";
      1: return "s_axil_wready";
      2: return "s_axil_bvalid";
      3: return "s_axil_arready";
      default: return "s_axil_rvalid";
    endcase
  endfunction

  int failures = 0;

  task automatic fail(input string text);
    failures++;
    if (failures <= 20) begin
      $display("XCHECK FAIL %s at %0.3f ns", text, $realtime);
    end
  endtask

  // Clocks
  // cfg_clk rises with every other core_clk rising edge.
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  always @(posedge core_clk) cfg_clk = ~cfg_clk;

  initial begin
    #(MC_PHASE);
    forever #(MC_PERIOD / 2.0) mc_clk = ~mc_clk;
  end

  always #5.0 scan_clk = ~scan_clk;

  // Checks
  // A domain is checked from the first edge of its clock after its reset port is released, on both edges, and
  // stays checked through its later resets.
  bit core_armed = 0;
  bit mc_armed = 0;
  bit cfg_armed = 0;
  int core_high [CORE_OUTPUTS];
  int mc_high [MC_OUTPUTS];
  int cfg_high [CFG_OUTPUTS];
  int core_samples = 0;
  int mc_samples = 0;
  int cfg_samples = 0;

  always @(core_clk) begin
    if (core_rst_n === 1'b1) begin
      core_armed = 1;
    end
    if (core_armed) begin
      core_samples++;
      for (int index = 0; index < CORE_OUTPUTS; index++) begin
        if (core_outputs[index] === 1'b1) begin
          core_high[index]++;
        end else if (core_outputs[index] !== 1'b0) begin
          fail($sformatf("%s is %b", core_name(index), core_outputs[index]));
        end
      end
    end
  end

  always @(mc_clk) begin
    if (mc_rst_n === 1'b1) begin
      mc_armed = 1;
    end
    if (mc_armed) begin
      mc_samples++;
      for (int index = 0; index < MC_OUTPUTS; index++) begin
        if (mc_outputs[index] === 1'b1) begin
          mc_high[index]++;
        end else if (mc_outputs[index] !== 1'b0) begin
          fail($sformatf("%s is %b", mc_name(index), mc_outputs[index]));
        end
      end
    end
  end

  always @(cfg_clk) begin
    if (cfg_rst_n === 1'b1) begin
      cfg_armed = 1;
    end
    if (cfg_armed) begin
      cfg_samples++;
      for (int index = 0; index < CFG_OUTPUTS; index++) begin
        if (cfg_outputs[index] === 1'b1) begin
          cfg_high[index]++;
        end else if (cfg_outputs[index] !== 1'b0) begin
          fail($sformatf("%s is %b", cfg_name(index), cfg_outputs[index]));
        end
      end
    end
  end

  // Unknown start, seen before the first clock edge
  initial begin
    int unknown;
    #0.01;
    unknown = 0;
    for (int index = 0; index < CORE_OUTPUTS; index++) begin
      unknown += (core_outputs[index] !== 1'b0 && core_outputs[index] !== 1'b1);
    end
    for (int index = 0; index < MC_OUTPUTS; index++) begin
      unknown += (mc_outputs[index] !== 1'b0 && mc_outputs[index] !== 1'b1);
    end
    for (int index = 0; index < CFG_OUTPUTS; index++) begin
      unknown += (cfg_outputs[index] !== 1'b0 && cfg_outputs[index] !== 1'b1);
    end
    $display("XCHECK unknown at start %0d of %0d", unknown, CORE_OUTPUTS + MC_OUTPUTS + CFG_OUTPUTS);
  end

  // Memory controller: one credit per command, flush handshake
  int credit_bank [64];
  int credit_head = 0;
  int credit_tail = 0;
  int flush_wait = 0;
  int commands = 0;

  always @(posedge mc_clk) begin
    if (pim_cmd_valid === 1'b1) begin
      credit_bank[credit_tail % 64] = pim_cmd[55:51];
      credit_tail++;
      commands++;
    end
    if (pim_flush_req === 1'b1) begin
      credit_head = credit_tail;
    end
    #(DRIVE_DELAY);
    pim_credit_valid = 1'b0;
    if (pim_flush_req === 1'b1 && !pim_flush_ack) begin
      flush_wait++;
      if (flush_wait == 3) begin
        pim_flush_ack = 1'b1;
        flush_wait = 0;
      end
    end else if (pim_flush_req === 1'b0 && pim_flush_ack) begin
      pim_flush_ack = 1'b0;
    end else if (!pim_flush_ack && credit_head != credit_tail) begin
      pim_credit_valid = 1'b1;
      pim_credit_bank = 5'(credit_bank[credit_head % 64]);
      credit_head++;
    end
  end

  // Host: conflict-free reads while the stream is on, and an answer to each snoop
  // A read is offered in two cycles of three, and hostrd_ready is low four cycles in forty.
  bit stream_on = 0;
  int stream_cycle = 0;
  int reads_sent = 0;
  int reads_left = 0;
  int snoops = 0;

  always @(posedge core_clk) begin
    stream_cycle++;
    if (m2s_req_valid && m2s_req_ready === 1'b1) begin
      reads_sent++;
    end
    if (hostrd_valid === 1'b1 && hostrd_ready) begin
      reads_left++;
    end
    #(DRIVE_DELAY);
    if (core_rst_n !== 1'b1) begin
      m2s_req_valid = 1'b0;
    end else if (!m2s_req_valid || m2s_req_ready === 1'b1) begin
      m2s_req_valid = stream_on && (stream_cycle % 3 != 0);
      m2s_req_addr = 46'h10_0000 + 46'(reads_sent);
      m2s_req_tag = 16'(reads_sent);
    end
    hostrd_ready = (stream_cycle % 40) >= 4;
  end

  always @(posedge core_clk) begin
    if (bisnp_valid === 1'b1) begin
      snoops++;
      repeat (6) @(posedge core_clk);
      #(DRIVE_DELAY);
      birsp_tag = bisnp_tag;
      birsp_valid = 1'b1;
      @(posedge core_clk);
      while (birsp_ready !== 1'b1) begin
        @(posedge core_clk);
      end
      #(DRIVE_DELAY);
      birsp_valid = 1'b0;
    end
  end

  // Completions
  int completions = 0;
  logic [33:0] last_completion;

  always @(posedge core_clk) begin
    if (cpl_valid === 1'b1 && cpl_ready) begin
      completions++;
      last_completion = cpl_data;
    end
  end

  // Firmware
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
    int cycles;
    bit address_taken;
    bit data_taken;
    @(posedge cfg_clk);
    #(DRIVE_DELAY);
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    address_taken = 0;
    data_taken = 0;
    cycles = 0;
    while (!(address_taken && data_taken) && cycles < TIMEOUT) begin
      @(posedge cfg_clk);
      address_taken = address_taken || s_axil_awready === 1'b1;
      data_taken = data_taken || s_axil_wready === 1'b1;
      #(DRIVE_DELAY);
      s_axil_awvalid = !address_taken;
      s_axil_wvalid = !data_taken;
      cycles++;
    end
    while (s_axil_bvalid !== 1'b1 && cycles < TIMEOUT) begin
      @(posedge cfg_clk);
      cycles++;
    end
    if (cycles >= TIMEOUT) begin
      fail($sformatf("no response to the write of %h", address));
    end
    @(posedge cfg_clk);
    #(DRIVE_DELAY);
    s_axil_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
    int cycles;
    @(posedge cfg_clk);
    #(DRIVE_DELAY);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      cycles++;
    end while (s_axil_arready !== 1'b1 && cycles < TIMEOUT);
    #(DRIVE_DELAY);
    s_axil_arvalid = 1'b0;
    while (s_axil_rvalid !== 1'b1 && cycles < TIMEOUT) begin
      @(posedge cfg_clk);
      cycles++;
    end
    if (cycles >= TIMEOUT) begin
      fail($sformatf("no data for the read of %h", address));
    end
    data = s_axil_rdata;
    #(DRIVE_DELAY);
    s_axil_rready = 1'b0;
  endtask

  task automatic wait_mc_ready();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      axi_read(STATUS, status);
      polls++;
    end while (status[1] !== 1'b1 && polls < 100);
    if (status[1] !== 1'b1) begin
      fail("STATUS.mc_ready never set");
    end
  endtask

  // One-line region on one page; the firmware answers its translation miss
  task automatic region(input logic [15:0] id, input logic [45:0] line, input logic [4:0] bank);
    logic [31:0] miss;
    int cycles;
    int completed;
    completed = completions;
    @(posedge core_clk);
    #(DRIVE_DELAY);
    desc_data = '0;
    desc_data[7:0] = 8'h5A;
    desc_data[31:16] = id;
    desc_data[77:32] = line;
    desc_data[97:80] = 18'h1234;
    desc_valid = 1'b1;
    cycles = 0;
    do begin
      @(posedge core_clk);
      cycles++;
    end while (desc_ready !== 1'b1 && cycles < TIMEOUT);
    #(DRIVE_DELAY);
    desc_valid = 1'b0;
    cycles = 0;
    do begin
      axi_read(MISS_PAGE_HI, miss);
      cycles++;
    end while (miss[31] !== 1'b1 && cycles < 100);
    axi_write(REFILL, {9'h0, bank, 18'(line >> 7)});
    axi_write(REFILL_COMMIT, 32'h1);
    cycles = 0;
    while (completions == completed && cycles < TIMEOUT) begin
      @(posedge core_clk);
      cycles++;
    end
    if (completions == completed) begin
      fail($sformatf("no completion for descriptor %0d", id));
    end else if (last_completion !== {16'd3, 2'd0, id}) begin
      fail($sformatf("completion %h for descriptor %0d", last_completion, id));
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Sequence
  initial begin
    logic [31:0] data;
    $display("XCHECK begin");
    for (int index = 0; index < CORE_OUTPUTS; index++) begin
      $display("XCHECK output %s core_clk", core_name(index));
    end
    for (int index = 0; index < MC_OUTPUTS; index++) begin
      $display("XCHECK output %s mc_clk", mc_name(index));
    end
    for (int index = 0; index < CFG_OUTPUTS; index++) begin
      $display("XCHECK output %s cfg_clk", cfg_name(index));
    end

    // Power-on: every reset at its minimum length
    core_rst_n = 1'b0;
    mc_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    mc_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    wait_mc_ready();
    axi_read(ID, data);
    if (data !== 32'h5043_4501) begin
      fail($sformatf("ID reads %h", data));
    end
    axi_write(CONTROL, 32'h1);
    stream_on = 1;
    region(16'd1, 46'h1000, 5'd3);
    idle(200);

    // Each reset alone at its minimum length, with reads passing
    core_rst_n = 1'b0;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    wait_mc_ready();
    region(16'd2, 46'h2081, 5'd17);
    idle(200);

    mc_rst_n = 1'b0;
    #(RESET_LENGTH);
    mc_rst_n = 1'b1;
    wait_mc_ready();
    idle(200);

    cfg_rst_n = 1'b0;
    #(RESET_LENGTH);
    cfg_rst_n = 1'b1;
    axi_write(CONTROL, 32'h1);
    region(16'd3, 46'h3102, 5'd30);
    idle(200);
    stream_on = 0;
    idle(50);

    // Summary
    for (int index = 0; index < CORE_OUTPUTS; index++) begin
      $display("XCHECK high %s %0d of %0d", core_name(index), core_high[index], core_samples);
    end
    for (int index = 0; index < MC_OUTPUTS; index++) begin
      $display("XCHECK high %s %0d of %0d", mc_name(index), mc_high[index], mc_samples);
    end
    for (int index = 0; index < CFG_OUTPUTS; index++) begin
      $display("XCHECK high %s %0d of %0d", cfg_name(index), cfg_high[index], cfg_samples);
    end
    $display("XCHECK traffic reads %0d snoops %0d commands %0d completions %0d", reads_left, snoops, commands,
             completions);
    $display("XCHECK time %0.1f ns", $realtime);
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d unknown or missing values", failures);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(WATCHDOG);
    $display("XCHECK FAIL watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
