// Unit test of pce_xlat: checks, page walk, miss and refill, faults, flush, allocation and page stream
`timescale 1ns/1ps

module pce_xlat_tb;
  import pce_pkg::*;

  localparam int DEPTH = 32;
  localparam int TAG_BITS = $clog2(DEPTH);

  logic        clock = 1'b0;
  logic        reset = 1'b1;

  logic        descriptor_valid = 1'b0;
  logic        descriptor_take;
  logic [7:0]  descriptor_operation;
  logic [4:0]  descriptor_size;
  logic [15:0] descriptor_id;
  logic [45:0] descriptor_base;
  logic [17:0] descriptor_immediate;
  logic        alloc_valid;
  logic [1:0]  alloc_status;
  logic [45:0] alloc_base;
  logic [4:0]  alloc_size;
  logic [15:0] alloc_id;
  logic [15:0] alloc_commands;
  logic        alloc_ready = 1'b0;
  logic [TAG_BITS-1:0] alloc_entry = '0;
  logic        page_valid;
  logic        page_ready = 1'b0;
  logic [TAG_BITS-1:0] page_tag;
  logic [4:0]  page_bank;
  logic [17:0] page_row;
  logic [6:0]  page_column;
  logic [7:0]  page_count;
  logic [7:0]  page_operation;
  logic [17:0] page_immediate;
  logic        region_abort = 1'b0;
  logic        miss_pending;
  logic [38:0] miss_page;
  logic        refill_request = 1'b0;
  logic        refill_fault = 1'b0;
  logic [4:0]  refill_bank = '0;
  logic [17:0] refill_row = '0;
  logic        refill_done;
  logic        flush_request = 1'b0;
  logic        flush_done;
  logic        xlat_idle;

  pce_xlat #(.TRACKER_DEPTH(DEPTH)) dut (.*);

  always #0.5 clock = ~clock;

  // Mapping that firmware knows
  int epoch = 0;

  function automatic logic [63:0] mix(input logic [38:0] page);
    logic [63:0] value;
    value = ({25'b0, page} ^ (64'(epoch) << 40)) * 64'h9E37_79B9_7F4A_7C15;
    value = value ^ (value >> 29);
    return value;
  endfunction

  function automatic bit page_faults(input logic [38:0] page);
    return (mix(page)[40:34] == 7'd0);
  endfunction

  typedef struct {
    int          status;
    int          commands;
    int          id;
    logic [45:0] base;
    int          size;
    int          operation;
    int          immediate;
  } descriptor_record_t;

  descriptor_record_t sent [$];
  typedef struct {
    descriptor_record_t record;
    int                 pages;
    int                 page_index;
    logic [TAG_BITS-1:0] entry;
  } stream_record_t;

  stream_record_t     streams [$];
  bit                 streaming;
  int                 errors = 0;
  int                 allocations = 0;
  int                 status_count [4] = '{0, 0, 0, 0};
  int                 misses = 0;
  int                 ready_percent = 60;
  bit                 flushes_on = 1'b1;
  bit                 abort_pending = 1'b0;

  // Expected outcome of a descriptor
  function automatic descriptor_record_t expect_descriptor(input int size, input logic [45:0] base, input int id,
                                                           input int operation, input int immediate);
    descriptor_record_t record;
    int pages;
    record = '{status: 0, commands: 0, id: id, base: base, size: size, operation: operation, immediate: immediate};
    if (size > 11 || (base & ((46'd1 << size) - 1)) != 0) begin
      record.status = 3;
      return record;
    end
    pages = (size >= 7) ? (1 << (size - 7)) : 1;
    for (int page = 0; page < pages; page++) begin
      if (page_faults(base[45:7] + 39'(page))) begin
        record.status = 2;
        return record;
      end
    end
    record.commands = (size >= 7) ? pages * 130 : (1 << size) + 2;
    return record;
  endfunction

  // Tracker model
  always @(negedge clock) begin
    alloc_ready = alloc_valid && ($urandom_range(99) < ready_percent);
  end

  always @(posedge clock) begin
    if (!reset && alloc_valid && alloc_ready) begin
      descriptor_record_t record;
      if (streams.size() > 1) begin
        $error("allocation while two regions still stream");
        errors++;
      end
      if (sent.size() == 0) begin
        $error("allocation with no descriptor sent");
        errors++;
      end else begin
        record = sent.pop_front();
        if (alloc_status != 2'(record.status) || alloc_id != 16'(record.id) || alloc_base != record.base
            || alloc_size != 5'(record.size) || alloc_commands != 16'(record.commands)) begin
          $error("allocation: status %0d id %h commands %0d, expected status %0d id %h commands %0d",
                 alloc_status, alloc_id, alloc_commands, record.status, record.id, record.commands);
          errors++;
        end
        if (record.status == 0) begin
          streams.push_back('{record: record, pages: (record.size >= 7) ? (1 << (record.size - 7)) : 1,
                              page_index: 0, entry: alloc_entry});
        end
      end
      allocations++;
      status_count[alloc_status]++;
      alloc_entry <= alloc_entry + TAG_BITS'(1);
    end
  end

  // Sequencer model
  always @(negedge clock) begin
    page_ready = ($urandom_range(99) < ready_percent);
  end

  always @(posedge clock) begin
    if (!reset && page_valid && page_ready && !region_abort) begin
      logic [38:0] page;
      logic [63:0] mapping;
      if (streams.size() == 0) begin
        $error("page with no region streaming");
        errors++;
      end else begin
        page = streams[0].record.base[45:7] + 39'(streams[0].page_index);
        mapping = mix(page);
        if (page_tag != streams[0].entry || page_bank != mapping[4:0] || page_row != mapping[22:5]
            || page_operation != 8'(streams[0].record.operation)
            || page_immediate != 18'(streams[0].record.immediate)
            || page_count != ((streams[0].record.size >= 7) ? 8'd128 : 8'(1 << streams[0].record.size))
            || page_column != ((streams[0].record.size >= 7) ? 7'd0 : streams[0].record.base[6:0])) begin
          $error("page %0d of region %0d wrong", streams[0].page_index, streams[0].entry);
          errors++;
        end
        streams[0].page_index++;
        if (streams[0].page_index == streams[0].pages) begin
          void'(streams.pop_front());
        end
      end
    end
    if (!reset && region_abort) begin
      streams.delete();
    end
    streaming = (streams.size() != 0);
  end

  // Firmware: answers each miss from the mapping, faulting some pages
  initial begin
    forever begin
      @(negedge clock);
      if (miss_pending && !refill_request && !refill_done) begin
        logic [63:0] mapping;
        repeat ($urandom_range(12)) @(negedge clock);
        misses++;
        mapping = mix(miss_page);
        refill_fault = page_faults(miss_page);
        refill_bank = mapping[4:0];
        refill_row = mapping[22:5];
        @(negedge clock);
        refill_request = 1'b1;
        while (!refill_done) @(negedge clock);
        refill_request = 1'b0;
        while (refill_done) @(negedge clock);
      end
    end
  end

  // Flushes at random
  initial begin
    forever begin
      repeat (50 + $urandom_range(400)) @(negedge clock);
      if (flushes_on) begin
        flush_request = 1'b1;
        while (!flush_done) @(negedge clock);
        flush_request = 1'b0;
        while (flush_done) @(negedge clock);
      end
    end
  end

  task automatic send_descriptor(input int size, input logic [45:0] base);
    bit taken;
    int id;
    int operation;
    int immediate;
    id = $urandom_range(65535);
    operation = $urandom_range(255);
    immediate = $urandom_range(262143);
    @(negedge clock);
    descriptor_valid = 1'b1;
    descriptor_size = 5'(size);
    descriptor_base = base;
    descriptor_id = 16'(id);
    descriptor_operation = 8'(operation);
    descriptor_immediate = 18'(immediate);
    do begin
      taken = descriptor_take;
      @(posedge clock);
      if (!taken) begin
        @(negedge clock);
      end
    end while (!taken);
    sent.push_back(expect_descriptor(size, base, id, operation, immediate));
    #0.1;
    descriptor_valid = 1'b0;
  endtask

  function automatic logic [45:0] random_base(input int size, input int page_pool);
    logic [45:0] base;
    base = {7'b0, 39'($urandom_range(page_pool - 1)) << 7} | 46'($urandom_range(127));
    base[45:40] = 6'($urandom_range(3));
    if ($urandom_range(15) != 0) begin
      base = base & ~((46'd1 << size) - 1);
    end
    return base;
  endfunction

  task automatic drain;
    while (sent.size() != 0 || streaming || !xlat_idle || miss_pending) begin
      @(posedge clock);
    end
  endtask

  int misses_before;
  int pool [4];
  int pool_count;

  initial begin
    repeat (4) @(posedge clock);
    reset <= 1'b0;

    // Random descriptors over a pool that overflows the cache
    for (int index = 0; index < 600; index++) begin
      int size;
      size = $urandom_range(13);
      send_descriptor(size, random_base(size, 4096));
      if ($urandom_range(7) == 0) begin
        repeat ($urandom_range(30)) @(posedge clock);
      end
    end
    drain();

    // Four regions on the same 16 sets, cached first, then flushed with a new mapping: every page misses exactly once
    flushes_on = 1'b0;
    repeat (600) @(posedge clock);
    pool_count = 0;
    for (int region = 0; region < 1024 && pool_count < 4; region = region + 16) begin
      bit faults;
      faults = 1'b0;
      for (int page = 0; page < 16; page++) begin
        faults = faults | page_faults(39'(region * 16 + page));
      end
      if (!faults) begin
        pool[pool_count] = region;
        pool_count++;
      end
    end
    for (int index = 0; index < 4; index++) begin
      send_descriptor(11, 46'(pool[index]) << 11);
    end
    drain();
    flush_request = 1'b1;
    while (!flush_done) @(negedge clock);
    flush_request = 1'b0;
    while (flush_done) @(negedge clock);
    epoch = 1;
    misses_before = misses;
    ready_percent = 100;
    for (int index = 0; index < 300; index++) begin
      send_descriptor(11, 46'(pool[$urandom_range(3)]) << 11);
    end
    drain();
    $display("misses for 64 pages used 300 times: %0d", misses - misses_before);
    if (misses - misses_before != 64) begin
      $error("expected exactly one miss for each of the 64 pages");
      errors++;
    end

    // Abort while a region streams its pages
    ready_percent = 30;
    send_descriptor(11, 46'h1000);
    while (!streaming) @(posedge clock);
    repeat (3) @(posedge clock);
    @(negedge clock);
    region_abort = 1'b1;
    @(negedge clock);
    region_abort = 1'b0;
    repeat (20) @(posedge clock);
    if (page_valid) begin
      $error("pages sent after region_abort");
      errors++;
    end
    send_descriptor(8, 46'h2000);
    drain();

    if (errors == 0 && allocations > 0) begin
      $display("allocations %0d (done %0d, fault %0d, rejected %0d), misses %0d", allocations, status_count[0],
               status_count[2], status_count[3], misses);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #400000;
    $display("BENCH FAIL watchdog: sent %0d streaming %0d idle %0d miss %0d", sent.size(), streaming, xlat_idle, miss_pending);
    $finish;
  end

endmodule
