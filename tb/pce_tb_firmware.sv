// Firmware over AXI4-Lite: register access and the translation refill service
module pce_tb_firmware (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  output logic        s_axil_awvalid,
  input  logic        s_axil_awready,
  output logic [7:0]  s_axil_awaddr,
  output logic        s_axil_wvalid,
  input  logic        s_axil_wready,
  output logic [31:0] s_axil_wdata,
  output logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_bvalid,
  output logic        s_axil_bready,
  input  logic [1:0]  s_axil_bresp,
  output logic        s_axil_arvalid,
  input  logic        s_axil_arready,
  output logic [7:0]  s_axil_araddr,
  input  logic        s_axil_rvalid,
  output logic        s_axil_rready,
  input  logic [31:0] s_axil_rdata,
  input  logic [1:0]  s_axil_rresp
);

  import pce_tb_pkg::*;

  localparam logic [7:0] CONTROL = 8'h04;
  localparam logic [7:0] STATUS = 8'h08;
  localparam logic [7:0] TIMING0 = 8'h10;
  localparam logic [7:0] TIMING1 = 8'h14;
  localparam logic [7:0] TIMING_APPLY = 8'h18;
  localparam logic [7:0] MISS_PAGE_LO = 8'h20;
  localparam logic [7:0] MISS_PAGE_HI = 8'h24;
  localparam logic [7:0] REFILL = 8'h28;
  localparam logic [7:0] REFILL_COMMIT = 8'h2C;
  localparam logic [7:0] XLAT_FLUSH = 8'h30;

  localparam int TIMEOUT = 4000;

  bit busy = 0;
  bit service_enable = 0;
  bit service_idle = 1;
  int random_delays = 0;
  int refills = 0;
  logic [3:0] commit_strobe = 4'hF;
  int misses_by_page[logic [38:0]];
  realtime last_response_time = 0.0;

  initial begin
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = 4'hF;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = 1'b0;
  end

  task automatic acquire();
    while (busy) begin
      @(posedge cfg_clk);
    end
    busy = 1;
  endtask

  function automatic int pick_delay();
    if (random_delays == 0) begin
      return 0;
    end
    return int'($urandom % (random_delays + 1));
  endfunction

  function automatic logic [31:0] strobe_mask(logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  // What the hardware sees after a write's response
  function automatic void written(logic [7:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] lanes;
    lanes = strobe_mask(strobe);
    case ({address[7:2], 2'b00})
      CONTROL: begin
        if (strobe[0]) begin
          if (enable_set && !data[0]) begin
            enable_cleared_time = $realtime + 8.0 * core_period;
          end
          enable_set = data[0];
        end
      end
      TIMING0: timing0_register = int'((timing0_register & ~lanes) | (data & lanes));
      TIMING1: begin
        if (strobe[0]) begin
          timing1_register = {24'h0, data[7:0]};
        end
      end
      TIMING_APPLY: timers_sent();
      XLAT_FLUSH: cache_flush_answered();
      default: ;
    endcase
  endfunction

  // order 0: address and data together, 1: address first, 2: data first. Every input of the block
  // changes DRIVE_DELAY after the edge that decided it.
  task automatic write(input logic [7:0] address, input logic [31:0] data, input int order = 0,
                       input int response_delay = 0, input logic [3:0] strobe = 4'hF);
    int waited;
    bit address_done;
    bit data_done;
    bit address_taken;
    bit data_taken;
    bit response_taken;
    acquire();
    if ({address[7:2], 2'b00} == XLAT_FLUSH) begin
      cache_flush_started();
    end
    #(DRIVE_DELAY);
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_awvalid = (order != 2);
    s_axil_wvalid = (order != 1);
    address_done = 0;
    data_done = 0;
    waited = 0;
    while (!(address_done && data_done)) begin
      @(posedge cfg_clk);
      address_taken = s_axil_awvalid && s_axil_awready;
      data_taken = s_axil_wvalid && s_axil_wready;
      waited++;
      #(DRIVE_DELAY);
      if (address_taken) begin
        address_done = 1;
        s_axil_awvalid = 1'b0;
      end
      if (data_taken) begin
        data_done = 1;
        s_axil_wvalid = 1'b0;
      end
      if (order == 1 && !data_done && !s_axil_wvalid && (address_done || waited >= 3)) begin
        s_axil_wvalid = 1'b1;
      end
      if (order == 2 && !address_done && !s_axil_awvalid && (data_done || waited >= 3)) begin
        s_axil_awvalid = 1'b1;
      end
      if (waited > TIMEOUT) begin
        fail($sformatf("AXI write to %h not taken", address));
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        break;
      end
    end
    repeat (response_delay) @(posedge cfg_clk);
    #(DRIVE_DELAY);
    s_axil_bready = 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      response_taken = s_axil_bvalid;
      if (response_taken && s_axil_bresp != 2'b00) begin
        fail($sformatf("write to %h answered %0d", address, s_axil_bresp));
      end
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("no write response for %h", address));
        break;
      end
    end while (!response_taken);
    last_response_time = $realtime;
    written(address, data, strobe);
    if (verbose) begin
      say($sformatf("AXI write %h = %h, strobe %b", address, data, strobe));
    end
    #(DRIVE_DELAY);
    s_axil_bready = 1'b0;
    busy = 0;
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data, input int response_delay = 0);
    int waited;
    bit taken;
    acquire();
    #(DRIVE_DELAY);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      taken = s_axil_arready;
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("AXI read of %h not taken", address));
        break;
      end
    end while (!taken);
    #(DRIVE_DELAY);
    s_axil_arvalid = 1'b0;
    repeat (response_delay) @(posedge cfg_clk);
    #(DRIVE_DELAY);
    s_axil_rready = 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      taken = s_axil_rvalid;
      data = s_axil_rdata;
      if (taken && s_axil_rresp != 2'b00) begin
        fail($sformatf("read of %h answered %0d", address, s_axil_rresp));
      end
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("no read data for %h", address));
        break;
      end
    end while (!taken);
    if (verbose) begin
      say($sformatf("AXI read %h = %h", address, data));
    end
    #(DRIVE_DELAY);
    s_axil_rready = 1'b0;
    busy = 0;
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                 input string what);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, data, expected, mask));
    end
  endtask

  task automatic status(output logic [31:0] data);
    read(STATUS, data);
  endtask

  task automatic wait_mc_ready(input int limit = 3000);
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      read(STATUS, data);
      polls++;
      if (polls > limit) begin
        fail("STATUS.mc_ready never set");
        break;
      end
    end while (!data[1]);
  endtask

  task automatic pause_service();
    service_enable = 0;
    while (!service_idle) begin
      @(posedge cfg_clk);
    end
  endtask

  // Refill service: answer each miss from the page table, then wait for the miss to be taken
  initial begin
    logic [31:0] high;
    logic [31:0] low;
    logic [38:0] page;
    logic [31:0] refill;
    int polls;
    realtime poll_time;
    forever begin
      @(posedge cfg_clk);
      if (!service_enable) begin
        continue;
      end
      service_idle = 0;
      poll_time = $realtime;
      read(MISS_PAGE_HI, high);
      if (high[31] && service_enable) begin
        read(MISS_PAGE_LO, low);
        page = {high[6:0], low};
        // a core reset between the two reads discards the miss
        if (core_reset_time < poll_time) begin
          miss_seen(page);
          if (cache_holds(page)) begin
            fail($sformatf("miss on page %h, refilled with no flush, core reset or fifth page of its set since", page));
          end
        end
        if (misses_by_page.exists(page)) begin
          misses_by_page[page]++;
        end else begin
          misses_by_page[page] = 1;
        end
        if (page_bank.exists(page)) begin
          refill = {page_fault[page], 8'h0, 5'(page_bank[page]), 18'(page_row[page])};
        end else begin
          refill = 32'h8000_0000;
        end
        write(REFILL, refill, int'($urandom % 3));
        write(REFILL_COMMIT, 32'h1, 0, 0, commit_strobe);
        refills++;
        if (core_reset_time < poll_time) begin
          cache_refilled(page, refill[31]);
        end
        polls = 0;
        do begin
          read(MISS_PAGE_HI, high);
          if (high[31]) begin
            read(MISS_PAGE_LO, low);
          end
          polls++;
          if (polls > 500 && core_reset_time < poll_time) begin
            fail($sformatf("miss on page %h still pending after its refill", page));
            break;
          end
        end while (high[31] && {high[6:0], low} == page);
      end
      service_idle = 1;
      repeat (pick_delay()) @(posedge cfg_clk);
    end
  end

endmodule
