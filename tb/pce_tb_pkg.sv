// Case data, scoreboard and the checks that span more than one port
package pce_tb_pkg;

  localparam int BANKS = 32;

  localparam int DESC_WAITING = 0;
  localparam int DESC_SUBMITTED = 1;
  localparam int DESC_COMPLETED = 2;
  localparam int DESC_DISCARDED = 3;

  localparam int KIND_ACT = 0;
  localparam int KIND_PIM = 1;
  localparam int KIND_PRE = 2;

  localparam logic [63:0] TAG_MASK = 64'h03FF_FFFF_FFFF_FFFF;

  // Inputs of the block change this long after the clock edge, because its clocks pass through the clock
  // controllers and muxes and reach its registers a few simulation steps after the bench sees the edge
  localparam realtime DRIVE_DELAY = 0.05;

  // Run state
  int errors = 0;
  int error_limit = 40;
  realtime core_period = 1.111;
  realtime mc_period = 1.25;
  string test_name = "";
  bit verbose = 0;

  // Set while the block is in test mode: the port models and the port rules stand aside
  bit scan_test = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit) begin
      $display("%0.3f ns CHECK FAILED: %s", $realtime, message);
    end
  endfunction

  function automatic void say(string message);
    $display("%0.3f ns %s", $realtime, message);
  endfunction

  function automatic longint core_cycles(realtime from, realtime to);
    return longint'((to - from) / core_period);
  endfunction

  function automatic longint mc_cycles(realtime from, realtime to);
    return longint'((to - from) / mc_period);
  endfunction

  // Data model
  function automatic longint unsigned initial_data(logic [45:0] line);
    longint unsigned product;
    product = 64'(line) * 64'h9E3779B97F4A7C15;
    return product;
  endfunction

  function automatic longint unsigned pim_effect(logic [7:0] operation, logic [17:0] immediate);
    return 64'({operation, immediate}) + 64'd1;
  endfunction

  // Case data
  typedef class snoop_c;

  class descriptor_c;
    int index;
    logic [511:0] word;
    logic [15:0] ident;
    logic [45:0] base;
    int size;
    int status;
    int commands;
    int state;
    realtime submit_time;
    bit snooped;
    snoop_c snoop;
    bit started;
    int sent;
    int credits;
    bit all_credited;
    realtime last_credit_time;
    bit uncertain;
    bit skipped;
    bit partial;
    bit abort_pending;
    realtime last_command_time;
    int completed_status;
    int completed_commands;
    realtime completed_time;

    function bit overlaps(logic [45:0] line);
      if (size > 45) begin
        return 1'b1;
      end
      return (line >> size) == (base >> size);
    endfunction

    function bit holds_region();
      return status == 0 && size <= 11;
    endfunction
  endclass

  // One BISnp. Regions with the same base and size may snoop in any order, so a snoop is tied to its
  // descriptor by the region tag of its first command when more than one descriptor could own it.
  class snoop_c;
    logic [45:0] base;
    int size;
    int entry;
    int generation;
    realtime seen;
    int descriptor;
    bit birsp_done;
    realtime birsp_time;
    bit abort_pending;
    bit abort_released;
    realtime abort_release_time;
    bit discarded;
    bit has_read_left;
    realtime last_read_left;

    function bit overlaps(logic [45:0] line);
      return (line >> size) == (base >> size);
    endfunction
  endclass

  class sequence_c;
    int descriptor;
    logic [63:0] words[$];
  endclass

  class command_c;
    logic [63:0] word;
    int descriptor;
    int bank;
    int kind;
    realtime arrival;
    bit executed;
    realtime executed_time;
  endclass

  class read_c;
    logic [45:0] line;
    logic [15:0] tag;
    logic [3:0] opcode;
    realtime accepted;
    int epoch;
    bit clean;
    bit left;
    realtime left_time;
    bit reported;
    bit executed;
    bit delivered;
    bit discarded;
    snoop_c waits[$];
    int stuck;
    longint unsigned data;
  endclass

  class delivery_c;
    read_c read;
    longint unsigned data;
    realtime due;
  endclass

  descriptor_c descriptors[$];
  int descriptor_by_ident[int];
  snoop_c snoops[$];
  sequence_c bank_sequences[BANKS][$];
  longint unsigned expected_memory[logic [45:0]];
  int register_offset[$];
  int register_reset[$];
  int register_writable[$];
  logic [38:0] free_page = 39'h8000;
  int case_note[string];

  // Firmware page table and the memory controller's map back from bank and row
  int page_bank[logic [38:0]];
  int page_row[logic [38:0]];
  bit page_fault[logic [38:0]];
  logic [38:0] physical_page[logic [22:0]];
  int remap_before[$];
  logic [38:0] remap_page[$];
  int remap_bank[$];
  int remap_row[$];
  bit remap_fault[$];

  function automatic void map_page(logic [38:0] page, int bank, int row, bit fault);
    page_bank[page] = bank;
    page_row[page] = row;
    page_fault[page] = fault;
    if (!fault) begin
      physical_page[{5'(bank), 18'(row)}] = page;
    end
  endfunction

  function automatic void apply_remaps(int next_index);
    for (int index = 0; index < remap_before.size(); index++) begin
      if (remap_before[index] == next_index) begin
        map_page(remap_page[index], remap_bank[index], remap_row[index], remap_fault[index]);
      end
    end
  endfunction

  // Translation cache as firmware sees it. A refill takes an invalid way, so one into a set with fewer than four
  // known mappings evicts none of them; a fifth page or a refill during a flush may evict any. A fault installs
  // nothing. XLAT_FLUSH and a core reset empty the cache.
  localparam int CACHE_WAYS = 4;
  typedef logic [38:0] page_list_t[$];
  page_list_t cache_resident[int];
  bit cache_unknown[int];
  realtime cache_flush_until = 0.0;

  function automatic void cache_flush_started();
    cache_resident.delete();
    cache_unknown.delete();
    cache_flush_until = 1.0e30;
  endfunction

  // Refills committed until the flush has surely acted may be undone by it, or land after it
  function automatic void cache_flush_answered();
    cache_flush_until = $realtime + 8.0 * 2.0 * core_period;
  endfunction

  function automatic void cache_reset();
    cache_resident.delete();
    cache_unknown.delete();
  endfunction

  function automatic bit cache_holds(logic [38:0] page);
    page_list_t pages;
    if (!cache_resident.exists(int'(page[7:0]))) begin
      return 1'b0;
    end
    pages = cache_resident[int'(page[7:0])];
    foreach (pages[index]) begin
      if (pages[index] == page) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void cache_refilled(logic [38:0] page, bit fault);
    int set;
    set = int'(page[7:0]);
    if (!cache_resident.exists(set)) begin
      cache_resident[set] = {};
    end
    if (fault) begin
      return;
    end
    if ($realtime < cache_flush_until || cache_unknown.exists(set) || cache_resident[set].size() >= CACHE_WAYS) begin
      cache_resident[set] = {};
      cache_unknown[set] = 1'b1;
      if ($realtime < cache_flush_until) begin
        return;
      end
    end
    cache_resident[set].push_back(page);
  endfunction

  // Memory controller's address map: firmware's table, else a fixed spread of rows above the table's
  function automatic void line_location(logic [45:0] line, output int bank, output int row);
    logic [38:0] page;
    page = line[45:7];
    if (page_bank.exists(page) && !page_fault[page]) begin
      bank = page_bank[page];
      row = page_row[page];
    end else begin
      bank = int'(page[4:0]);
      row = int'({1'b1, page[21:5]});
    end
  endfunction

  function automatic bit command_line(logic [63:0] word, output logic [45:0] line);
    logic [22:0] physical;
    physical = {word[55:51], word[50:33]};
    if (!physical_page.exists(physical)) begin
      return 1'b0;
    end
    line = {physical_page[physical], word[32:26]};
    return 1'b1;
  endfunction

  // Index of a descriptor that the case file names in a note; a missing note fails the run
  function automatic int case_index(string name);
    if (!case_note.exists(name)) begin
      fail($sformatf("the case file has no note %s", name));
      return -1;
    end
    return case_note[name];
  endfunction

  function automatic void load_case(string path);
    int handle;
    string text;
    string keyword;
    int count;
    sequence_c current;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open case file %s", path));
      return;
    end
    current = null;
    while (!$feof(handle)) begin
      text = "";
      count = $fgets(text, handle);
      if (count <= 0) begin
        continue;
      end
      keyword = "";
      count = $sscanf(text, "%s", keyword);
      if (count != 1 || keyword.substr(0, 1) == "//") begin
        continue;
      end
      if (keyword == "cmd") begin
        logic [63:0] word;
        count = $sscanf(text, "cmd %h", word);
        current.words.push_back(word);
      end else if (keyword == "seq") begin
        int bank;
        int index;
        int length;
        count = $sscanf(text, "seq %d %d %d", bank, index, length);
        current = new;
        current.descriptor = index;
        bank_sequences[bank].push_back(current);
      end else if (keyword == "desc") begin
        int index;
        logic [511:0] word;
        descriptor_c descriptor;
        count = $sscanf(text, "desc %d %h", index, word);
        descriptor = new;
        descriptor.index = index;
        descriptor.word = word;
        descriptor.state = DESC_WAITING;
        descriptors.push_back(descriptor);
      end else if (keyword == "expect") begin
        int index;
        int ident;
        int status;
        int commands;
        logic [45:0] base;
        int size;
        count = $sscanf(text, "expect %d %h %d %d %h %d", index, ident, status, commands, base, size);
        descriptors[index].ident = 16'(ident);
        descriptors[index].status = status;
        descriptors[index].commands = commands;
        descriptors[index].base = base;
        descriptors[index].size = size;
        descriptor_by_ident[ident] = index;
      end else if (keyword == "mem") begin
        logic [45:0] line;
        longint unsigned value;
        count = $sscanf(text, "mem %h %h", line, value);
        expected_memory[line] = value;
      end else if (keyword == "page") begin
        logic [38:0] page;
        int bank;
        int row;
        int fault;
        count = $sscanf(text, "page %h %d %h %d", page, bank, row, fault);
        map_page(page, bank, row, fault != 0);
      end else if (keyword == "remap") begin
        int next_index;
        logic [38:0] page;
        int bank;
        int row;
        int fault;
        count = $sscanf(text, "remap %d %h %d %h %d", next_index, page, bank, row, fault);
        remap_before.push_back(next_index);
        remap_page.push_back(page);
        remap_bank.push_back(bank);
        remap_row.push_back(row);
        remap_fault.push_back(fault != 0);
        physical_page[{5'(bank), 18'(row)}] = page;
      end else if (keyword == "reg") begin
        int offset;
        int reset;
        int writable;
        count = $sscanf(text, "reg %h %h %h", offset, reset, writable);
        register_offset.push_back(offset);
        register_reset.push_back(reset);
        register_writable.push_back(writable);
      end else if (keyword == "note") begin
        string name;
        logic [63:0] value;
        count = $sscanf(text, "note %s %h", name, value);
        case_note[name] = int'(value);
        if (name == "free_page") begin
          free_page = 39'(value);
        end
      end
    end
    $fclose(handle);
    say($sformatf("case %s: %0d descriptors", path, descriptors.size()));
  endfunction

  // Timers: what the issue unit may use, lowered during a change
  int timing0_register = 32'h180D1A0D;
  int timing1_register = 32'h00000002;
  int timer_in_use[5] = '{13, 26, 13, 24, 2};
  int timer_floor[5] = '{13, 26, 13, 24, 2};
  realtime timer_settle = 0.0;

  function automatic void timers_sent();
    int next[5];
    next[0] = timing0_register[7:0];
    next[1] = timing0_register[15:8];
    next[2] = timing0_register[23:16];
    next[3] = timing0_register[31:24];
    next[4] = timing1_register[7:0];
    for (int index = 0; index < 5; index++) begin
      if (next[index] == 0) begin
        next[index] = 1;
      end
      timer_floor[index] = (next[index] < timer_in_use[index]) ? next[index] : timer_in_use[index];
      timer_in_use[index] = next[index];
    end
    timer_settle = $realtime + 200.0;
  endfunction

  function automatic int timer(int index);
    if ($realtime > timer_settle) begin
      return timer_in_use[index];
    end
    return timer_floor[index];
  endfunction

  // Control register as seen by the hardware
  bit enable_set = 0;
  realtime enable_cleared_time = 0.0;

  // Generation and stale responses
  int generation = -1;
  int stale_sent = 0;
  int aborted_birsp = 0;
  bit stale_exact = 1;

  // Reset and flush bookkeeping
  int core_epoch = 0;
  bit flush_expected = 0;
  bit flush_active = 0;
  realtime flush_start_time = 0.0;
  realtime flush_done_time = 0.0;
  int flushes = 0;
  int aborted_seen = 0;
  int discarded_seen = 0;
  bit core_in_reset = 0;
  bit mc_in_reset = 0;
  bit cfg_in_reset = 0;

  // Events of a domain count only once its first reset has been released
  bit core_started = 0;
  bit mc_started = 0;
  bit cfg_started = 0;
  realtime command_grace_until = 0.0;
  realtime core_reset_time = -100.0;
  realtime mc_reset_time = -100.0;
  realtime cfg_reset_time = -100.0;
  int unattached_credits = 0;
  bit mc_abort_window = 0;

  // Per-bank stream state
  int bank_position[BANKS] = '{default: 0};
  int bank_word[BANKS] = '{default: 0};
  bit bank_resync[BANKS] = '{default: 1'b0};
  command_c bank_pending_act[BANKS];
  int bank_unexecuted[BANKS] = '{default: 0};
  bit bank_timers_valid[BANKS] = '{default: 1'b0};
  realtime bank_last_act[BANKS] = '{default: 0.0};
  realtime bank_last_pre[BANKS] = '{default: 0.0};
  realtime bank_last_pim[BANKS] = '{default: 0.0};
  bit bank_has_pre[BANKS] = '{default: 1'b0};
  int bank_act_to_pim[BANKS] = '{default: 0};
  int commands_seen = 0;
  int retire_order[$];

  // Reads
  read_c reads_inside[logic [15:0]];
  read_c reads_undelivered[logic [15:0]];
  read_c sent_expected[$];
  read_c recent_left[$];
  delivery_c deliveries[$];
  longint unsigned host_cache[logic [45:0]];
  longint unsigned memory[logic [45:0]];
  realtime last_hostrd_stall = 0.0;
  int reads_accepted = 0;
  int reads_left = 0;
  int completions_seen = 0;
  int clean_reads_timed = 0;
  int timer_gaps_checked = 0;

  function automatic longint unsigned memory_value(logic [45:0] line);
    if (memory.exists(line)) begin
      return memory[line];
    end
    return initial_data(line);
  endfunction

  // A descriptor whose region may still hold reads
  function automatic bit region_active(descriptor_c descriptor);
    return descriptor.state == DESC_SUBMITTED && descriptor.holds_region();
  endfunction

  function automatic bit snoop_retired(snoop_c snoop);
    if (snoop.discarded || snoop.abort_released) begin
      return 1'b1;
    end
    if (snoop.descriptor >= 0 && descriptors[snoop.descriptor].state == DESC_COMPLETED) begin
      return 1'b1;
    end
    return snoop.descriptor >= 0 && descriptors[snoop.descriptor].all_credited;
  endfunction

  function automatic bit snoop_retired_before(snoop_c snoop, realtime now);
    if (snoop.discarded) begin
      return 1'b1;
    end
    if (snoop.abort_released && snoop.abort_release_time < now) begin
      return 1'b1;
    end
    if (snoop.descriptor >= 0 && descriptors[snoop.descriptor].state == DESC_COMPLETED
        && descriptors[snoop.descriptor].completed_time < now) begin
      return 1'b1;
    end
    return snoop.descriptor >= 0 && descriptors[snoop.descriptor].all_credited
           && descriptors[snoop.descriptor].last_credit_time < now;
  endfunction

  // Descriptors
  function automatic void descriptor_submitted(int index);
    descriptor_c descriptor;
    descriptor = descriptors[index];
    if (descriptor.state != DESC_WAITING) begin
      fail($sformatf("descriptor %0d taken twice", index));
    end
    descriptor.state = DESC_SUBMITTED;
    descriptor.submit_time = $realtime;
    if (!enable_set && $realtime > enable_cleared_time + 9.0 * core_period) begin
      fail($sformatf("descriptor %0d taken while CONTROL.enable is clear", index));
    end
  endfunction

  // Host reads
  function automatic bit read_context_clean(logic [45:0] line);
    foreach (descriptors[index]) begin
      if (region_active(descriptors[index]) && descriptors[index].overlaps(line)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void read_accepted(logic [45:0] line, logic [15:0] tag, logic [3:0] opcode);
    read_c read;
    if (reads_inside.exists(tag)) begin
      fail($sformatf("bench reused tag %h", tag));
    end
    read = new;
    read.line = line;
    read.tag = tag;
    read.opcode = opcode;
    read.accepted = $realtime;
    read.epoch = core_epoch;
    read.clean = read_context_clean(line);
    foreach (reads_inside[other]) begin
      if (core_cycles(reads_inside[other].accepted, $realtime) > 4
          || !read_context_clean(reads_inside[other].line)) begin
        read.clean = 1'b0;
      end
    end
    foreach (snoops[index]) begin
      if (!snoop_retired(snoops[index]) && snoops[index].overlaps(line)) begin
        read.waits.push_back(snoops[index]);
      end
    end
    reads_inside[tag] = read;
    reads_accepted++;
  endfunction

  function automatic read_c read_left(logic [45:0] line, logic [15:0] tag, logic [3:0] opcode);
    read_c read;
    longint latency;
    if (!reads_inside.exists(tag)) begin
      // the hostrd register still shows its read in the first cycle of a core reset
      if ($realtime - core_reset_time < 1.5 * core_period) begin
        return null;
      end
      fail($sformatf("hostrd tag %h line %h is not a read inside the block", tag, line));
      return null;
    end
    read = reads_inside[tag];
    reads_inside.delete(tag);
    if (read.line != line || read.opcode != opcode) begin
      fail($sformatf("hostrd tag %h carries line %h opcode %h, taken as line %h opcode %h", tag, line, opcode,
                     read.line, read.opcode));
    end
    latency = core_cycles(read.accepted, $realtime);
    if (latency < 4) begin
      fail($sformatf("read %h left %0d cycles after it was taken", tag, latency));
    end
    if (read.clean && last_hostrd_stall < read.accepted) begin
      clean_reads_timed++;
    end
    if (read.clean && last_hostrd_stall < read.accepted && latency != 4) begin
      fail($sformatf("conflict-free read %h line %h left after %0d cycles, not 4", tag, line, latency));
    end
    foreach (read.waits[position]) begin
      snoop_c snoop;
      snoop = read.waits[position];
      if (!snoop_retired_before(snoop, $realtime)) begin
        if (snoop.descriptor >= 0) begin
          fail($sformatf("read %h line %h left before the region of descriptor %0d retired (%0d of %0d credits)", tag,
                         line, snoop.descriptor, descriptors[snoop.descriptor].credits,
                         descriptors[snoop.descriptor].commands));
        end else begin
          fail($sformatf("read %h line %h left before the region snooped at %0.3f ns (tag %0d) sent a command", tag,
                         line, snoop.seen, snoop.entry));
        end
      end
    end
    read.left = 1'b1;
    read.left_time = $realtime;
    sent_expected.push_back(read);
    recent_left.push_back(read);
    while (recent_left.size() > 0 && core_cycles(recent_left[0].left_time, $realtime) > 40) begin
      void'(recent_left.pop_front());
    end
    reads_undelivered[tag] = read;
    reads_left++;
    return read;
  endfunction

  function automatic void sent_seen(bit valid, logic [15:0] tag);
    if (sent_expected.size() > 0 && core_cycles(sent_expected[0].left_time, $realtime) <= 0) begin
      if (valid) begin
        fail($sformatf("m2s_sent %h in the cycle of its hostrd transfer", tag));
      end
      return;
    end
    if (sent_expected.size() > 0) begin
      read_c read;
      read = sent_expected.pop_front();
      if (!valid) begin
        fail($sformatf("no m2s_sent one cycle after hostrd of tag %h", read.tag));
      end else if (tag != read.tag) begin
        fail($sformatf("m2s_sent tag %h, expected %h", tag, read.tag));
      end
      read.reported = 1'b1;
    end else if (valid && $realtime - core_reset_time > 2.5 * core_period) begin
      fail($sformatf("m2s_sent tag %h without a hostrd transfer", tag));
    end
  endfunction

  function automatic void read_executed(read_c read, realtime due);
    delivery_c delivery;
    read.executed = 1'b1;
    read.data = memory_value(read.line);
    delivery = new;
    delivery.read = read;
    delivery.data = read.data;
    delivery.due = due;
    deliveries.push_back(delivery);
  endfunction

  function automatic void deliver_due(bit all);
    while (deliveries.size() > 0 && (all || deliveries[0].due <= $realtime)) begin
      delivery_c delivery;
      delivery = deliveries.pop_front();
      reads_undelivered.delete(delivery.read.tag);
      delivery.read.delivered = 1'b1;
      if (delivery.read.epoch != core_epoch) begin
        continue;
      end
      if (delivery.data != memory_value(delivery.read.line)) begin
        fail($sformatf("read %h of line %h returns %h, but the line now holds %h: the host caches a stale line",
                       delivery.read.tag, delivery.read.line, delivery.data, memory_value(delivery.read.line)));
      end
      host_cache[delivery.read.line] = delivery.data;
    end
  endfunction

  // Snoops
  function automatic void bind_snoop(snoop_c snoop, int index);
    snoop.descriptor = index;
    descriptors[index].snoop = snoop;
    descriptors[index].snooped = 1'b1;
    if (snoop.abort_pending) begin
      descriptors[index].abort_pending = 1'b1;
    end
  endfunction

  function automatic bit snoop_fits(snoop_c snoop, descriptor_c descriptor);
    return descriptor.state == DESC_SUBMITTED && descriptor.snoop == null && descriptor.holds_region()
           && descriptor.base == snoop.base && descriptor.size == snoop.size;
  endfunction

  function automatic snoop_c bisnp_seen(logic [45:0] base, logic [4:0] size, logic [6:0] tag);
    snoop_c snoop;
    int candidates;
    int unbound;
    int first;
    if (verbose) begin
      say($sformatf("BISnp base %h size %0d tag %h", base, size, tag));
    end
    snoop = new;
    snoop.base = base;
    snoop.size = int'(size);
    snoop.entry = int'(tag[5:0]);
    snoop.generation = int'(tag[6]);
    snoop.seen = $realtime;
    snoop.descriptor = -1;
    candidates = 0;
    first = -1;
    foreach (descriptors[index]) begin
      if (snoop_fits(snoop, descriptors[index])) begin
        candidates++;
        if (first < 0) begin
          first = index;
        end
      end
    end
    unbound = 0;
    foreach (snoops[index]) begin
      if (snoops[index].descriptor < 0 && !snoop_retired(snoops[index]) && snoops[index].base == base
          && snoops[index].size == int'(size)) begin
        unbound++;
      end
    end
    if (candidates <= unbound) begin
      fail($sformatf("BISnp base %h size %0d tag %h names no descriptor waiting for a snoop", base, size, tag));
    end
    if (generation >= 0 && int'(tag[6]) != generation) begin
      fail($sformatf("BISnp tag %h has generation %0d, STATUS gives %0d", tag, tag[6], generation));
    end
    foreach (snoops[index]) begin
      if (!snoop_retired(snoops[index]) && snoops[index].entry == snoop.entry) begin
        fail($sformatf("BISnp tag %h: the entry still holds the region snooped at %0.3f ns", tag, snoops[index].seen));
      end
    end
    if (candidates == 1 && unbound == 0) begin
      bind_snoop(snoop, first);
    end
    // A region snooped between an mc reset and its flush was allocated before the reset reached the core side
    if (mc_abort_window) begin
      snoop.abort_pending = 1'b1;
      if (snoop.descriptor >= 0) begin
        descriptors[snoop.descriptor].abort_pending = 1'b1;
      end
    end
    foreach (reads_inside[key]) begin
      if (snoop.overlaps(reads_inside[key].line)) begin
        reads_inside[key].waits.push_back(snoop);
      end
    end
    foreach (sent_expected[position]) begin
      if (snoop.overlaps(sent_expected[position].line) && core_cycles(sent_expected[position].left_time,
                                                                        $realtime) <= 0) begin
        fail($sformatf("read %h left with the BISnp of tag %h and is reported after it", sent_expected[position].tag,
                       tag));
      end
    end
    foreach (recent_left[position]) begin
      if (snoop.overlaps(recent_left[position].line)) begin
        snoop.has_read_left = 1'b1;
        snoop.last_read_left = recent_left[position].left_time;
      end
    end
    snoops.push_back(snoop);
    while (snoops.size() > 0 && snoop_retired(snoops[0]) && core_cycles(snoops[0].seen, $realtime) > 2000) begin
      void'(snoops.pop_front());
    end
    return snoop;
  endfunction

  // An answer counts only for a BISnp taken at an earlier edge; one offered but not yet taken, or taken at the same
  // edge, leaves the answer stale
  function automatic void birsp_sent(logic [6:0] tag);
    bit matched;
    matched = 1'b0;
    if (verbose) begin
      say($sformatf("BIRsp tag %h", tag));
    end
    foreach (snoops[index]) begin
      snoop_c snoop;
      snoop = snoops[index];
      if (!snoop.discarded && !snoop.birsp_done && snoop.entry == int'(tag[5:0])
          && snoop.generation == int'(tag[6]) && snoop.seen < $realtime - 0.5 * core_period) begin
        snoop.birsp_done = 1'b1;
        snoop.birsp_time = $realtime;
        if (snoop.abort_pending || snoop.abort_released) begin
          aborted_birsp++;
        end
        matched = 1'b1;
        break;
      end
    end
    if (!matched) begin
      stale_sent++;
    end
  endfunction

  // Commands on pim_cmd
  function automatic void check_timers(int bank, int kind);
    realtime now;
    now = $realtime;
    if (!bank_timers_valid[bank]) begin
      return;
    end
    timer_gaps_checked++;
    if (kind == KIND_ACT && bank_has_pre[bank]) begin
      if (mc_cycles(bank_last_pre[bank], now) < timer(2)) begin
        fail($sformatf("bank %0d: PRE to ACT after %0d cycles, tRP is %0d", bank, mc_cycles(bank_last_pre[bank], now),
                       timer(2)));
      end
    end
    if (kind == KIND_PIM && bank_word[bank] == 1) begin
      bank_act_to_pim[bank] = mc_cycles(bank_last_act[bank], now);
      if (mc_cycles(bank_last_act[bank], now) < timer(0)) begin
        fail($sformatf("bank %0d: ACT to PIM after %0d cycles, tRCD is %0d", bank, mc_cycles(bank_last_act[bank], now),
                       timer(0)));
      end
    end
    if (kind == KIND_PIM && bank_word[bank] > 1) begin
      if (mc_cycles(bank_last_pim[bank], now) < timer(4)) begin
        fail($sformatf("bank %0d: PIM to PIM after %0d cycles, tCCD is %0d", bank, mc_cycles(bank_last_pim[bank], now),
                       timer(4)));
      end
    end
    if (kind == KIND_PRE) begin
      if (mc_cycles(bank_last_act[bank], now) < timer(1)) begin
        fail($sformatf("bank %0d: ACT to PRE after %0d cycles, tRAS is %0d", bank, mc_cycles(bank_last_act[bank], now),
                       timer(1)));
      end
      if (mc_cycles(bank_last_pim[bank], now) < timer(3)) begin
        fail($sformatf("bank %0d: PIM to PRE after %0d cycles, tWR is %0d", bank, mc_cycles(bank_last_pim[bank], now),
                       timer(3)));
      end
    end
  endfunction

  function automatic bit descriptor_may_skip(int index);
    descriptor_c descriptor;
    descriptor = descriptors[index];
    return descriptor.state == DESC_DISCARDED || descriptor.uncertain || descriptor.skipped || descriptor.partial;
  endfunction

  function automatic void command_attach(command_c command, int index);
    descriptor_c descriptor;
    descriptor = descriptors[index];
    command.descriptor = index;
    descriptor.sent++;
    if (command.executed) begin
      credit(command);
    end
    descriptor.last_command_time = command.arrival;
    if (descriptor.state == DESC_DISCARDED && command.arrival > command_grace_until) begin
      fail($sformatf("command %h of descriptor %0d, discarded by a core reset", command.word, index));
    end
    if (descriptor.snoop == null) begin
      foreach (snoops[position]) begin
        if (snoops[position].descriptor < 0 && !snoops[position].discarded
            && snoops[position].entry == int'(command.word[63:58]) && snoop_fits(snoops[position], descriptor)) begin
          bind_snoop(snoops[position], index);
          break;
        end
      end
    end
    if (descriptor.snoop == null) begin
      if (descriptor.state != DESC_DISCARDED) begin
        fail($sformatf("command %h of descriptor %0d before its BISnp", command.word, index));
      end
    end else begin
      if (int'(command.word[63:58]) != descriptor.snoop.entry) begin
        fail($sformatf("command %h carries region tag %0d, its BISnp named entry %0d", command.word,
                       command.word[63:58], descriptor.snoop.entry));
      end
      if (!descriptor.snoop.birsp_done || descriptor.snoop.birsp_time >= command.arrival) begin
        fail($sformatf("command %h of descriptor %0d before a BIRsp taken after its BISnp", command.word, index));
      end
      if (!descriptor.started) begin
        descriptor.started = 1'b1;
        if (descriptor.snoop.has_read_left && core_cycles(descriptor.snoop.last_read_left, command.arrival) < 10) begin
          fail($sformatf("descriptor %0d: first command %0d core cycles after an overlapping read left, not 10", index,
                         core_cycles(descriptor.snoop.last_read_left, command.arrival)));
        end
      end
    end
  endfunction

  // Command times of one bank, for runs that measure its timer gaps
  int probe_bank = -1;
  int probe_kinds[$];
  realtime probe_times[$];

  function automatic command_c command_seen(logic [63:0] word);
    command_c command;
    int bank;
    sequence_c expected;
    command = new;
    command.word = word;
    command.bank = int'(word[55:51]);
    command.kind = int'(word[57:56]);
    command.arrival = $realtime;
    command.descriptor = -1;
    bank = command.bank;
    commands_seen++;
    if (verbose) begin
      say($sformatf("pim_cmd %h", word));
    end
    if ((flush_expected || flush_active) && $realtime > command_grace_until) begin
      fail($sformatf("command %h while the memory controller flush is due or running", word));
    end
    if (bank_unexecuted[bank] >= 4) begin
      fail($sformatf("bank %0d: fifth unexecuted command %h", bank, word));
    end
    bank_unexecuted[bank]++;
    check_timers(bank, command.kind);
    if (bank == probe_bank) begin
      probe_kinds.push_back(command.kind);
      probe_times.push_back(command.arrival);
    end
    if (command.kind == 3) begin
      fail($sformatf("command %h of kind 3", word));
    end

    // After a flush a bank may skip the sequences of aborted or discarded descriptors
    if (bank_resync[bank] && bank_word[bank] == 0) begin
      if (command.kind != KIND_ACT) begin
        fail($sformatf("bank %0d: %h after a flush does not open a sequence", bank, word));
        return command;
      end
      bank_pending_act[bank] = command;
      bank_word[bank] = 1;
      bank_last_act[bank] = command.arrival;
      bank_timers_valid[bank] = 1'b1;
      return command;
    end
    if (bank_resync[bank] && bank_word[bank] == 1) begin
      int position;
      position = -1;
      for (int candidate = bank_position[bank]; candidate < bank_sequences[bank].size(); candidate++) begin
        sequence_c option;
        option = bank_sequences[bank][candidate];
        if (((option.words[0] ^ bank_pending_act[bank].word) & TAG_MASK) == 0
            && ((option.words[1] ^ word) & TAG_MASK) == 0
            && !descriptors[option.descriptor].skipped) begin
          position = candidate;
          break;
        end
      end
      if (position < 0) begin
        fail($sformatf("bank %0d: ACT %h then %h after a flush match no expected sequence", bank,
                       bank_pending_act[bank].word, word));
        bank_resync[bank] = 1'b0;
        bank_word[bank] = 0;
        return command;
      end
      for (int skipped = bank_position[bank]; skipped < position; skipped++) begin
        int index;
        index = bank_sequences[bank][skipped].descriptor;
        if (!descriptor_may_skip(index)) begin
          fail($sformatf("bank %0d: sequence of descriptor %0d skipped after a flush", bank, index));
        end
        descriptors[index].skipped = 1'b1;
      end
      bank_position[bank] = position;
      bank_resync[bank] = 1'b0;
      command_attach(bank_pending_act[bank], bank_sequences[bank][position].descriptor);
    end
    if (bank_position[bank] >= bank_sequences[bank].size()) begin
      fail($sformatf("bank %0d: command %h after its last expected sequence", bank, word));
      return command;
    end
    expected = bank_sequences[bank][bank_position[bank]];
    if (((expected.words[bank_word[bank]] ^ word) & TAG_MASK) != 0) begin
      fail($sformatf("bank %0d: command %h, expected %h (descriptor %0d, word %0d of %0d)", bank, word,
                     expected.words[bank_word[bank]], expected.descriptor, bank_word[bank], expected.words.size()));
    end
    command_attach(command, expected.descriptor);
    if (command.kind == KIND_ACT) begin
      bank_last_act[bank] = command.arrival;
      bank_timers_valid[bank] = 1'b1;
    end else if (command.kind == KIND_PIM) begin
      bank_last_pim[bank] = command.arrival;
    end else begin
      bank_last_pre[bank] = command.arrival;
      bank_has_pre[bank] = 1'b1;
    end
    bank_word[bank]++;
    if (bank_word[bank] == expected.words.size()) begin
      bank_word[bank] = 0;
      bank_position[bank]++;
    end
    return command;
  endfunction

  function automatic void command_executed(command_c command);
    descriptor_c descriptor;
    logic [45:0] line;
    bank_unexecuted[command.bank]--;
    if (command.kind == KIND_PIM) begin
      if (command_line(command.word, line)) begin
        if (host_cache.exists(line)) begin
          fail($sformatf("PIM command %h writes line %h while the host still holds it", command.word, line));
          host_cache.delete(line);
        end
        memory[line] = memory_value(line) + pim_effect(command.word[25:18], command.word[17:0]);
      end else begin
        fail($sformatf("PIM command %h names a bank and row that no page maps to", command.word));
      end
    end
    command.executed = 1'b1;
    command.executed_time = $realtime;
    if (command.descriptor >= 0) begin
      credit(command);
    end
  endfunction

  // An ACT after a flush is named to its descriptor only when the next command arrives
  function automatic void credit(command_c command);
    descriptor_c descriptor;
    descriptor = descriptors[command.descriptor];
    descriptor.credits++;
    if (verbose) begin
      say($sformatf("credit bank %0d for %h, descriptor %0d has %0d", command.bank, command.word, command.descriptor,
                    descriptor.credits));
    end
    if (descriptor.credits == descriptor.commands) begin
      descriptor.all_credited = 1'b1;
      descriptor.last_credit_time = command.executed_time;
      if (descriptor.state == DESC_SUBMITTED) begin
        retire_order.push_back(descriptor.index);
      end
    end
  endfunction

  // Flush handshake on pim_flush_req
  function automatic void flush_started();
    if (verbose) begin
      say("pim_flush_req rose");
    end
    flush_active = 1'b1;
    flush_expected = 1'b0;
    flush_start_time = $realtime;
    flushes++;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank_word[bank] > 0) begin
        if (bank_resync[bank]) begin
          unattached_credits++;
          bank_word[bank] = 0;
        end else begin
          descriptors[bank_sequences[bank][bank_position[bank]].descriptor].partial = 1'b1;
          bank_word[bank] = 0;
          bank_position[bank]++;
        end
      end
      bank_resync[bank] = 1'b1;
      bank_timers_valid[bank] = 1'b0;
      bank_has_pre[bank] = 1'b0;
    end
  endfunction

  function automatic void flush_discarded();
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_unexecuted[bank] = 0;
    end
  endfunction

  function automatic void flush_finished();
    if (verbose) begin
      say("flush handshake finished");
    end
    flush_active = 1'b0;
    flush_done_time = $realtime;
    mc_abort_window = mc_in_reset;
    foreach (snoops[index]) begin
      if (snoops[index].abort_pending) begin
        snoops[index].abort_pending = 1'b0;
        snoops[index].abort_released = 1'b1;
        snoops[index].abort_release_time = $realtime;
      end
    end
  endfunction

  // Resets
  function automatic void core_reset_started();
    core_in_reset = 1'b1;
    cache_reset();
    core_reset_time = $realtime;
    core_epoch++;
    command_grace_until = $realtime + 4.5 * mc_period;
    if (!flush_active) begin
      flush_expected = 1'b1;
    end
    foreach (descriptors[index]) begin
      if (descriptors[index].state == DESC_SUBMITTED) begin
        descriptors[index].state = DESC_DISCARDED;
        discarded_seen++;
      end
    end
    foreach (reads_inside[key]) begin
      reads_inside[key].discarded = 1'b1;
    end
    foreach (snoops[index]) begin
      snoops[index].discarded = 1'b1;
    end
    reads_inside.delete();
    sent_expected.delete();
    recent_left.delete();
    retire_order.delete();
    stale_sent = 0;
    aborted_birsp = 0;
    stale_exact = 1'b1;
    if (generation >= 0) begin
      generation = 1 - generation;
    end
  endfunction

  function automatic void mc_reset_started();
    mc_in_reset = 1'b1;
    mc_reset_time = $realtime;
    mc_abort_window = 1'b1;
    // a handshake already running at the assertion covers this reset, since nothing is sent during it
    if (!flush_active) begin
      flush_expected = 1'b1;
    end
    if (command_grace_until < $realtime + 1.5 * mc_period) begin
      command_grace_until = $realtime + 1.5 * mc_period;
    end
    stale_exact = 1'b0;
    foreach (snoops[index]) begin
      if (!snoop_retired(snoops[index])) begin
        snoops[index].abort_pending = 1'b1;
        if (snoops[index].descriptor >= 0) begin
          descriptors[snoops[index].descriptor].abort_pending = 1'b1;
        end
      end
    end
    foreach (descriptors[index]) begin
      if (descriptors[index].state == DESC_SUBMITTED) begin
        descriptors[index].uncertain = 1'b1;
      end
    end
  endfunction

  // Completions
  function automatic void completion_seen(logic [33:0] data);
    int ident;
    int status;
    int commands;
    descriptor_c descriptor;
    if (verbose) begin
      say($sformatf("completion %h", data));
    end
    ident = int'(data[15:0]);
    status = int'(data[17:16]);
    commands = int'(data[33:18]);
    completions_seen++;
    if (!descriptor_by_ident.exists(ident)) begin
      fail($sformatf("completion %h names no descriptor", data));
      return;
    end
    descriptor = descriptors[descriptor_by_ident[ident]];
    if (descriptor.state != DESC_SUBMITTED) begin
      fail($sformatf("completion %h of descriptor %0d in state %0d", data, descriptor.index, descriptor.state));
      return;
    end
    descriptor.state = DESC_COMPLETED;
    descriptor.completed_time = $realtime;
    descriptor.completed_status = status;
    descriptor.completed_commands = commands;
    if (status == 1) begin
      aborted_seen++;
      if (!descriptor.uncertain) begin
        fail($sformatf("descriptor %0d completes aborted with no mc reset during its flight", descriptor.index));
      end
      if (descriptor.status != 0) begin
        fail($sformatf("descriptor %0d completes aborted, expected status %0d", descriptor.index, descriptor.status));
      end
      if (commands > descriptor.credits + unattached_credits) begin
        fail($sformatf("descriptor %0d aborted with %0d commands, only %0d credits were sent", descriptor.index,
                       commands, descriptor.credits));
      end
      if (descriptor.last_command_time > flush_start_time && descriptor.sent > 0) begin
        fail($sformatf("aborted descriptor %0d sent a command after the flush", descriptor.index));
      end
      foreach (retire_order[position]) begin
        if (retire_order[position] == descriptor.index) begin
          retire_order.delete(position);
          break;
        end
      end
      return;
    end
    if (status != descriptor.status || commands != descriptor.commands) begin
      fail($sformatf("completion of descriptor %0d: status %0d commands %0d, expected status %0d commands %0d",
                     descriptor.index, status, commands, descriptor.status, descriptor.commands));
      return;
    end
    if (status != 0) begin
      return;
    end
    if (descriptor.abort_pending) begin
      fail($sformatf("descriptor %0d was allocated at an mc reset and completes done", descriptor.index));
    end
    if (descriptor.skipped || descriptor.partial) begin
      fail($sformatf("descriptor %0d completes done, but its commands were cut at a flush", descriptor.index));
    end
    if (descriptor.sent != descriptor.commands || descriptor.credits != descriptor.commands) begin
      fail($sformatf("descriptor %0d completes done after %0d commands and %0d credits of %0d", descriptor.index,
                     descriptor.sent, descriptor.credits, descriptor.commands));
    end
    // Done regions leave in the order of their last credits
    begin
      int position;
      position = -1;
      foreach (retire_order[candidate]) begin
        if (retire_order[candidate] == descriptor.index) begin
          position = candidate;
          break;
        end
      end
      if (position < 0) begin
        fail($sformatf("descriptor %0d completes before its last credit", descriptor.index));
      end else begin
        for (int older = 0; older < position; older++) begin
          if (!descriptors[retire_order[older]].uncertain) begin
            fail($sformatf("descriptor %0d completes before descriptor %0d, whose last credit came first",
                           descriptor.index, retire_order[older]));
          end
        end
        retire_order.delete(position);
      end
    end
  endfunction

  // Miss reported to firmware: the page must belong to a descriptor still being translated
  function automatic void miss_seen(logic [38:0] page);
    bit found;
    found = 1'b0;
    foreach (descriptors[index]) begin
      descriptor_c descriptor;
      descriptor = descriptors[index];
      if (descriptor.state == DESC_SUBMITTED && !descriptor.snooped && descriptor.size <= 11
          && (page >> ((descriptor.size > 7) ? descriptor.size - 7 : 0))
             == (descriptor.base >> ((descriptor.size > 7) ? descriptor.size : 7))) begin
        found = 1'b1;
      end
    end
    if (!found) begin
      fail($sformatf("miss on page %h, which no descriptor in translation holds", page));
    end
    if (!page_bank.exists(page)) begin
      fail($sformatf("miss on page %h, which firmware does not map", page));
    end
  endfunction

  function automatic int in_flight();
    int count;
    count = 0;
    foreach (descriptors[index]) begin
      if (descriptors[index].state == DESC_SUBMITTED) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int waiting_descriptors();
    int count;
    count = 0;
    foreach (descriptors[index]) begin
      if (descriptors[index].state == DESC_WAITING) begin
        count++;
      end
    end
    return count;
  endfunction

endpackage
