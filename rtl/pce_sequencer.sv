// Expansion of translated pages into ACT, PIM and PRE commands
//
// Pages wait in a 32-entry FIFO, and the head page goes to its bank's cursor once that cursor is free and its region
// may expand, so pages leave strictly in order. Each cursor emits ACT, the page's PIM commands in rising column order
// and PRE. Every cycle a round-robin pick among the busy cursors whose queue has room is registered, and in the next
// cycle that bank's room is checked again, the command word is built and written, and the cursor advances.
module pce_sequencer
  import pce_pkg::*;
#(
  parameter int TRACKER_DEPTH = 32
) (
  input  logic                     clock,
  input  logic                     reset,

  // Pages from translation
  input  logic                     page_valid,
  output logic                     page_ready,
  input  logic [$clog2(TRACKER_DEPTH)-1:0] page_tag,
  input  logic [BANK_WIDTH-1:0]    page_bank,
  input  logic [ROW_WIDTH-1:0]     page_row,
  input  logic [COLUMN_WIDTH-1:0]  page_column,
  input  logic [7:0]               page_count,
  input  logic [7:0]               page_operation,
  input  logic [17:0]              page_immediate,

  // Region state from the tracker
  input  logic [TRACKER_DEPTH-1:0] expand_enable,
  input  logic                     region_abort,

  // Bank queue writes
  output logic                     queue_write_valid,
  output logic [BANK_WIDTH-1:0]    queue_write_bank,
  output logic [63:0]              queue_write_command,
  input  logic [BANKS-1:0]         queue_full,

  output logic                     sequencer_empty
);

  localparam int FIFO_DEPTH = 32;
  localparam int POINTER_WIDTH = 5;
  localparam int SIZE_WIDTH = 3;
  localparam int TAG_BITS = $clog2(TRACKER_DEPTH);
  localparam int ENTRIES = 1 << TAG_BITS;

  typedef struct packed {
    logic [TAG_BITS-1:0]    tag;
    logic [BANK_WIDTH-1:0]  bank;
    logic [ROW_WIDTH-1:0]   row;
  } page_t;

  // Page FIFO
  page_t                    fifo [FIFO_DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   fifo_count;
  logic [POINTER_WIDTH:0]   fifo_count_next;
  logic                     fifo_write;

  // Region table
  logic [7:0]               region_operation [TRACKER_DEPTH];
  logic [17:0]              region_immediate [TRACKER_DEPTH];
  logic [COLUMN_WIDTH-1:0]  region_column [TRACKER_DEPTH];
  logic [SIZE_WIDTH-1:0]    region_size [TRACKER_DEPTH];
  logic [SIZE_WIDTH-1:0]    page_size;

  // Head page
  logic                     head_valid;
  logic                     head_valid_next;
  page_t                    head;
  logic                     head_load;
  logic                     dispatch;
  logic [ENTRIES-1:0]       expand_enable_padded;
  logic [COLUMN_WIDTH-1:0]  head_column;
  logic [SIZE_WIDTH-1:0]    head_size;

  // Cursors, one per bank
  logic [BANKS-1:0]         busy;
  logic [BANKS-1:0]         busy_next;
  logic [1:0]               phase [BANKS];
  logic [TAG_BITS-1:0]      cursor_tag [BANKS];
  logic [ROW_WIDTH-1:0]     cursor_row [BANKS];
  logic [COLUMN_WIDTH-1:0]  cursor_column [BANKS];
  logic [SIZE_WIDTH-1:0]    cursor_size [BANKS];
  logic [BANKS-1:0]         cursor_load;
  logic [BANKS-1:0]         cursor_last;
  logic [BANKS-1:0]         closing;

  // Pick and write
  logic [BANKS-1:0]         pick_request;
  logic [BANKS-1:0]         pick_grant;
  logic [BANKS-1:0]         granted;
  logic [BANKS-1:0]         fire;
  logic [BANK_WIDTH-1:0]    granted_bank;
  logic [TAG_BITS-1:0]      granted_tag;
  logic [1:0]               granted_kind;
  logic [ROW_WIDTH-1:0]     granted_row;
  logic [COLUMN_WIDTH-1:0]  granted_column;
  logic [7:0]               granted_operation;
  logic [17:0]              granted_immediate;
  logic                     granted_pim;
  logic [TAG_BITS-1:0]      queue_write_tag;
  logic [CMD_TAG_LSB-1:0]   queue_write_fields;

  // FIFO write
  assign fifo_write = page_valid && page_ready && !region_abort;

  always_ff @(posedge clock) begin
    if (fifo_write) begin
      fifo[write_pointer] <= {page_tag, page_bank, page_row};
    end
  end

  // Region table
  // Operation, immediate, first column and count are the same for every page of a region, so they are kept once per
  // entry and rewritten by each page. A tag comes back only after its region has retired, so the entry never
  // changes under a page or cursor that still reads it.
  always_comb begin
    page_size[0] = page_count[1] || page_count[3] || page_count[5] || page_count[7];
    page_size[1] = page_count[2] || page_count[3] || page_count[6] || page_count[7];
    page_size[2] = page_count[4] || page_count[5] || page_count[6] || page_count[7];
  end

  always_ff @(posedge clock) begin
    for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin
      if (fifo_write && (page_tag == TAG_BITS'(entry))) begin
        region_operation[entry] <= page_operation;
        region_immediate[entry] <= page_immediate;
        region_column[entry] <= page_column;
        region_size[entry] <= page_size;
      end
    end
  end

  // Dispatch of the head page
  assign expand_enable_padded = ENTRIES'(expand_enable);
  assign dispatch = head_valid && !busy[head.bank] && expand_enable_padded[head.tag] && !region_abort;
  assign head_load = (!head_valid || dispatch) && (fifo_count != '0) && !region_abort;
  assign head_valid_next = !region_abort && (head_load || (head_valid && !dispatch));
  assign fifo_count_next = region_abort ? '0 :
                           fifo_count + {{POINTER_WIDTH{1'b0}}, fifo_write} - {{POINTER_WIDTH{1'b0}}, head_load};

  always_comb begin
    head_column = '0;
    head_size = '0;
    for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin
      if (head.tag == TAG_BITS'(entry)) begin
        head_column = region_column[entry];
        head_size = region_size[entry];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
      head_valid <= 1'b0;
      page_ready <= 1'b0;
    end else begin
      if (region_abort) begin
        write_pointer <= '0;
        read_pointer <= '0;
      end else begin
        write_pointer <= write_pointer + {{(POINTER_WIDTH-1){1'b0}}, fifo_write};
        read_pointer <= read_pointer + {{(POINTER_WIDTH-1){1'b0}}, head_load};
      end
      fifo_count <= fifo_count_next;
      head_valid <= head_valid_next;
      page_ready <= (fifo_count_next < (POINTER_WIDTH+1)'(FIFO_DEPTH));
    end
  end

  always_ff @(posedge clock) begin
    if (head_load) begin
      head <= fifo[read_pointer];
    end
  end

  // Pick
  // A pick is written in the next cycle, so a cursor whose PRE is being written now would be free by then.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      closing[bank] = granted[bank] && (phase[bank] == KIND_PRE);
      pick_request[bank] = busy[bank] && !queue_full[bank] && !closing[bank];
    end
  end

  pce_round_robin #(
    .WIDTH (BANKS)
  ) u_pick (
    .clock   (clock),
    .reset   (reset),
    .request (pick_request),
    .grant   (pick_grant)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      granted <= '0;
    end else if (region_abort) begin
      granted <= '0;
    end else begin
      granted <= pick_grant;
    end
  end

  // Command word of the granted cursor
  always_comb begin
    granted_bank = '0;
    granted_tag = '0;
    granted_kind = '0;
    granted_row = '0;
    granted_column = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (granted[bank]) begin
        granted_bank = granted_bank | BANK_WIDTH'(bank);
        granted_tag = granted_tag | cursor_tag[bank];
        granted_kind = granted_kind | phase[bank];
        granted_row = granted_row | cursor_row[bank];
        granted_column = granted_column | cursor_column[bank];
      end
    end
  end

  always_comb begin
    granted_operation = '0;
    granted_immediate = '0;
    for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin
      if (granted_tag == TAG_BITS'(entry)) begin
        granted_operation = region_operation[entry];
        granted_immediate = region_immediate[entry];
      end
    end
  end

  assign granted_pim = (granted_kind == KIND_PIM);
  assign fire = granted & ~queue_full & {BANKS{!region_abort}};

  always_ff @(posedge clock) begin
    if (reset) begin
      queue_write_valid <= 1'b0;
    end else begin
      queue_write_valid <= |fire;
    end
  end

  always_ff @(posedge clock) begin
    if (|granted) begin
      queue_write_bank <= granted_bank;
      queue_write_tag <= granted_tag;
      queue_write_fields <= '0;
      queue_write_fields[CMD_KIND_LSB +: 2] <= granted_kind;
      queue_write_fields[CMD_BANK_LSB +: BANK_WIDTH] <= granted_bank;
      queue_write_fields[CMD_ROW_LSB +: ROW_WIDTH] <= granted_row;
      if (granted_pim) begin
        queue_write_fields[CMD_COLUMN_LSB +: COLUMN_WIDTH] <= granted_column;
        queue_write_fields[CMD_OPERATION_LSB +: 8] <= granted_operation;
        queue_write_fields[CMD_IMMEDIATE_LSB +: 18] <= granted_immediate;
      end
    end
  end

  // Tag bits above the depth's are constant zero.
  assign queue_write_command = {ENTRY_WIDTH'(queue_write_tag), queue_write_fields};

  // Cursors
  // The count is a power of two and the first column is aligned to it, so the last PIM command is the one whose
  // column has every bit below the size set.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      cursor_load[bank] = dispatch && (head.bank == BANK_WIDTH'(bank));
      cursor_last[bank] = 1'b1;
      for (int bit_index = 0; bit_index < COLUMN_WIDTH; bit_index++) begin
        if ((SIZE_WIDTH'(bit_index) < cursor_size[bank]) && !cursor_column[bank][bit_index]) begin
          cursor_last[bank] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (region_abort) begin
        busy_next[bank] = 1'b0;
      end else if (cursor_load[bank]) begin
        busy_next[bank] = 1'b1;
      end else if (fire[bank] && (phase[bank] == KIND_PRE)) begin
        busy_next[bank] = 1'b0;
      end else begin
        busy_next[bank] = busy[bank];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      busy <= '0;
    end else begin
      busy <= busy_next;
    end
  end

  always_ff @(posedge clock) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (cursor_load[bank]) begin
        phase[bank] <= KIND_ACT;
        cursor_tag[bank] <= head.tag;
        cursor_row[bank] <= head.row;
        cursor_column[bank] <= head_column;
        cursor_size[bank] <= head_size;
      end else if (fire[bank]) begin
        if (phase[bank] == KIND_ACT) begin
          phase[bank] <= KIND_PIM;
        end else if (phase[bank] == KIND_PIM) begin
          cursor_column[bank] <= cursor_column[bank] + COLUMN_WIDTH'(1);
          if (cursor_last[bank]) begin
            phase[bank] <= KIND_PRE;
          end
        end
      end
    end
  end

  // Status
  always_ff @(posedge clock) begin
    if (reset) begin
      sequencer_empty <= 1'b1;
    end else begin
      sequencer_empty <= (fifo_count_next == '0) && !head_valid_next && (busy_next == '0) && !(|fire);
    end
  end

endmodule
