// Executed region tags from mc_clk to core_clk
//
// An eight-word asynchronous FIFO: words are flops written on mc_clk and read on core_clk behind Gray pointers, each
// pointer bit through its own synchronizer. The core side takes one word every cycle that it sees one. The pointer
// synchronizers have three stages, one more than mc_ready and core_in_reset, so that after a reset of either side the
// other side stops before it sees the pointer jump back to zero.
module pce_tag_fifo
  import pce_pkg::*;
(
  input  logic                   mc_clock,
  input  logic                   mc_reset,
  input  logic                   core_in_reset,
  input  logic                   credit_tag_valid,
  input  logic [ENTRY_WIDTH-1:0] credit_tag,

  input  logic                   core_clock,
  input  logic                   core_reset,
  input  logic                   mc_ready,
  output logic                   executed_valid,
  output logic [ENTRY_WIDTH-1:0] executed_tag
);

  localparam int DEPTH = 8;
  localparam int INDEX_WIDTH = $clog2(DEPTH);
  localparam int POINTER_WIDTH = INDEX_WIDTH + 1;

  function automatic logic [POINTER_WIDTH-1:0] binary_to_gray(input logic [POINTER_WIDTH-1:0] value);
    return value ^ (value >> 1);
  endfunction

  logic [ENTRY_WIDTH-1:0] word [DEPTH];

  // Write side
  logic                     write_enable;
  logic [POINTER_WIDTH-1:0] write_binary;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] read_gray_mc;
  logic                     full;

  // Read side
  logic [POINTER_WIDTH-1:0] read_binary;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [POINTER_WIDTH-1:0] write_gray_core;
  logic                     pop;

  assign write_enable = credit_tag_valid && !core_in_reset;

  always_ff @(posedge mc_clock) begin
    if (mc_reset || core_in_reset) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_binary <= write_binary + 1'b1;
      write_gray <= binary_to_gray(write_binary + 1'b1);
    end
  end

  always_ff @(posedge mc_clock) begin
    if (write_enable) begin
      word[write_binary[INDEX_WIDTH-1:0]] <= credit_tag;
    end
  end

  // Full only for the check below: the core side drains faster than credits arrive
  pce_sync #(
    .STAGES(3)
  ) u_read_pointer_sync [POINTER_WIDTH-1:0] (
    .clock(mc_clock),
    .reset_n(!mc_reset),
    .data_in(read_gray),
    .data_out(read_gray_mc)
  );

  assign full = write_gray == {~read_gray_mc[POINTER_WIDTH-1:POINTER_WIDTH-2], read_gray_mc[POINTER_WIDTH-3:0]};

  // The check waits for the first reset, because before it the state is whatever the
  // simulator started with. The flag is a bit, so it starts at zero even where logic
  // starts random.
  bit reset_seen;

  always_ff @(posedge mc_clock) begin
    if (mc_reset) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge mc_clock) begin
    if (reset_seen && !mc_reset && write_enable) begin
      assert (!full);
    end
  end

  // Read side
  pce_sync #(
    .STAGES(3)
  ) u_write_pointer_sync [POINTER_WIDTH-1:0] (
    .clock(core_clock),
    .reset_n(!core_reset),
    .data_in(write_gray),
    .data_out(write_gray_core)
  );

  assign pop = mc_ready && (write_gray_core != read_gray);

  always_ff @(posedge core_clock) begin
    if (core_reset || !mc_ready) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_binary <= read_binary + 1'b1;
      read_gray <= binary_to_gray(read_binary + 1'b1);
    end
  end

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      executed_valid <= 1'b0;
    end else begin
      executed_valid <= pop;
    end
  end

  always_ff @(posedge core_clock) begin
    if (pop) begin
      executed_tag <= word[read_binary[INDEX_WIDTH-1:0]];
    end
  end

endmodule
