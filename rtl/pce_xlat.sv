// Page translation of one descriptor at a time
//
// A descriptor is checked as it is taken, then its pages are looked up one per cycle in a 4-way, 256-set cache. The
// SRAMs are read in the issue cycle, the tags are compared in the next one and the result is acted on in the third.
// A miss waits in the miss register for firmware's refill, which is written into the set by a read-modify-write,
// and the walk restarts at the missed page. Once every page has hit, the descriptor is offered to the tracker, and
// after allocation its pages leave the page buffer for the sequencer.
module pce_xlat
  import pce_pkg::*;
#(
  parameter int TRACKER_DEPTH = 32
) (
  input  logic                  clock,
  input  logic                  reset,

  // Head descriptor from the queue
  input  logic                  descriptor_valid,
  output logic                  descriptor_take,
  input  logic [7:0]            descriptor_operation,
  input  logic [4:0]            descriptor_size,
  input  logic [15:0]           descriptor_id,
  input  logic [LINE_WIDTH-1:0] descriptor_base,
  input  logic [17:0]           descriptor_immediate,

  // Allocation
  output logic                  alloc_valid,
  output logic [1:0]            alloc_status,
  output logic [LINE_WIDTH-1:0] alloc_base,
  output logic [4:0]            alloc_size,
  output logic [15:0]           alloc_id,
  output logic [15:0]           alloc_commands,
  input  logic                  alloc_ready,
  input  logic [$clog2(TRACKER_DEPTH)-1:0] alloc_entry,

  // Pages to the sequencer
  output logic                  page_valid,
  input  logic                  page_ready,
  output logic [$clog2(TRACKER_DEPTH)-1:0] page_tag,
  output logic [BANK_WIDTH-1:0] page_bank,
  output logic [ROW_WIDTH-1:0]  page_row,
  output logic [COLUMN_WIDTH-1:0] page_column,
  output logic [7:0]            page_count,
  output logic [7:0]            page_operation,
  output logic [17:0]           page_immediate,
  input  logic                  region_abort,

  // Miss, refill and flush
  output logic                  miss_pending,
  output logic [PAGE_WIDTH-1:0] miss_page,
  input  logic                  refill_request,
  input  logic                  refill_fault,
  input  logic [BANK_WIDTH-1:0] refill_bank,
  input  logic [ROW_WIDTH-1:0]  refill_row,
  output logic                  refill_done,
  input  logic                  flush_request,
  output logic                  flush_done,

  // Status
  output logic                  xlat_idle
);

  localparam int SETS = 256;
  localparam int WAYS = 4;
  localparam int SET_WIDTH = 8;
  localparam int CACHE_TAG_WIDTH = PAGE_WIDTH - SET_WIDTH;
  localparam int INDEX_WIDTH = 4;
  localparam int MAPPING_WIDTH = BANK_WIDTH + ROW_WIDTH;
  localparam int HALF_WIDTH = 64;
  localparam int TAG_BITS = $clog2(TRACKER_DEPTH);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_WALK,
    STATE_MISS,
    STATE_REFILL,
    STATE_ALLOC,
    STATE_STREAM
  } state_t;

  state_t state;
  state_t state_next;

  // Descriptor being translated
  logic [7:0]               operation;
  logic [17:0]              immediate;
  logic [COLUMN_WIDTH-1:0]  first_column;
  logic [7:0]               pim_count;
  logic [INDEX_WIDTH-1:0]   last_index;
  logic [PAGE_WIDTH-1:0]    base_page;

  // Walk pipeline
  logic [INDEX_WIDTH-1:0]   issue_index;
  logic                     issue_done;
  logic                     lookup_valid;
  logic [INDEX_WIDTH-1:0]   lookup_index;
  logic [CACHE_TAG_WIDTH-1:0] lookup_tag;
  logic [WAYS-1:0]          lookup_ways;
  logic                     result_valid;
  logic                     result_hit;
  logic [INDEX_WIDTH-1:0]   result_index;
  logic [MAPPING_WIDTH-1:0] result_mapping;

  logic [PAGE_WIDTH-1:0]    issue_page;
  logic [SET_WIDTH-1:0]     issue_set;
  logic [WAYS-1:0]          set_ways;
  logic                     issue;
  logic                     miss_now;
  logic                     last_hit;
  logic [WAYS-1:0]          hit_ways;
  logic [MAPPING_WIDTH-1:0] hit_mapping;

  // Cache storage
  // A flat vector: as an array, synthesis took it for a memory with 3,072 write ports and spent ten minutes on it
  logic [WAYS*SETS-1:0]     way_valid;
  logic [127:0]             ram01_read_data;
  logic [127:0]             ram23_read_data;
  logic [HALF_WIDTH-1:0]    way_data [WAYS];
  logic                     ram_lookup;

  // Refill
  logic                     refill_request_registered;
  logic                     refill_fault_registered;
  logic                     refill_new;
  logic [HALF_WIDTH-1:0]    refill_half;
  logic [1:0]               replace_way;
  logic [1:0]               install_way;
  logic                     install;
  logic [127:0]             install_old;
  logic [127:0]             install_data;

  // Flush
  logic                     flush_request_registered;
  logic                     flush_now;

  // Page buffer and stream
  logic [MAPPING_WIDTH-1:0] page_buffer [MAX_PAGES];
  logic [INDEX_WIDTH-1:0]   stream_index;
  logic [TAG_BITS-1:0]      stream_tag;
  logic                     stream_load;
  logic                     page_valid_next;
  logic                     allocated;
  logic                     refill_fault_now;

  // Checks at intake
  logic [10:0]              size_mask;
  logic                     size_large;
  logic [2:0]               page_shift;
  logic                     rejected;

  // Intake
  assign descriptor_take = (state == STATE_IDLE);

  always_comb begin
    for (int bit_index = 0; bit_index < 11; bit_index++) begin
      size_mask[bit_index] = (descriptor_size > 5'(bit_index));
    end
  end

  assign rejected = (descriptor_size > 5'(MAX_SIZE)) || ((descriptor_base[10:0] & size_mask) != '0);
  assign size_large = (descriptor_size >= 5'd7);
  assign page_shift = 3'(descriptor_size - 5'd7);

  assign allocated = (state == STATE_ALLOC) && alloc_valid && alloc_ready;

  // Walk control
  assign issue_page = {base_page[PAGE_WIDTH-1:INDEX_WIDTH], base_page[INDEX_WIDTH-1:0] | issue_index};
  assign issue_set = issue_page[SET_WIDTH-1:0];
  assign miss_now = result_valid && !result_hit;
  assign last_hit = result_valid && result_hit && (result_index == last_index);
  assign issue = (state == STATE_WALK) && !issue_done && !miss_now;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      set_ways[way] = way_valid[way*SETS + int'(issue_set)];
    end
  end

  // Tag compare
  assign way_data[0] = ram01_read_data[63:0];
  assign way_data[1] = ram01_read_data[127:64];
  assign way_data[2] = ram23_read_data[63:0];
  assign way_data[3] = ram23_read_data[127:64];

  always_comb begin
    hit_mapping = '0;
    for (int way = 0; way < WAYS; way++) begin
      hit_ways[way] = lookup_ways[way] && (way_data[way][MAPPING_WIDTH +: CACHE_TAG_WIDTH] == lookup_tag);
      hit_mapping = hit_mapping | ({MAPPING_WIDTH{hit_ways[way]}} & way_data[way][MAPPING_WIDTH-1:0]);
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      lookup_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      lookup_valid <= issue;
      result_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (issue || refill_new) begin
      lookup_ways <= set_ways;
    end
    if (issue) begin
      lookup_index <= issue_index;
      lookup_tag <= issue_page[PAGE_WIDTH-1:SET_WIDTH];
    end
    result_hit <= |hit_ways;
    result_index <= lookup_index;
    result_mapping <= hit_mapping;
  end

  always_ff @(posedge clock) begin
    if (result_valid && result_hit) begin
      page_buffer[result_index] <= result_mapping;
    end
  end

  // Refill and flush requests
  // Both arrive as cfg_clk levels, registered here before use. A request seen in a state that has no miss is
  // answered at once, so the handshake never hangs after a core reset.
  always_ff @(posedge clock) begin
    if (reset) begin
      refill_request_registered <= 1'b0;
      refill_fault_registered <= 1'b0;
      flush_request_registered <= 1'b0;
    end else begin
      refill_request_registered <= refill_request;
      refill_fault_registered <= refill_fault;
      flush_request_registered <= flush_request;
    end
  end

  assign refill_new = (state == STATE_MISS) && refill_request_registered && !refill_done && !refill_fault_registered;
  assign refill_fault_now = (state == STATE_MISS) && refill_request_registered && !refill_done && refill_fault_registered;
  assign install = (state == STATE_REFILL);
  assign flush_now = flush_request_registered && !flush_done;

  always_ff @(posedge clock) begin
    if (reset) begin
      refill_done <= 1'b0;
    end else if (!refill_request_registered) begin
      refill_done <= 1'b0;
    end else if (!refill_done && (state != STATE_REFILL) && !refill_new) begin
      refill_done <= 1'b1;
    end else if (install) begin
      refill_done <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      flush_done <= 1'b0;
    end else begin
      flush_done <= flush_request_registered;
    end
  end

  always_ff @(posedge clock) begin
    if (refill_new) begin
      refill_half <= HALF_WIDTH'({issue_page[PAGE_WIDTH-1:SET_WIDTH], refill_bank, refill_row});
    end
  end

  // Replacement: an invalid way, else the round-robin way
  always_comb begin
    install_way = replace_way;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (!lookup_ways[way]) begin
        install_way = 2'(way);
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      replace_way <= '0;
    end else if (install && (&lookup_ways)) begin
      replace_way <= replace_way + 2'd1;
    end
  end

  // Each RAM word holds two ways, so the other half is written back as read
  assign install_old = install_way[1] ? ram23_read_data : ram01_read_data;
  assign install_data = install_way[0] ? {refill_half, install_old[63:0]} : {install_old[127:64], refill_half};
  assign ram_lookup = issue || refill_new;

  pce_sram_xlat u_ram_way01 (
    .clock      (clock),
    .enable     (ram_lookup || (install && !install_way[1])),
    .write      (install),
    .address    (issue_set),
    .write_data (install_data),
    .read_data  (ram01_read_data)
  );

  pce_sram_xlat u_ram_way23 (
    .clock      (clock),
    .enable     (ram_lookup || (install && install_way[1])),
    .write      (install),
    .address    (issue_set),
    .write_data (install_data),
    .read_data  (ram23_read_data)
  );

  // Valid bits
  // A flush clears every bit in one cycle. An install in the same cycle is ordered after the flush.
  always_ff @(posedge clock) begin
    for (int way = 0; way < WAYS; way++) begin
      for (int set_index = 0; set_index < SETS; set_index++) begin
        if (reset) begin
          way_valid[way*SETS + set_index] <= 1'b0;
        end else if (install && (install_way == 2'(way)) && (issue_set == SET_WIDTH'(set_index))) begin
          way_valid[way*SETS + set_index] <= 1'b1;
        end else if (flush_now) begin
          way_valid[way*SETS + set_index] <= 1'b0;
        end
      end
    end
  end

  // Page stream
  assign stream_load = (state == STATE_STREAM) && (!page_valid || page_ready);

  assign page_valid_next = !region_abort && (stream_load || (page_valid && !page_ready));

  always_ff @(posedge clock) begin
    if (reset) begin
      page_valid <= 1'b0;
    end else begin
      page_valid <= page_valid_next;
    end
  end

  always_ff @(posedge clock) begin
    if (stream_load) begin
      page_tag <= stream_tag;
      {page_bank, page_row} <= page_buffer[stream_index];
      page_column <= first_column;
      page_count <= pim_count;
      page_operation <= operation;
      page_immediate <= immediate;
    end
  end

  // Main state
  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (descriptor_valid) begin
          state_next = state_t'(rejected ? STATE_ALLOC : STATE_WALK);
        end
      end
      STATE_WALK: begin
        if (miss_now) begin
          state_next = STATE_MISS;
        end else if (last_hit) begin
          state_next = STATE_ALLOC;
        end
      end
      STATE_MISS: begin
        if (refill_request_registered && !refill_done) begin
          state_next = state_t'(refill_fault_registered ? STATE_ALLOC : STATE_REFILL);
        end
      end
      STATE_REFILL: begin
        state_next = STATE_WALK;
      end
      STATE_ALLOC: begin
        if (allocated) begin
          state_next = state_t'((alloc_status == STATUS_DONE) ? STATE_STREAM : STATE_IDLE);
        end
      end
      STATE_STREAM: begin
        if (region_abort || (stream_load && (stream_index == last_index))) begin
          state_next = STATE_IDLE;
        end
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      state <= STATE_IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Descriptor registers, loaded at intake
  always_ff @(posedge clock) begin
    if ((state == STATE_IDLE) && descriptor_valid) begin
      alloc_base <= descriptor_base;
      alloc_size <= descriptor_size;
      alloc_id <= descriptor_id;
      operation <= descriptor_operation;
      immediate <= descriptor_immediate;
      base_page <= descriptor_base[LINE_WIDTH-1:COLUMN_WIDTH];
      first_column <= size_large ? '0 : descriptor_base[COLUMN_WIDTH-1:0];
      pim_count <= size_large ? 8'd128 : (8'd1 << descriptor_size[2:0]);
      last_index <= size_large ? ((INDEX_WIDTH'(1) << page_shift) - INDEX_WIDTH'(1)) : '0;
    end
  end

  // Commands of the region: pages x (PIM commands + ACT + PRE)
  always_ff @(posedge clock) begin
    if (reset) begin
      alloc_commands <= '0;
    end else if ((state == STATE_IDLE) && descriptor_valid) begin
      if (rejected) begin
        alloc_commands <= '0;
      end else if (size_large) begin
        alloc_commands <= 16'd130 << page_shift;
      end else begin
        alloc_commands <= (16'd1 << descriptor_size[2:0]) + 16'd2;
      end
    end else if (refill_fault_now) begin
      alloc_commands <= '0;
    end
  end

  // Allocation request
  always_ff @(posedge clock) begin
    if (reset) begin
      alloc_valid <= 1'b0;
      alloc_status <= STATUS_DONE;
    end else if ((state == STATE_IDLE) && descriptor_valid) begin
      alloc_valid <= rejected;
      alloc_status <= rejected ? STATUS_REJECTED : STATUS_DONE;
    end else if (last_hit && (state == STATE_WALK)) begin
      alloc_valid <= 1'b1;
    end else if (refill_fault_now) begin
      alloc_valid <= 1'b1;
      alloc_status <= STATUS_FAULT;
    end else if (allocated) begin
      alloc_valid <= 1'b0;
    end
  end

  // Issue position
  always_ff @(posedge clock) begin
    if (reset) begin
      issue_index <= '0;
      issue_done <= 1'b0;
    end else if ((state == STATE_IDLE) && descriptor_valid) begin
      issue_index <= '0;
      issue_done <= 1'b0;
    end else if ((state == STATE_WALK) && miss_now) begin
      issue_index <= result_index;
      issue_done <= 1'b0;
    end else if (issue) begin
      issue_index <= issue_index + INDEX_WIDTH'(1);
      issue_done <= (issue_index == last_index);
    end
  end

  // Miss register
  always_ff @(posedge clock) begin
    if (reset) begin
      miss_pending <= 1'b0;
      miss_page <= '0;
    end else if ((state == STATE_WALK) && miss_now) begin
      miss_pending <= 1'b1;
      miss_page <= {base_page[PAGE_WIDTH-1:INDEX_WIDTH], base_page[INDEX_WIDTH-1:0] | result_index};
    end else if (install || refill_fault_now) begin
      miss_pending <= 1'b0;
    end
  end

  // Stream position
  always_ff @(posedge clock) begin
    if (reset) begin
      stream_index <= '0;
      stream_tag <= '0;
    end else if (allocated) begin
      stream_index <= '0;
      stream_tag <= alloc_entry;
    end else if (stream_load) begin
      stream_index <= stream_index + INDEX_WIDTH'(1);
    end
  end

  // Status
  always_ff @(posedge clock) begin
    if (reset) begin
      xlat_idle <= 1'b1;
    end else begin
      xlat_idle <= (state_next == STATE_IDLE) && !page_valid_next;
    end
  end

endmodule
