// Region table, snoops and retirement
//
// A translated descriptor takes the precomputed free entry in the cycle it asks, so the read check compares against it
// from the next cycle. The region sends one BISnp once no read inside the block blocks it, may expand after the BIRsp
// and a ten-cycle gap, and counts its executed commands down to zero before it retires, one region per cycle, into
// the completion queue. When mc_ready falls every region with commands still to execute is aborted, and aborted
// regions retire with status 1 once mc_ready is back and the sequencer is empty.
module pce_tracker
  import pce_pkg::*;
#(
  parameter int TRACKER_DEPTH = 32
) (
  input  logic                                     clock,
  input  logic                                     reset,
  input  logic                                     mc_ready,

  // Allocation
  input  logic                                     alloc_valid,
  input  logic [1:0]                               alloc_status,
  input  logic [LINE_WIDTH-1:0]                    alloc_base,
  input  logic [4:0]                               alloc_size,
  input  logic [15:0]                              alloc_id,
  input  logic [15:0]                              alloc_commands,
  output logic                                     alloc_ready,
  output logic [$clog2(TRACKER_DEPTH)-1:0]         alloc_entry,

  // Snoops
  output logic                                     bisnp_valid,
  input  logic                                     bisnp_ready,
  output logic [LINE_WIDTH-1:0]                    bisnp_addr,
  output logic [4:0]                               bisnp_size,
  output logic [ENTRY_WIDTH:0]                     bisnp_tag,
  input  logic                                     birsp_valid,
  output logic                                     birsp_ready,
  input  logic [ENTRY_WIDTH:0]                     birsp_tag,

  // Expansion and execution
  output logic [TRACKER_DEPTH-1:0]                 expand_enable,
  output logic                                     region_abort,
  input  logic                                     sequencer_empty,
  input  logic                                     executed_valid,
  input  logic [ENTRY_WIDTH-1:0]                   executed_tag,

  // Region table to the read check
  output logic [TRACKER_DEPTH-1:0]                 region_valid,
  output logic [TRACKER_DEPTH*LINE_WIDTH-1:0]      region_base,
  output logic [TRACKER_DEPTH*MAX_SIZE-1:0]        region_mask,
  output logic [TRACKER_DEPTH-1:0]                 region_retire,
  output logic                                     region_allocate,
  output logic [TRACKER_DEPTH-1:0]                 allocate_vector,
  output logic [LINE_WIDTH-1:0]                    allocate_base,
  output logic [MAX_SIZE-1:0]                      allocate_mask,
  input  logic [TRACKER_DEPTH-1:0]                 region_blocked,

  // Completions
  output logic                                     completion_valid,
  output logic [33:0]                              completion_data,
  output logic                                     completion_reserve,
  input  logic                                     completion_slot_available,

  // Generation and status
  input  logic                                     generation_cfg,
  output logic                                     generation_core,
  output logic [7:0]                               allocated_regions,
  output logic                                     tracker_idle,
  output logic [15:0]                              stale_birsp_count
);

  // A region has at most MAX_PAGES pages of ACT, 128 PIM commands and PRE, 2,080 commands in all
  localparam int COUNT_WIDTH = 12;
  localparam int SIZE_WIDTH = 4;
  localparam int SETTLE_CYCLES = 3;
  localparam int GAP_CYCLES = 10;
  localparam int GAP_WIDTH = $clog2(GAP_CYCLES + 1);
  localparam int REGION_COUNT_WIDTH = $clog2(TRACKER_DEPTH + 1);
  localparam int TAG_BITS = $clog2(TRACKER_DEPTH);

  typedef logic [TRACKER_DEPTH-1:0] region_vector_t;

  function automatic region_vector_t lowest(input region_vector_t value);
    return value & (~value + 1'b1);
  endfunction

  function automatic logic [ENTRY_WIDTH-1:0] encode(input region_vector_t value);
    logic [ENTRY_WIDTH-1:0] index;
    index = '0;
    for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin
      if (value[entry]) begin
        index = index | ENTRY_WIDTH'(entry);
      end
    end
    return index;
  endfunction

  // Region state
  region_vector_t                 allocated;
  region_vector_t                 aborted;
  region_vector_t                 aborted_next;
  region_vector_t                 snoop_sent;
  region_vector_t                 snoop_taken;
  logic                           snoop_fresh;
  logic [ENTRY_WIDTH-1:0]         snoop_fresh_entry;
  logic                           response_fresh;
  region_vector_t                 response_received;
  logic [GAP_WIDTH-1:0]           gap [TRACKER_DEPTH];
  logic [SIZE_WIDTH-1:0]          size [TRACKER_DEPTH];
  logic [15:0]                    id [TRACKER_DEPTH];
  logic [COUNT_WIDTH-1:0]         commands [TRACKER_DEPTH];
  logic [COUNT_WIDTH-1:0]         remaining [TRACKER_DEPTH];
  region_vector_t                 remaining_zero;
  region_vector_t                 region_done;
  region_vector_t                 settled;
  region_vector_t                 gap_done;
  logic                           abort_pending;

  // Allocation
  logic                           is_region;
  logic                           region_ready;
  logic                           completion_ready;
  logic                           completion_only;
  region_vector_t                 allocate_here;
  logic                           free_available;
  region_vector_t                 other_free;
  region_vector_t                 other_free_lowest;
  logic                           refresh_free;

  // Snoops
  region_vector_t                 snoop_request;
  region_vector_t                 snoop_grant;
  region_vector_t                 snoop_pick;
  logic                           snoop_pick_valid;
  logic [LINE_WIDTH-1:0]          snoop_base;
  logic [SIZE_WIDTH-1:0]          snoop_size;
  logic                           response_valid;
  logic [ENTRY_WIDTH:0]           response_tag;
  region_vector_t                 response_vector;
  logic                           response_stale;

  // Execution
  logic [COUNT_WIDTH-1:0]         executed_remaining;
  logic                           executed_allocated;
  logic                           executed_count;

  // Retirement
  region_vector_t                 retire_request;
  region_vector_t                 retire_grant;
  logic                           retire_active;
  logic [15:0]                    retire_id;
  logic [COUNT_WIDTH-1:0]         retire_commands;
  logic [COUNT_WIDTH-1:0]         retire_remaining;
  logic                           retire_aborted;
  logic [REGION_COUNT_WIDTH-1:0]  region_count;
  logic [REGION_COUNT_WIDTH-1:0]  region_count_next;
  logic                           completion_valid_next;

  // Allocation decision
  // Both readies are flops ANDed, so alloc_ready is a few gates after alloc_status.
  assign is_region = alloc_status == STATUS_DONE;
  assign region_ready = free_available && completion_slot_available && mc_ready && !abort_pending;
  assign completion_ready = completion_slot_available && !retire_active;
  assign alloc_ready = is_region ? region_ready : completion_ready;
  assign region_allocate = alloc_valid && is_region && region_ready;
  assign completion_only = alloc_valid && !is_region && completion_ready;
  assign completion_reserve = alloc_valid && alloc_ready;
  assign allocate_here = region_allocate ? allocate_vector : '0;
  assign allocate_base = alloc_base;

  always_comb begin
    for (int bit_index = 0; bit_index < MAX_SIZE; bit_index++) begin
      allocate_mask[bit_index] = 5'(bit_index) >= alloc_size;
    end
  end

  // Next free entry, one cycle ahead
  // The entry retiring now counts as free, because the read check drops it from every mask at this edge.
  assign other_free = (~allocated | region_retire) & ~allocate_vector;
  assign other_free_lowest = lowest(other_free);
  assign refresh_free = region_allocate || !free_available;

  always_ff @(posedge clock) begin
    if (reset) begin
      free_available <= 1'b0;
      allocate_vector <= '0;
      alloc_entry <= '0;
    end else if (refresh_free) begin
      free_available <= other_free != '0;
      allocate_vector <= other_free_lowest;
      alloc_entry <= TAG_BITS'(encode(other_free_lowest));
    end
  end

  // Region entries
  always_comb begin
    for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin
      remaining_zero[entry] = remaining[entry] == '0;
      region_done[entry] = expand_enable[entry] && remaining_zero[entry];
      aborted_next[entry] = !allocate_here[entry] && !region_retire[entry]
                            && (aborted[entry] || (!mc_ready && allocated[entry] && !region_done[entry]));
      settled[entry] = gap[entry] >= GAP_WIDTH'(SETTLE_CYCLES);
      gap_done[entry] = gap[entry] == GAP_WIDTH'(GAP_CYCLES);
    end
  end

  always_ff @(posedge clock) begin
    for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin
      if (reset) begin
        allocated[entry] <= 1'b0;
        region_valid[entry] <= 1'b0;
        aborted[entry] <= 1'b0;
        snoop_sent[entry] <= 1'b0;
        snoop_taken[entry] <= 1'b0;
        response_received[entry] <= 1'b0;
        expand_enable[entry] <= 1'b0;
      end else begin
        aborted[entry] <= aborted_next[entry];
        if (allocate_here[entry]) begin
          allocated[entry] <= 1'b1;
          region_valid[entry] <= 1'b1;
          snoop_sent[entry] <= 1'b0;
          snoop_taken[entry] <= 1'b0;
          response_received[entry] <= 1'b0;
          expand_enable[entry] <= 1'b0;
        end else begin
          if (region_retire[entry]) begin
            allocated[entry] <= 1'b0;
          end
          if (retire_grant[entry]) begin
            region_valid[entry] <= 1'b0;
          end
          if (snoop_grant[entry]) begin
            snoop_sent[entry] <= 1'b1;
          end
          if (bisnp_valid && bisnp_ready && (bisnp_tag[ENTRY_WIDTH-1:0] == ENTRY_WIDTH'(entry))) begin
            snoop_taken[entry] <= 1'b1;
          end
          if (response_vector[entry]) begin
            response_received[entry] <= 1'b1;
          end
          if (region_retire[entry] || aborted_next[entry]) begin
            expand_enable[entry] <= 1'b0;
          end else if (allocated[entry] && response_received[entry] && gap_done[entry]) begin
            expand_enable[entry] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin
      if (allocate_here[entry]) begin
        region_base[entry*LINE_WIDTH +: LINE_WIDTH] <= alloc_base;
        region_mask[entry*MAX_SIZE +: MAX_SIZE] <= allocate_mask;
        size[entry] <= alloc_size[SIZE_WIDTH-1:0];
        id[entry] <= alloc_id;
        commands[entry] <= alloc_commands[COUNT_WIDTH-1:0];
      end
    end
  end

  // Cycles since allocation or the last blocking read
  // The read check sets the blocking bits one edge after allocation and registers their OR, so region_blocked is
  // trusted from the third cycle after allocation on. Every read that left before that was reported on m2s_sent.
  // The gap also runs from allocation, because a read that left at the allocation edge or the next never got a bit.
  always_ff @(posedge clock) begin
    for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin
      if (allocate_here[entry] || region_blocked[entry]) begin
        gap[entry] <= '0;
      end else if (!gap_done[entry]) begin
        gap[entry] <= gap[entry] + 1'b1;
      end
    end
  end

  // Executed commands
  always_comb begin
    executed_remaining = '0;
    executed_allocated = 1'b0;
    for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin
      if (executed_tag == ENTRY_WIDTH'(entry)) begin
        executed_remaining = remaining[entry];
        executed_allocated = allocated[entry];
      end
    end
  end

  assign executed_count = executed_valid && executed_allocated && (executed_remaining != '0);

  always_ff @(posedge clock) begin
    for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin
      if (allocate_here[entry]) begin
        remaining[entry] <= alloc_commands[COUNT_WIDTH-1:0];
      end else if (executed_count && executed_tag == ENTRY_WIDTH'(entry)) begin
        remaining[entry] <= executed_remaining - 1'b1;
      end
    end
  end

  // BISnp, picked a cycle before it is loaded into the port register
  assign snoop_request = snoop_pick_valid ? '0 : (allocated & ~aborted & ~snoop_sent & settled);

  pce_round_robin #(
    .WIDTH(TRACKER_DEPTH)
  ) u_snoop_arbiter (
    .clock(clock),
    .reset(reset),
    .request(snoop_request),
    .grant(snoop_grant)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      snoop_pick_valid <= 1'b0;
      snoop_pick <= '0;
    end else if (snoop_grant != '0) begin
      snoop_pick_valid <= 1'b1;
      snoop_pick <= snoop_grant;
    end else if (!bisnp_valid) begin
      snoop_pick_valid <= 1'b0;
    end
  end

  always_comb begin
    snoop_base = '0;
    snoop_size = '0;
    for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin
      if (snoop_pick[entry]) begin
        snoop_base = snoop_base | region_base[entry*LINE_WIDTH +: LINE_WIDTH];
        snoop_size = snoop_size | size[entry];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      bisnp_valid <= 1'b0;
      bisnp_addr <= '0;
      bisnp_size <= '0;
      bisnp_tag <= '0;
    end else if (bisnp_valid) begin
      bisnp_valid <= !bisnp_ready;
    end else if (snoop_pick_valid) begin
      bisnp_valid <= 1'b1;
      bisnp_addr <= snoop_base;
      bisnp_size <= 5'(snoop_size);
      bisnp_tag <= {generation_core, encode(snoop_pick)};
    end
  end

  // BIRsp
  // An answer counts only for a BISnp taken before it, at an earlier edge.
  always_ff @(posedge clock) begin
    if (reset) begin
      snoop_fresh <= 1'b0;
      snoop_fresh_entry <= '0;
    end else begin
      snoop_fresh <= bisnp_valid && bisnp_ready;
      snoop_fresh_entry <= bisnp_tag[ENTRY_WIDTH-1:0];
    end
  end

  assign response_fresh = snoop_fresh && (snoop_fresh_entry == response_tag[ENTRY_WIDTH-1:0]);

  always_ff @(posedge clock) begin
    if (reset) begin
      birsp_ready <= 1'b0;
      response_valid <= 1'b0;
      response_tag <= '0;
    end else begin
      birsp_ready <= mc_ready;
      response_valid <= birsp_valid && birsp_ready;
      if (birsp_valid && birsp_ready) begin
        response_tag <= birsp_tag;
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin
      response_vector[entry] = response_valid && (response_tag[ENTRY_WIDTH] == generation_core)
                               && (response_tag[ENTRY_WIDTH-1:0] == ENTRY_WIDTH'(entry))
                               && allocated[entry] && snoop_taken[entry] && !response_fresh
                               && !response_received[entry];
    end
  end

  assign response_stale = response_valid && (response_vector == '0);

  always_ff @(posedge clock) begin
    if (reset) begin
      stale_birsp_count <= '0;
    end else if (response_stale && (stale_birsp_count != '1)) begin
      stale_birsp_count <= stale_birsp_count + 1'b1;
    end
  end

  // Retirement, picked one cycle ahead
  // A region that sent its BISnp waits for the BIRsp even when aborted, so that a late BIRsp can never meet the
  // entry's next region.
  assign retire_request = allocated & ~region_retire
                          & ((region_done & ~aborted)
                             | (aborted & (~snoop_sent | response_received)
                                & {TRACKER_DEPTH{mc_ready && sequencer_empty}}));

  pce_round_robin #(
    .WIDTH(TRACKER_DEPTH)
  ) u_retire_arbiter (
    .clock(clock),
    .reset(reset),
    .request(retire_request),
    .grant(retire_grant)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      region_retire <= '0;
      retire_active <= 1'b0;
    end else begin
      region_retire <= retire_grant;
      retire_active <= retire_grant != '0;
    end
  end

  always_comb begin
    retire_id = '0;
    retire_commands = '0;
    retire_remaining = '0;
    retire_aborted = 1'b0;
    for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin
      if (region_retire[entry]) begin
        retire_id = retire_id | id[entry];
        retire_commands = retire_commands | commands[entry];
        retire_remaining = retire_remaining | remaining[entry];
        retire_aborted = retire_aborted | aborted[entry];
      end
    end
  end

  // Completion word: commands, status, id
  assign completion_valid_next = retire_active || completion_only;

  always_ff @(posedge clock) begin
    if (reset) begin
      completion_valid <= 1'b0;
      completion_data <= '0;
    end else begin
      completion_valid <= completion_valid_next;
      if (retire_active) begin
        completion_data <= {16'(retire_commands - retire_remaining),
                            retire_aborted ? STATUS_ABORTED : STATUS_DONE,
                            retire_id};
      end else if (completion_only) begin
        completion_data <= {16'd0, alloc_status, alloc_id};
      end
    end
  end

  // Abort
  always_ff @(posedge clock) begin
    if (reset) begin
      abort_pending <= 1'b0;
      region_abort <= 1'b0;
    end else begin
      abort_pending <= aborted_next != '0;
      region_abort <= !mc_ready || (aborted_next != '0);
    end
  end

  // Generation bit, flipped by every core reset
  always_ff @(posedge clock) begin
    if (reset) begin
      generation_core <= !generation_cfg;
    end
  end

  // Status
  assign region_count_next = region_count + REGION_COUNT_WIDTH'(region_allocate) - REGION_COUNT_WIDTH'(retire_active);

  always_ff @(posedge clock) begin
    if (reset) begin
      region_count <= '0;
      tracker_idle <= 1'b1;
    end else begin
      region_count <= region_count_next;
      tracker_idle <= (region_count_next == '0) && !completion_valid_next;
    end
  end

  assign allocated_regions = 8'(region_count);

  // Checks
  // They wait for the first reset, because before it the state is whatever the simulator
  // started with. The flag is a bit, so it starts at zero even where logic starts random.
  bit reset_seen;

  always_ff @(posedge clock) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset_seen && !reset) begin
      assert (!region_allocate || (alloc_commands >> COUNT_WIDTH) == '0);
      assert (!region_allocate || free_available);
    end
  end

endmodule
