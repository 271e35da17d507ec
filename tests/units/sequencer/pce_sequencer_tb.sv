// Unit test of pce_sequencer: command order and fields per bank, queue room, abort and throughput
`timescale 1ns/1ps

module pce_sequencer_tb;
  import pce_pkg::*;

  localparam int DEPTH = 32;
  localparam int REGIONS = 400;

  logic             clock = 1'b0;
  logic             reset = 1'b1;
  logic             page_valid = 1'b0;
  logic             page_ready;
  logic [$clog2(DEPTH)-1:0] page_tag;
  logic [4:0]       page_bank;
  logic [17:0]      page_row;
  logic [6:0]       page_column;
  logic [7:0]       page_count;
  logic [7:0]       page_operation;
  logic [17:0]      page_immediate;
  logic [DEPTH-1:0] expand_enable = '0;
  logic             region_abort = 1'b0;
  logic             queue_write_valid;
  logic [4:0]       queue_write_bank;
  logic [63:0]      queue_write_command;
  logic [31:0]      queue_full;
  logic             sequencer_empty;

  pce_sequencer #(.TRACKER_DEPTH(DEPTH)) dut (.*);

  always #0.5 clock = ~clock;

  // Expected pages per bank, in FIFO order
  typedef struct {
    int tag;
    int row;
    int column;
    int count;
    int operation;
    int immediate;
  } page_record_t;

  page_record_t expected [32][$];
  int           emitted_in_page [32];
  int           region_pending [DEPTH];
  int           region_enable_at [DEPTH];
  bit           region_active [DEPTH];
  int           errors = 0;
  int           written = 0;
  int           cycle = 0;

  // Bank queue model with the flag rule of pce_bank_queues, drained round-robin like the issue unit
  int           occupancy [32];
  int           drain_percent = 100;
  int           drain_last = 0;
  bit           drain_all = 1'b1;

  always @(posedge clock) begin
    cycle <= cycle + 1;
  end

  always @(posedge clock) begin
    int drained;
    drained = -1;
    if (reset) begin
      for (int bank = 0; bank < 32; bank++) begin
        occupancy[bank] = 0;
      end
      queue_full <= '1;
    end else begin
      if (drain_all) begin
        for (int bank = 0; bank < 32; bank++) begin
          if (occupancy[bank] > 0) begin
            occupancy[bank]--;
          end
        end
      end else if ($urandom_range(99) < drain_percent) begin
        for (int step = 1; step <= 32; step++) begin
          if (drained < 0 && occupancy[(drain_last + step) % 32] > 0) begin
            drained = (drain_last + step) % 32;
          end
        end
        if (drained >= 0) begin
          occupancy[drained]--;
          drain_last = drained;
        end
      end
      for (int bank = 0; bank < 32; bank++) begin
        logic write_here;
        write_here = queue_write_valid && (queue_write_bank == 5'(bank));
        queue_full[bank] <= (occupancy[bank] + (write_here ? 1 : 0) >= 15);
        if (write_here) begin
          occupancy[bank]++;
          if (occupancy[bank] > 16) begin
            $error("bank %0d queue overflow", bank);
            errors++;
          end
        end
      end
    end
  end

  // Command checker
  always @(posedge clock) begin
    if (!reset && queue_write_valid) begin
      int bank;
      int kind;
      page_record_t page;
      bank = queue_write_bank;
      written <= written + 1;
      kind = queue_write_command[CMD_KIND_LSB +: 2];
      if (expected[bank].size() == 0) begin
        $error("bank %0d: command with no page expected", bank);
        errors++;
      end else begin
        page = expected[bank][0];
        if (queue_write_command[CMD_BANK_LSB +: 5] != 5'(bank)) begin
          $error("bank field %0d on bank %0d", queue_write_command[CMD_BANK_LSB +: 5], bank);
          errors++;
        end
        if (queue_write_command[CMD_TAG_LSB +: 6] != 6'(page.tag) || queue_write_command[CMD_ROW_LSB +: 18] != 18'(page.row)) begin
          $error("bank %0d: tag or row wrong", bank);
          errors++;
        end
        if (emitted_in_page[bank] == 0) begin
          if (kind != KIND_ACT || queue_write_command[31:0] != 0 || queue_write_command[32] != 0) begin
            $error("bank %0d: expected ACT, got %h", bank, queue_write_command);
            errors++;
          end
        end else if (emitted_in_page[bank] <= page.count) begin
          if (kind != KIND_PIM
              || queue_write_command[CMD_COLUMN_LSB +: 7] != 7'(page.column + emitted_in_page[bank] - 1)
              || queue_write_command[CMD_OPERATION_LSB +: 8] != 8'(page.operation)
              || queue_write_command[CMD_IMMEDIATE_LSB +: 18] != 18'(page.immediate)) begin
            $error("bank %0d: expected PIM %0d, got %h", bank, emitted_in_page[bank], queue_write_command);
            errors++;
          end
        end else begin
          if (kind != KIND_PRE || queue_write_command[32:0] != 0) begin
            $error("bank %0d: expected PRE, got %h", bank, queue_write_command);
            errors++;
          end
        end
        if (!expand_enable[page.tag]) begin
          $error("bank %0d: command of region %0d before its expand enable", bank, page.tag);
          errors++;
        end
        if (emitted_in_page[bank] == page.count + 1) begin
          emitted_in_page[bank] = 0;
          void'(expected[bank].pop_front());
          region_pending[page.tag]--;
        end else begin
          emitted_in_page[bank]++;
        end
      end
    end
  end

  // Regions: enable some cycles after their pages start, retire when all commands are out
  always @(posedge clock) begin
    if (!reset) begin
      for (int tag = 0; tag < DEPTH; tag++) begin
        if (region_active[tag] && cycle >= region_enable_at[tag]) begin
          expand_enable[tag] <= 1'b1;
        end
        if (region_active[tag] && expand_enable[tag] && region_pending[tag] == 0) begin
          expand_enable[tag] <= 1'b0;
          region_active[tag] = 1'b0;
        end
      end
    end
  end

  task automatic send_page(input int tag, input int bank, input int row, input int size, input int column,
                           input int operation, input int immediate);
    bit ready_seen;
    @(negedge clock);
    page_valid = 1'b1;
    page_tag = $bits(page_tag)'(tag);
    page_bank = 5'(bank);
    page_row = 18'(row);
    page_column = 7'(column);
    page_count = 8'(1 << size);
    page_operation = 8'(operation);
    page_immediate = 18'(immediate);
    do begin
      ready_seen = page_ready;
      @(posedge clock);
      if (!ready_seen) begin
        @(negedge clock);
      end
    end while (!ready_seen);
    expected[bank].push_back('{tag: tag, row: row, column: column, count: 1 << size, operation: operation,
                               immediate: immediate});
    #0.1;
    page_valid = 1'b0;
  endtask

  task automatic send_region(input int tag, input int delay, input bit spread);
    int pages;
    int size;
    int column;
    int operation;
    int immediate;
    int first_bank;
    pages = spread ? 1 + $urandom_range(15) : 1 + $urandom_range(3);
    size = $urandom_range(7);
    column = (size == 7) ? 0 : ($urandom_range(127) & ~((1 << size) - 1));
    operation = $urandom_range(255);
    immediate = $urandom_range(262143);
    first_bank = $urandom_range(31);
    region_pending[tag] = pages;
    region_enable_at[tag] = cycle + delay;
    region_active[tag] = 1'b1;
    for (int page = 0; page < pages; page++) begin
      int bank;
      bank = spread ? (first_bank + page) % 32 : $urandom_range(31);
      send_page(tag, bank, $urandom_range(262143), size, column, operation, immediate);
    end
  endtask

  task automatic wait_tag_free(input int tag);
    while (region_active[tag] || expand_enable[tag]) begin
      @(posedge clock);
    end
  endtask

  int start_cycle;
  int start_written;
  int tag_next = 0;

  initial begin
    for (int tag = 0; tag < DEPTH; tag++) begin
      region_pending[tag] = 0;
      region_enable_at[tag] = 0;
      region_active[tag] = 1'b0;
    end
    repeat (4) @(posedge clock);
    reset <= 1'b0;

    // Random regions, random enables, a slow and bursty drain
    drain_all = 1'b0;
    drain_percent = 70;
    for (int region = 0; region < REGIONS; region++) begin
      wait_tag_free(tag_next);
      send_region(tag_next, $urandom_range(60), 1'b0);
      tag_next = (tag_next + 1) % DEPTH;
      if ($urandom_range(3) == 0) begin
        repeat ($urandom_range(20)) @(posedge clock);
      end
    end
    for (int tag = 0; tag < DEPTH; tag++) begin
      wait_tag_free(tag);
    end
    repeat (5) @(posedge clock);
    if (!sequencer_empty) begin
      $error("sequencer not empty after all regions");
      errors++;
    end

    // Abort in the middle of expansion
    for (int region = 0; region < 6; region++) begin
      send_region(region, 0, 1'b1);
    end
    repeat (30) @(posedge clock);
    region_abort <= 1'b1;
    @(posedge clock);
    region_abort <= 1'b0;
    for (int bank = 0; bank < 32; bank++) begin
      expected[bank].delete();
      emitted_in_page[bank] = 0;
    end
    for (int tag = 0; tag < DEPTH; tag++) begin
      region_pending[tag] = 0;
      region_active[tag] = 1'b0;
      expand_enable[tag] <= 1'b0;
    end
    @(posedge clock);
    if (queue_write_valid) begin
      $error("write after abort");
      errors++;
    end
    repeat (3) @(posedge clock);
    if (!sequencer_empty) begin
      $error("sequencer not empty after abort");
      errors++;
    end
    repeat (20) @(posedge clock);

    // Throughput with every queue drained each cycle, then at the mc_clk share of core_clk
    drain_all = 1'b1;
    for (int pass = 0; pass < 2; pass++) begin
      for (int tag = 0; tag < DEPTH; tag++) begin
        wait_tag_free(tag);
      end
      if (pass == 1) begin
        drain_all = 1'b0;
        drain_percent = 89;
      end
      fork
        begin
          for (int tag = 0; tag < 8; tag++) begin
            send_region_large(tag);
          end
        end
        begin
          repeat (pass == 0 ? 300 : 4000) @(posedge clock);
          start_cycle = cycle;
          start_written = written;
          repeat (1000) @(posedge clock);
          $display("FIGURE sequencer_writes_per_kcycle_pass%0d %0d", pass, written - start_written);
          if (pass == 0 && written - start_written < 980) begin
            $error("sequencer write rate too low");
            errors++;
          end
          if (pass == 1 && written - start_written < 870) begin
            $error("sequencer write rate below the drain rate");
            errors++;
          end
        end
      join
    end
    for (int tag = 0; tag < DEPTH; tag++) begin
      wait_tag_free(tag);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // Large regions over all 32 banks, enabled at once
  task automatic send_region_large(input int tag);
    int operation;
    operation = $urandom_range(255);
    region_pending[tag] = 16;
    region_enable_at[tag] = cycle;
    region_active[tag] = 1'b1;
    for (int page = 0; page < 16; page++) begin
      send_page(tag, (tag * 16 + page) % 32, $urandom_range(262143), 7, 0, operation, tag);
    end
  endtask

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
