// Unit testbench of the tracker, read check and completion queue together
//
// Random host reads, regions and snoop responses against a small address space, with hostrd stalls and an mc_ready
// drop. Every read is checked against the regions that were active in its C2 cycle, every BISnp and expand bit against
// the reads that were ordered before the region, and every completion against what the region did.
module tb_tracker;
  import pce_pkg::*;

  parameter int DEPTH = 32;
  localparam int GAP_CYCLES = 10;
  localparam int RELEASE_BOUND = 1000;

  logic                             clock = 1'b0;
  logic                             reset = 1'b1;
  logic                             mc_ready;

  logic                             m2s_req_valid;
  logic                             m2s_req_ready;
  logic [LINE_WIDTH-1:0]            m2s_req_addr;
  logic [TAG_WIDTH-1:0]             m2s_req_tag;
  logic [OPCODE_WIDTH-1:0]          m2s_req_opcode;
  logic                             m2s_sent_valid;
  logic [TAG_WIDTH-1:0]             m2s_sent_tag;
  logic                             hostrd_valid;
  logic                             hostrd_ready;
  logic [LINE_WIDTH-1:0]            hostrd_addr;
  logic [TAG_WIDTH-1:0]             hostrd_tag;
  logic [OPCODE_WIDTH-1:0]          hostrd_opcode;

  logic                             alloc_valid;
  logic [1:0]                       alloc_status;
  logic [LINE_WIDTH-1:0]            alloc_base;
  logic [4:0]                       alloc_size;
  logic [15:0]                      alloc_id;
  logic [15:0]                      alloc_commands;
  logic                             alloc_ready;
  logic [$clog2(DEPTH)-1:0]         alloc_entry;

  logic                             bisnp_valid;
  logic                             bisnp_ready;
  logic [LINE_WIDTH-1:0]            bisnp_addr;
  logic [4:0]                       bisnp_size;
  logic [ENTRY_WIDTH:0]             bisnp_tag;
  logic                             birsp_valid;
  logic                             birsp_ready;
  logic [ENTRY_WIDTH:0]             birsp_tag;

  logic [DEPTH-1:0]                 expand_enable;
  logic                             region_abort;
  logic                             sequencer_empty;
  logic                             executed_valid;
  logic [ENTRY_WIDTH-1:0]           executed_tag;

  logic [DEPTH-1:0]                 region_valid;
  logic [DEPTH*LINE_WIDTH-1:0]      region_base;
  logic [DEPTH*MAX_SIZE-1:0]        region_mask;
  logic [DEPTH-1:0]                 region_retire;
  logic                             region_allocate;
  logic [DEPTH-1:0]                 allocate_vector;
  logic [LINE_WIDTH-1:0]            allocate_base;
  logic [MAX_SIZE-1:0]              allocate_mask;
  logic [DEPTH-1:0]                 region_blocked;

  logic                             completion_valid;
  logic [33:0]                      completion_data;
  logic                             completion_reserve;
  logic                             completion_slot_available;
  logic                             cpl_valid;
  logic                             cpl_ready;
  logic [33:0]                      cpl_data;

  logic                             generation_core;
  logic [7:0]                       allocated_regions;
  logic                             tracker_idle;
  logic                             read_check_idle;
  logic                             cpl_queue_idle;
  logic [15:0]                      stale_birsp_count;

  pce_read_check #(.TRACKER_DEPTH(DEPTH)) u_read_check (.*);
  pce_tracker #(.TRACKER_DEPTH(DEPTH)) u_tracker (.*, .generation_cfg(1'b0));
  pce_cpl_queue u_cpl_queue (.*);

  always #1 clock = ~clock;

  // Records
  typedef struct {
    int                    entry;
    logic [LINE_WIDTH-1:0] base;
    int                    size;
    int                    id;
    int                    commands;
    int                    allocated;
    int                    snoop_start;
    int                    snoop;
    int                    response;
    int                    expand;
    int                    retired;
    int                    executed;
    bit                    aborted;
    int                    aborted_at;
  } region_t;

  typedef struct {
    int id;
    int status;
    int commands;
  } completion_t;

  logic [LINE_WIDTH-1:0] read_address [int];
  int                    read_accept [int];
  int                    read_depart [int];
  region_t               regions [$];
  int                    entry_region [DEPTH];
  int                    to_deliver [DEPTH];
  completion_t           expected [$];
  int                    pending_response_tag [$];
  int                    pending_response_due [$];

  int  cycle;
  int  errors;
  int  next_tag;
  int  next_id;
  int  last_sent_tag;
  bit  sent_expected;
  bit  snoop_seen;
  int  snoop_start;
  logic [DEPTH-1:0] expand_seen;
  int  stale_injected;
  int  completions_seen;
  int  rejected_count;
  int  mc_ready_rise;

  // Test controls
  int  read_percent;
  int  reject_percent;
  int  read_span;
  int  alloc_percent;
  int  hostrd_percent;
  int  cpl_percent;
  bit  reads_high;
  bit  stop_traffic;
  bit  directed_pending;
  bit  targeted;
  logic [LINE_WIDTH-1:0] recent_address [8];
  bit  previous_mc_ready;
  bit  previous_sequencer_empty;
  int  mc_ready_fall;
  bit  hostrd_stall;
  bit  mc_down;
  bit  mc_down_now;
  bit  abort_on_done;
  int  abort_trigger;
  int  accepted_in_window;
  int  departed_in_window;
  bit  window_open;
  bit  cpl_window_open;
  int  cpl_in_window;
  int  cpl_writes_in_window;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endtask

  function automatic bit overlap(input logic [LINE_WIDTH-1:0] address, input logic [LINE_WIDTH-1:0] base,
                                 input int size);
    return (address >> size) == (base >> size);
  endfunction

  function automatic bit chance(input int percent);
    return $urandom_range(99) < percent;
  endfunction

  // Reads ordered before a region: accepted two or more cycles before its allocation cycle
  function automatic int last_before_departure(input int index, output bit missing);
    int latest;
    latest = -1;
    missing = 0;
    foreach (read_accept[tag]) begin
      if (read_accept[tag] <= regions[index].allocated - 2
          && overlap(read_address[tag], regions[index].base, regions[index].size)) begin
        if (read_depart[tag] < 0) begin
          missing = 1;
        end else if (read_depart[tag] > latest && read_depart[tag] >= read_accept[tag]) begin
          latest = read_depart[tag];
        end
      end
    end
    return latest;
  endfunction

  always @(posedge clock) begin
    if (reset) begin
      m2s_req_valid <= 1'b0;
      m2s_req_addr <= '0;
      m2s_req_tag <= '0;
      m2s_req_opcode <= '0;
      hostrd_ready <= 1'b0;
      alloc_valid <= 1'b0;
      alloc_status <= '0;
      alloc_base <= '0;
      alloc_size <= '0;
      alloc_id <= '0;
      alloc_commands <= '0;
      bisnp_ready <= 1'b0;
      birsp_valid <= 1'b0;
      birsp_tag <= '0;
      executed_valid <= 1'b0;
      executed_tag <= '0;
      cpl_ready <= 1'b0;
      mc_ready <= 1'b1;
      sequencer_empty <= 1'b1;
      expand_seen <= '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        entry_region[entry] = -1;
        to_deliver[entry] = 0;
      end
    end else begin
      // Host read accepted
      if (m2s_req_valid && m2s_req_ready) begin
        for (int slot = 7; slot > 0; slot--) begin
          recent_address[slot] = recent_address[slot - 1];
        end
        recent_address[0] = m2s_req_addr;
        read_address[int'(m2s_req_tag)] = m2s_req_addr;
        read_accept[int'(m2s_req_tag)] = cycle;
        read_depart[int'(m2s_req_tag)] = -1;
        if (window_open) begin
          accepted_in_window++;
        end
      end

      // Departure report from the previous cycle
      if (m2s_sent_valid != sent_expected) begin
        fail("m2s_sent_valid does not follow the hostrd transfer");
      end else if (m2s_sent_valid && int'(m2s_sent_tag) != last_sent_tag) begin
        fail($sformatf("m2s_sent_tag %0d, expected %0d", m2s_sent_tag, last_sent_tag));
      end
      sent_expected = 0;

      // Host read leaves
      if (hostrd_valid && hostrd_ready) begin
        int tag;
        int released;
        tag = int'(hostrd_tag);
        if (window_open) begin
          departed_in_window++;
        end
        if (!read_accept.exists(tag)) begin
          fail($sformatf("hostrd tag %0d was never accepted", tag));
        end else if (read_depart[tag] >= 0) begin
          fail($sformatf("hostrd tag %0d left twice", tag));
        end else if (hostrd_addr != read_address[tag]) begin
          fail($sformatf("hostrd tag %0d has the wrong address", tag));
        end else begin
          read_depart[tag] = cycle;
          released = read_accept[tag] + 2;
          // Regions compared in the read's C2 cycle must have retired
          foreach (regions[index]) begin
            if (regions[index].allocated <= read_accept[tag] + 1
                && (regions[index].retired < 0 || regions[index].retired >= read_accept[tag] + 3)
                && overlap(read_address[tag], regions[index].base, regions[index].size)) begin
              if (regions[index].retired < 0 || regions[index].retired >= cycle) begin
                fail($sformatf("read %0d left while region %0d (entry %0d) was active", tag, index,
                               regions[index].entry));
              end else if (regions[index].retired > released) begin
                released = regions[index].retired;
              end
            end
          end
        end
        // A read that nothing holds leaves within a bound, also while other reads pass every cycle
        if (read_depart[tag] == cycle && cycle - released > RELEASE_BOUND) begin
          fail($sformatf("read %0d left %0d cycles after it was free to go", tag, cycle - released));
        end
        sent_expected = 1;
        last_sent_tag = tag;
      end

      // Aborted regions
      if (!mc_ready) begin
        for (int entry = 0; entry < DEPTH; entry++) begin
          // A region whose commands have all executed is done, not aborted
          if (entry_region[entry] >= 0 && !region_retire[entry]) begin
            int index;
            int counted;
            index = entry_region[entry];
            counted = regions[index].executed - ((executed_valid && int'(executed_tag) == entry) ? 1 : 0);
            if ((regions[index].expand < 0 || counted != regions[index].commands) && !regions[index].aborted) begin
              regions[index].aborted = 1;
              regions[index].aborted_at = cycle;
            end
          end
          to_deliver[entry] = 0;
        end
      end

      // Allocation
      if (alloc_valid && alloc_ready) begin
        if (alloc_status == STATUS_DONE) begin
          region_t region;
          // Entry inside the depth
          if (int'(alloc_entry) >= DEPTH) begin
            fail($sformatf("entry %0d allocated, beyond the depth of %0d", alloc_entry, DEPTH));
          end
          if (entry_region[int'(alloc_entry)] >= 0) begin
            fail($sformatf("entry %0d allocated twice", alloc_entry));
          end
          region.entry = int'(alloc_entry);
          region.base = alloc_base;
          region.size = int'(alloc_size);
          region.id = int'(alloc_id);
          region.commands = int'(alloc_commands);
          region.allocated = cycle;
          region.snoop_start = -1;
          region.snoop = -1;
          region.response = -1;
          region.expand = -1;
          region.retired = -1;
          region.executed = 0;
          region.aborted = 0;
          region.aborted_at = -1;
          regions.push_back(region);
          entry_region[int'(alloc_entry)] = regions.size() - 1;
        end else begin
          expected.push_back('{id: int'(alloc_id), status: int'(alloc_status), commands: 0});
          rejected_count++;
        end
      end

      // Retirement
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (region_retire[entry]) begin
          int index;
          index = entry_region[entry];
          if (index < 0) begin
            fail($sformatf("entry %0d retired without a region", entry));
          end else begin
            regions[index].retired = cycle;
            if (!regions[index].aborted && regions[index].executed != regions[index].commands) begin
              fail($sformatf("region %0d retired after %0d of %0d commands", index, regions[index].executed,
                             regions[index].commands));
            end
            if (regions[index].aborted && !(previous_mc_ready && previous_sequencer_empty)) begin
              fail($sformatf("aborted region %0d retired before mc_ready and an empty sequencer", index));
            end
            if (regions[index].snoop >= 0 && regions[index].response < 0) begin
              fail($sformatf("region %0d retired before its BIRsp", index));
            end
            expected.push_back('{id: regions[index].id,
                                 status: regions[index].aborted ? int'(STATUS_ABORTED) : int'(STATUS_DONE),
                                 commands: regions[index].executed});
            entry_region[entry] = -1;
          end
        end
      end

      // BISnp
      if (bisnp_valid && !snoop_seen) begin
        snoop_seen = 1;
        snoop_start = cycle;
      end
      if (bisnp_valid && bisnp_ready) begin
        int entry;
        int index;
        bit missing;
        int latest;
        entry = int'(bisnp_tag[ENTRY_WIDTH-1:0]);
        index = entry_region[entry];
        snoop_seen = 0;
        if (bisnp_tag[ENTRY_WIDTH] != generation_core || generation_core != 1'b1) begin
          fail("BISnp generation bit");
        end
        if (index < 0) begin
          fail($sformatf("BISnp for free entry %0d", entry));
        end else begin
          if (regions[index].snoop >= 0) begin
            fail($sformatf("second BISnp for region %0d", index));
          end
          if (bisnp_addr != regions[index].base || int'(bisnp_size) != regions[index].size) begin
            fail($sformatf("BISnp of region %0d names the wrong block", index));
          end
          regions[index].snoop_start = snoop_start;
          regions[index].snoop = cycle;
          latest = last_before_departure(index, missing);
          if (missing) begin
            fail($sformatf("BISnp of region %0d before an older overlapping read left", index));
          end else if (latest >= 0 && latest + 1 >= snoop_start) begin
            fail($sformatf("BISnp of region %0d not after m2s_sent of cycle %0d", index, latest + 1));
          end
          pending_response_tag.push_back(int'(bisnp_tag));
          if (chance(10)) begin
            pending_response_due.push_back(cycle + $urandom_range(60, 200));
          end else begin
            pending_response_due.push_back(cycle + (chance(50) ? $urandom_range(0, 3) : $urandom_range(1, 40)));
          end
        end
      end

      // BIRsp
      if (birsp_valid && birsp_ready) begin
        if (birsp_tag[ENTRY_WIDTH] == generation_core) begin
          int index;
          index = entry_region[int'(birsp_tag[ENTRY_WIDTH-1:0])];
          if (index < 0) begin
            fail("BIRsp for a free entry");
          end else begin
            regions[index].response = cycle;
          end
        end
      end

      // Expand bits
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (expand_enable[entry] && !expand_seen[entry]) begin
          int index;
          bit missing;
          int latest;
          index = entry_region[entry];
          if (index < 0) begin
            fail($sformatf("expand_enable on free entry %0d", entry));
          end else begin
            regions[index].expand = cycle;
            latest = last_before_departure(index, missing);
            if (regions[index].response < 0 || regions[index].response >= cycle) begin
              fail($sformatf("region %0d expands before its BIRsp", index));
            end
            if (missing || (latest >= 0 && cycle - latest < GAP_CYCLES)) begin
              fail($sformatf("region %0d expands %0d cycles after its last older read (snoop %0d, response %0d)",
                             index, cycle - latest, regions[index].snoop - latest, regions[index].response - latest));
            end
            if (regions[index].aborted && regions[index].aborted_at < cycle) begin
              fail($sformatf("aborted region %0d expands", index));
            end
            to_deliver[entry] = regions[index].commands;
          end
        end
      end
      expand_seen <= expand_enable;

      // Completions, in the order they were written
      if (completion_valid && cpl_window_open) begin
        cpl_writes_in_window++;
      end
      if (cpl_valid && cpl_ready) begin
        completions_seen++;
        if (cpl_window_open) begin
          cpl_in_window++;
        end
        if (expected.size() == 0) begin
          fail("completion without a cause");
        end else begin
          completion_t head;
          head = expected.pop_front();
          if (int'(cpl_data[15:0]) != head.id || int'(cpl_data[17:16]) != head.status
              || int'(cpl_data[33:18]) != head.commands) begin
            fail($sformatf("completion %h, expected id %0d status %0d commands %0d", cpl_data, head.id,
                           head.status, head.commands));
          end
        end
      end

      // Next host read
      if (!m2s_req_valid || m2s_req_ready) begin
        if (!stop_traffic && chance(read_percent)) begin
          m2s_req_valid <= 1'b1;
          m2s_req_tag <= TAG_WIDTH'(next_tag);
          m2s_req_opcode <= OPCODE_WIDTH'($urandom_range(15));
          if (reads_high) begin
            m2s_req_addr <= {1'b1, 31'd0, 14'($urandom)};
          end else begin
            m2s_req_addr <= LINE_WIDTH'($urandom_range(read_span - 1));
          end
          next_tag++;
        end else begin
          m2s_req_valid <= 1'b0;
        end
      end
      hostrd_ready <= !hostrd_stall && chance(hostrd_percent);

      // Next descriptor
      if (!alloc_valid || alloc_ready) begin
        if (directed_pending) begin
          alloc_valid <= 1'b1;
          alloc_status <= STATUS_DONE;
          alloc_size <= 5'd11;
          alloc_base <= '0;
          alloc_id <= 16'(next_id);
          alloc_commands <= 16'd8;
          next_id++;
          directed_pending = 0;
        end else if (!stop_traffic && chance(alloc_percent)) begin
          int size;
          size = chance(70) ? $urandom_range(0, 7) : $urandom_range(8, 11);
          alloc_valid <= 1'b1;
          alloc_status <= !chance(reject_percent) ? STATUS_DONE : (chance(50) ? STATUS_FAULT : STATUS_REJECTED);
          alloc_size <= 5'(size);
          if (targeted && chance(70)) begin
            size = $urandom_range(0, 6);
            alloc_size <= 5'(size);
            if (hostrd_valid && chance(30)) begin
              alloc_base <= (hostrd_addr >> size) << size;
            end else begin
              alloc_base <= (recent_address[chance(50) ? 1 : $urandom_range(2, 7)] >> size) << size;
            end
          end else begin
            alloc_base <= (LINE_WIDTH'($urandom_range(16383)) >> size) << size;
          end
          alloc_id <= 16'(next_id);
          alloc_commands <= 16'($urandom_range(1, 40));
          next_id++;
        end else begin
          alloc_valid <= 1'b0;
        end
      end

      // CXL controller: snoop responses after a delay, and a stale one now and then
      bisnp_ready <= chance(70);
      if (!birsp_valid || birsp_ready) begin
        int due;
        birsp_valid <= 1'b0;
        due = -1;
        foreach (pending_response_due[index]) begin
          if (due < 0 && pending_response_due[index] <= cycle) begin
            due = index;
          end
        end
        if (due >= 0) begin
          birsp_valid <= 1'b1;
          birsp_tag <= (ENTRY_WIDTH + 1)'(pending_response_tag[due]);
          pending_response_tag.delete(due);
          pending_response_due.delete(due);
        end else if (!stop_traffic && chance(1)) begin
          birsp_valid <= 1'b1;
          birsp_tag <= {1'b0, ENTRY_WIDTH'($urandom_range(DEPTH - 1))};
          stale_injected++;
        end
      end

      // Memory controller: executed commands, one per cycle at most
      // With abort_on_done set, mc_ready falls in the cycle in which a region has just executed its last command.
      mc_down_now = mc_down || (abort_trigger >= 0 && cycle > abort_trigger && cycle <= abort_trigger + 20);
      executed_valid <= 1'b0;
      if (!mc_down_now && chance(60)) begin
        int start;
        start = $urandom_range(DEPTH - 1);
        for (int step = 0; step < DEPTH; step++) begin
          int entry;
          entry = (start + step) % DEPTH;
          if (to_deliver[entry] > 0) begin
            executed_valid <= 1'b1;
            executed_tag <= ENTRY_WIDTH'(entry);
            to_deliver[entry]--;
            regions[entry_region[entry]].executed++;
            if (to_deliver[entry] == 0 && abort_on_done) begin
              abort_on_done = 0;
              abort_trigger = cycle;
            end
            break;
          end
        end
      end
      previous_mc_ready = mc_ready;
      previous_sequencer_empty = sequencer_empty;
      if (mc_ready != !mc_down_now && !mc_down_now) begin
        mc_ready_rise = cycle;
      end
      if (mc_ready != !mc_down_now && mc_down_now) begin
        mc_ready_fall = cycle;
      end
      mc_ready <= !mc_down_now;
      sequencer_empty <= mc_down_now ? (cycle > mc_ready_fall + 5) : (cycle > mc_ready_rise + 6);
      cpl_ready <= chance(cpl_percent);
    end
    cycle++;
  end

  task automatic run(input int cycles);
    repeat (cycles) @(posedge clock);
  endtask

  // Stops new traffic, waits until everything has left and checks that it did
  task automatic drain(input int bound);
    int waited;
    stop_traffic = 1;
    hostrd_percent = 100;
    cpl_percent = 100;
    waited = 0;
    while (waited < bound && !(read_check_idle && tracker_idle && cpl_queue_idle && !m2s_req_valid
                               && !alloc_valid && expected.size() == 0)) begin
      run(1);
      waited++;
    end
    run(4);
    foreach (read_depart[tag]) begin
      if (read_depart[tag] < 0) begin
        fail($sformatf("read %0d never left", tag));
      end
    end
    foreach (regions[index]) begin
      if (regions[index].retired < 0) begin
        fail($sformatf("region %0d never retired", index));
      end
    end
    if (expected.size() != 0) begin
      fail($sformatf("%0d completions missing", expected.size()));
    end
    stop_traffic = 0;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    cycle = 0;
    errors = 0;
    next_tag = 0;
    next_id = 0;
    sent_expected = 0;
    snoop_seen = 0;
    stale_injected = 0;
    completions_seen = 0;
    rejected_count = 0;
    mc_ready_rise = -100;
    read_percent = 70;
    reject_percent = 10;
    read_span = 32768;
    alloc_percent = 8;
    hostrd_percent = 80;
    cpl_percent = 70;
    reads_high = 0;
    stop_traffic = 0;
    directed_pending = 0;
    targeted = 0;
    recent_address = '{default: '0};
    mc_ready_fall = -100;
    hostrd_stall = 0;
    mc_down = 0;
    abort_on_done = 0;
    abort_trigger = -1;
    window_open = 0;
    cpl_window_open = 0;
    cpl_in_window = 0;
    cpl_writes_in_window = 0;
    accepted_in_window = 0;
    departed_in_window = 0;

    run(4);
    reset = 1'b0;

    // Mixed traffic
    run(3000);

    $display("cycle %0d: %0d reads, %0d regions", cycle, next_tag, regions.size());

    // A region retiring with reads to it in every stage, then its entry taken again
    drain(20000);
    alloc_percent = 0;
    read_percent = 100;
    reads_high = 1;
    begin
      int first;
      first = regions.size();
      directed_pending = 1;
      while (regions.size() == first || regions[first].executed + 1 < regions[first].commands) begin
        run(1);
      end
      reads_high = 0;
      read_span = 2048;
      while (regions[first].retired < 0) begin
        run(1);
      end
      run(20);
      drain(400);
      directed_pending = 1;
      run(200);
    end
    drain(2000);
    read_percent = 70;
    read_span = 32768;
    alloc_percent = 8;
    hostrd_percent = 80;
    cpl_percent = 70;
    $display("cycle %0d: %0d reads, %0d regions", cycle, next_tag, regions.size());

    // hostrd stalled with reads arriving
    hostrd_stall = 1;
    run(40);
    hostrd_stall = 0;
    run(2000);

    $display("cycle %0d: %0d reads, %0d regions", cycle, next_tag, regions.size());

    // mc_ready drop in mid-traffic, then one just after a region's last command
    mc_down = 1;
    run(60);
    mc_down = 0;
    run(1500);
    abort_on_done = 1;
    run(1500);

    $display("cycle %0d: %0d reads, %0d regions", cycle, next_tag, regions.size());

    // Full rate: conflict-free reads every cycle while regions come and go elsewhere
    read_percent = 100;
    hostrd_percent = 100;
    reads_high = 1;
    run(200);

    // Reads still held from before keep their entries, and the rate holds once at most 12 are held
    begin
      int waited;
      waited = 0;
      while (waited < 20000 && $countones(u_read_check.hold_valid) > 12) begin
        run(1);
        waited++;
      end
    end
    window_open = 1;
    run(1000);
    window_open = 0;
    run(1500);
    $display("FIGURE read_checks_per_kcycle %0d", accepted_in_window);
    if (accepted_in_window != 1000 || departed_in_window != 1000) begin
      fail($sformatf("full rate: %0d accepted, %0d left in 1000 cycles", accepted_in_window, departed_in_window));
    end

    $display("cycle %0d: %0d reads, %0d regions", cycle, next_tag, regions.size());

    // Regions placed over the reads in flight, so that reads in every stage block them
    read_percent = 100;
    read_span = 32768;
    reads_high = 0;
    alloc_percent = 10;
    hostrd_percent = 30;
    cpl_percent = 10;
    targeted = 1;
    run(1500);
    mc_down = 1;
    run(20);
    mc_down = 0;
    run(1500);
    targeted = 0;
    $display("cycle %0d: %0d reads, %0d regions", cycle, next_tag, regions.size());

    // Completion bursts against a stalled cpl port
    alloc_percent = 100;
    reject_percent = 95;
    for (int burst = 0; burst < 12; burst++) begin
      alloc_percent = 100;
      cpl_percent = 0;
      run(60);
      alloc_percent = 30;
      cpl_percent = 100;
      run(150);
    end

    // A filled queue drains at one completion per cycle
    alloc_percent = 100;
    cpl_percent = 0;
    run(80);
    alloc_percent = 0;
    run(4);
    cpl_percent = 100;
    run(2);
    if (u_cpl_queue.stored < 45) begin
      fail($sformatf("only %0d completions stored for the drain check", u_cpl_queue.stored));
    end
    cpl_window_open = 1;
    run(40);
    cpl_window_open = 0;
    // Each completion written meanwhile takes the SRAM port for one cycle
    if (cpl_in_window + cpl_writes_in_window < 40) begin
      fail($sformatf("%0d completions in 40 cycles from a filled queue, %0d written", cpl_in_window,
                     cpl_writes_in_window));
    end
    reject_percent = 10;
    $display("cycle %0d: %0d reads, %0d regions", cycle, next_tag, regions.size());

    // Heavy conflicts
    read_percent = 100;
    read_span = 16384;
    reads_high = 0;
    alloc_percent = 40;
    hostrd_percent = 30;
    cpl_percent = 50;
    run(3000);

    $display("cycle %0d: %0d reads, %0d regions", cycle, next_tag, regions.size());

    drain(20000);

    if (int'(stale_birsp_count) != stale_injected) begin
      fail($sformatf("stale count %0d, injected %0d", stale_birsp_count, stale_injected));
    end
    $display("reads %0d, regions %0d, completion-only %0d, completions %0d, stale %0d", next_tag, regions.size(),
             rejected_count, completions_seen, stale_injected);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
