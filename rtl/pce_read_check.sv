// Host read pipeline, C1 to C4, with the hold buffer
//
// Each read is compared in C2 against every region in the tracker's table and carries the resulting conflict mask
// into C3, where it either goes on to the hostrd skid buffer or parks in the hold buffer until its mask is empty.
// Every read also carries a blocking mask of the regions allocated while it was inside and that it overlaps, and the
// OR of those masks keeps each region's BISnp back. A reservation count drives m2s_req_ready, so a read in C1 to C3
// always has a hold-buffer entry to park in, and C2 and C3 never stall.
module pce_read_check
  import pce_pkg::*;
#(
  parameter int TRACKER_DEPTH = 32
) (
  input  logic                                     clock,
  input  logic                                     reset,
  input  logic                                     mc_ready,

  // Host reads in
  input  logic                                     m2s_req_valid,
  output logic                                     m2s_req_ready,
  input  logic [LINE_WIDTH-1:0]                    m2s_req_addr,
  input  logic [TAG_WIDTH-1:0]                     m2s_req_tag,
  input  logic [OPCODE_WIDTH-1:0]                  m2s_req_opcode,
  output logic                                     m2s_sent_valid,
  output logic [TAG_WIDTH-1:0]                     m2s_sent_tag,

  // Host reads out
  output logic                                     hostrd_valid,
  input  logic                                     hostrd_ready,
  output logic [LINE_WIDTH-1:0]                    hostrd_addr,
  output logic [TAG_WIDTH-1:0]                     hostrd_tag,
  output logic [OPCODE_WIDTH-1:0]                  hostrd_opcode,

  // Region table
  input  logic [TRACKER_DEPTH-1:0]                 region_valid,
  input  logic [TRACKER_DEPTH*LINE_WIDTH-1:0]      region_base,
  input  logic [TRACKER_DEPTH*MAX_SIZE-1:0]        region_mask,
  input  logic [TRACKER_DEPTH-1:0]                 region_retire,
  input  logic                                     region_allocate,
  input  logic [TRACKER_DEPTH-1:0]                 allocate_vector,
  input  logic [LINE_WIDTH-1:0]                    allocate_base,
  input  logic [MAX_SIZE-1:0]                      allocate_mask,
  output logic [TRACKER_DEPTH-1:0]                 region_blocked,

  output logic                                     read_check_idle
);

  localparam int COUNT_WIDTH = $clog2(HOLD_ENTRIES + 1);
  localparam int RELEASE_WAIT = 8;
  localparam int WAIT_WIDTH = $clog2(RELEASE_WAIT + 1);

  typedef struct packed {
    logic [LINE_WIDTH-1:0]   address;
    logic [TAG_WIDTH-1:0]    tag;
    logic [OPCODE_WIDTH-1:0] opcode;
  } read_t;

  typedef logic [TRACKER_DEPTH-1:0] region_vector_t;

  // Low address bits above the mask are compared, the high bits always
  function automatic logic overlaps(input logic [LINE_WIDTH-1:0] address,
                                    input logic [LINE_WIDTH-1:0] base,
                                    input logic [MAX_SIZE-1:0]   mask);
    logic [LINE_WIDTH-1:0] difference;
    difference = address ^ base;
    return (difference[LINE_WIDTH-1:MAX_SIZE] == '0) && ((difference[MAX_SIZE-1:0] & mask) == '0);
  endfunction

  function automatic logic [HOLD_ENTRIES-1:0] lowest(input logic [HOLD_ENTRIES-1:0] value);
    return value & (~value + 1'b1);
  endfunction

  // C1
  logic                       c1_valid;
  read_t                      c1_read;

  // C2
  logic                       c2_valid;
  read_t                      c2_read;
  region_vector_t             c2_conflict;

  // Last allocation
  logic                       allocation_valid;
  region_vector_t             allocation_vector;
  logic [LINE_WIDTH-1:0]      allocation_base;
  logic [MAX_SIZE-1:0]        allocation_mask;

  // C3
  logic                       c3_valid;
  read_t                      c3_read;
  region_vector_t             c3_conflict;
  region_vector_t             c3_conflict_live;
  region_vector_t             c3_blocking_live;
  logic                       c3_clear;
  logic                       c3_overlap;

  // Hold buffer
  logic [HOLD_ENTRIES-1:0]    hold_valid;
  logic [LINE_WIDTH-1:0]      hold_address [HOLD_ENTRIES];
  logic [TAG_WIDTH-1:0]       hold_tag [HOLD_ENTRIES];
  logic [OPCODE_WIDTH-1:0]    hold_opcode [HOLD_ENTRIES];
  region_vector_t             hold_conflict [HOLD_ENTRIES];
  region_vector_t             hold_blocking [HOLD_ENTRIES];
  logic [HOLD_ENTRIES-1:0]    hold_empty_mask;
  logic [HOLD_ENTRIES-1:0]    hold_overlap;
  logic [HOLD_ENTRIES-1:0]    free_vector;
  logic [HOLD_ENTRIES-1:0]    free_other;
  logic                       free_refresh;

  // Release candidate
  logic                       release_valid;
  logic [HOLD_ENTRIES-1:0]    release_vector;
  logic [WAIT_WIDTH-1:0]      release_wait;
  logic [HOLD_ENTRIES-1:0]    release_pointer;
  logic [HOLD_ENTRIES-1:0]    release_candidates;
  logic [HOLD_ENTRIES-1:0]    release_above;
  logic [HOLD_ENTRIES-1:0]    release_grant;
  logic                       release_load;
  logic                       release_force;
  read_t                      release_read;
  region_vector_t             release_blocking;
  logic                       release_overlap;

  // C3 decision
  logic                       room;
  logic                       push;
  logic                       push_release;
  logic                       push_passing;
  logic                       park;
  read_t                      push_read;
  region_vector_t             push_blocking;

  // C4 skid buffer
  logic                       output_valid;
  read_t                      output_read;
  region_vector_t             output_blocking;
  logic                       skid_valid;
  read_t                      skid_read;
  region_vector_t             skid_blocking;
  logic                       output_free;
  logic                       output_overlap;
  logic                       skid_overlap;

  // Reservation count
  logic [COUNT_WIDTH-1:0]     resident;
  logic [COUNT_WIDTH-1:0]     resident_next;
  logic [COUNT_WIDTH:0]       reserved;
  logic                       ready_next;

  // C1: port register
  always_ff @(posedge clock) begin
    if (reset) begin
      c1_valid <= 1'b0;
    end else begin
      c1_valid <= m2s_req_valid && m2s_req_ready;
    end
  end

  always_ff @(posedge clock) begin
    c1_read.address <= m2s_req_addr;
    c1_read.tag <= m2s_req_tag;
    c1_read.opcode <= m2s_req_opcode;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      c2_valid <= 1'b0;
    end else begin
      c2_valid <= c1_valid;
    end
  end

  always_ff @(posedge clock) begin
    c2_read <= c1_read;
  end

  // C2: compare against the table
  always_comb begin
    for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin
      c2_conflict[entry] = region_valid[entry] && overlaps(c2_read.address, region_base[entry*LINE_WIDTH +: LINE_WIDTH],
                                                           region_mask[entry*MAX_SIZE +: MAX_SIZE]);
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      c3_valid <= 1'b0;
      c3_conflict <= '0;
    end else begin
      c3_valid <= c2_valid;
      c3_conflict <= c2_valid ? c2_conflict : '0;
    end
  end

  always_ff @(posedge clock) begin
    c3_read <= c2_read;
  end

  // Allocation of the previous cycle
  // Blocking bits are set one cycle after the allocation, from registered copies, so that no path runs from the
  // translation unit into the masks. By then the reads that were in C2 to C4 or held are in C3 to C4 or held, and
  // the read now in C2 has already been compared against the new region, so C2 is left out.
  always_ff @(posedge clock) begin
    if (reset) begin
      allocation_valid <= 1'b0;
    end else begin
      allocation_valid <= region_allocate;
    end
  end

  always_ff @(posedge clock) begin
    if (region_allocate) begin
      allocation_vector <= allocate_vector;
      allocation_base <= allocate_base;
      allocation_mask <= allocate_mask;
    end
  end

  // C3: masks with this cycle's retirement and the last allocation applied
  assign c3_overlap = c3_valid && allocation_valid && overlaps(c3_read.address, allocation_base, allocation_mask);
  assign c3_conflict_live = c3_conflict & ~region_retire;
  assign c3_blocking_live = (c3_overlap ? allocation_vector : '0) & ~region_retire;
  assign c3_clear = c3_valid && (c3_conflict_live == '0);

  // Hold buffer state
  always_comb begin
    for (int index = 0; index < HOLD_ENTRIES; index++) begin
      hold_empty_mask[index] = hold_conflict[index] == '0;
      hold_overlap[index] = hold_valid[index] && allocation_valid
                            && overlaps(hold_address[index], allocation_base, allocation_mask);
    end
  end

  // Park target, picked a cycle ahead
  // A target of zero is refreshed in the next cycle. The reservation count keeps C3 empty until then, because the
  // hold buffer only runs out of other free entries when it holds every read that is inside.
  assign free_refresh = park || (free_vector == '0);
  assign free_other = ~hold_valid & ~free_vector;

  always_ff @(posedge clock) begin
    if (reset) begin
      free_vector <= '0;
    end else if (free_refresh) begin
      free_vector <= lowest(free_other);
    end
  end

  // Release candidate: one held read whose mask is empty, picked round-robin
  assign release_candidates = hold_valid & hold_empty_mask & ~(release_valid ? release_vector : '0);
  assign release_above = lowest(release_candidates & release_pointer);
  assign release_grant = (release_above != '0) ? release_above : lowest(release_candidates);
  assign release_force = release_valid && (release_wait == WAIT_WIDTH'(RELEASE_WAIT));

  always_comb begin
    release_read = '0;
    release_blocking = '0;
    release_overlap = 1'b0;
    for (int index = 0; index < HOLD_ENTRIES; index++) begin
      if (release_vector[index]) begin
        release_read.address = release_read.address | hold_address[index];
        release_read.tag = release_read.tag | hold_tag[index];
        release_read.opcode = release_read.opcode | hold_opcode[index];
        release_blocking = release_blocking | hold_blocking[index];
        release_overlap = release_overlap | hold_overlap[index];
      end
    end
  end

  // C3 decision
  // A released read goes when no read passes, or after waiting RELEASE_WAIT cycles. The passing read then parks with
  // an empty mask on the entry it reserved.
  assign room = !skid_valid;
  assign push_release = room && release_valid && (release_force || !c3_clear);
  assign push_passing = room && c3_clear && !push_release;
  assign push = push_release || push_passing;
  assign park = c3_valid && !push_passing;

  always_comb begin
    if (push_release) begin
      push_read = release_read;
      push_blocking = (release_blocking | (release_overlap ? allocation_vector : '0)) & ~region_retire;
    end else begin
      push_read = c3_read;
      push_blocking = c3_blocking_live;
    end
  end

  assign release_load = !release_valid || push_release;

  always_ff @(posedge clock) begin
    if (reset) begin
      release_valid <= 1'b0;
      release_vector <= '0;
      release_pointer <= '0;
    end else if (release_load) begin
      release_valid <= release_candidates != '0;
      release_vector <= release_grant;
      if (release_candidates != '0) begin
        release_pointer <= ~(release_grant | (release_grant - 1'b1));
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset || release_load) begin
      release_wait <= '0;
    end else if (release_wait != WAIT_WIDTH'(RELEASE_WAIT)) begin
      release_wait <= release_wait + 1'b1;
    end
  end

  // Hold buffer entries
  // The C3 read is written into the target entry every cycle, and the entry becomes valid only when it parks.
  always_ff @(posedge clock) begin
    for (int index = 0; index < HOLD_ENTRIES; index++) begin
      if (reset) begin
        hold_valid[index] <= 1'b0;
        hold_conflict[index] <= '0;
        hold_blocking[index] <= '0;
      end else if (free_vector[index]) begin
        hold_valid[index] <= park;
        hold_conflict[index] <= park ? c3_conflict_live : '0;
        hold_blocking[index] <= park ? c3_blocking_live : '0;
      end else if (push_release && release_vector[index]) begin
        hold_valid[index] <= 1'b0;
        hold_conflict[index] <= '0;
        hold_blocking[index] <= '0;
      end else begin
        hold_conflict[index] <= hold_conflict[index] & ~region_retire;
        hold_blocking[index] <= (hold_blocking[index] | (hold_overlap[index] ? allocation_vector : '0))
                                & ~region_retire;
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int index = 0; index < HOLD_ENTRIES; index++) begin
      if (free_vector[index]) begin
        hold_address[index] <= c3_read.address;
        hold_tag[index] <= c3_read.tag;
        hold_opcode[index] <= c3_read.opcode;
      end
    end
  end

  // C4: hostrd port register and skid entry
  // The port register moves on hostrd_ready directly. Everything else looks only at the skid entry, so a read is
  // pushed only while the skid entry is empty.
  assign output_free = !output_valid || hostrd_ready;
  assign output_overlap = output_valid && allocation_valid
                          && overlaps(output_read.address, allocation_base, allocation_mask);
  assign skid_overlap = skid_valid && allocation_valid && overlaps(skid_read.address, allocation_base, allocation_mask);

  always_ff @(posedge clock) begin
    if (reset) begin
      output_valid <= 1'b0;
      output_read <= '0;
      output_blocking <= '0;
    end else if (output_free) begin
      output_valid <= skid_valid || push;
      if (skid_valid) begin
        output_read <= skid_read;
        output_blocking <= (skid_blocking | (skid_overlap ? allocation_vector : '0)) & ~region_retire;
      end else if (push) begin
        output_read <= push_read;
        output_blocking <= push_blocking;
      end else begin
        output_blocking <= '0;
      end
    end else begin
      output_blocking <= (output_blocking | (output_overlap ? allocation_vector : '0)) & ~region_retire;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      skid_valid <= 1'b0;
      skid_blocking <= '0;
    end else if (output_free) begin
      skid_valid <= 1'b0;
      skid_blocking <= '0;
    end else if (push) begin
      skid_valid <= 1'b1;
      skid_blocking <= push_blocking;
    end else begin
      skid_blocking <= (skid_blocking | (skid_overlap ? allocation_vector : '0)) & ~region_retire;
    end
  end

  always_ff @(posedge clock) begin
    if (push && !output_free) begin
      skid_read <= push_read;
    end
  end

  assign hostrd_valid = output_valid;
  assign hostrd_addr = output_read.address;
  assign hostrd_tag = output_read.tag;
  assign hostrd_opcode = output_read.opcode;

  // Departure report
  always_ff @(posedge clock) begin
    if (reset) begin
      m2s_sent_valid <= 1'b0;
      m2s_sent_tag <= '0;
    end else begin
      m2s_sent_valid <= output_valid && hostrd_ready;
      if (output_valid && hostrd_ready) begin
        m2s_sent_tag <= output_read.tag;
      end
    end
  end

  // Blocking masks, ORed over every read inside
  always_ff @(posedge clock) begin
    region_vector_t blocked;
    blocked = output_blocking | skid_blocking;
    for (int index = 0; index < HOLD_ENTRIES; index++) begin
      blocked = blocked | hold_blocking[index];
    end
    if (reset) begin
      region_blocked <= '0;
    end else begin
      region_blocked <= blocked;
    end
  end

  // Reservation count
  // resident counts the reads in C2, C3 and the hold buffer. Ready for the next cycle assumes that a read is taken in
  // this cycle whenever ready is high, and that a read leaves only when one is pushed to C4.
  assign resident_next = resident + COUNT_WIDTH'(c1_valid) - COUNT_WIDTH'(push);
  assign reserved = (COUNT_WIDTH + 1)'(resident) + (COUNT_WIDTH + 1)'(c1_valid) + (COUNT_WIDTH + 1)'(m2s_req_ready);
  assign ready_next = mc_ready && (push ? (reserved <= (COUNT_WIDTH + 1)'(HOLD_ENTRIES))
                                        : (reserved < (COUNT_WIDTH + 1)'(HOLD_ENTRIES)));

  always_ff @(posedge clock) begin
    if (reset) begin
      resident <= '0;
      m2s_req_ready <= 1'b0;
    end else begin
      resident <= resident_next;
      m2s_req_ready <= ready_next;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      read_check_idle <= 1'b1;
    end else begin
      read_check_idle <= !(m2s_req_valid && m2s_req_ready) && (resident_next == '0)
                         && !(output_valid && !hostrd_ready) && !skid_valid && !push;
    end
  end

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
      assert (!park || free_vector != '0);
      assert ((free_vector & hold_valid) == '0);
      assert (resident + COUNT_WIDTH'(c1_valid) <= COUNT_WIDTH'(HOLD_ENTRIES));
      assert (!(push && skid_valid));
    end
  end

endmodule
