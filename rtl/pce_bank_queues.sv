// Bank command queues between the sequencer on core_clk and the issue unit on mc_clk
//
// The 32 queues of 16 commands sit in four two-clock macros, eight banks to a macro and 16 words to a bank. Each bank
// has a Gray write pointer on the core side and a Gray read pointer on the mc side, and every pointer bit crosses
// through its own synchronizer. queue_full rises one command early, because the sequencer can already have a write
// on its way when it samples the flag.
module pce_bank_queues
  import pce_pkg::*;
(
  input  logic                         core_clock,
  input  logic                         core_reset,
  input  logic                         mc_ready,
  input  logic                         queue_write_valid,
  input  logic [BANK_WIDTH-1:0]        queue_write_bank,
  input  logic [63:0]                  queue_write_command,
  output logic [BANKS-1:0]             queue_full,

  input  logic                         mc_clock,
  input  logic                         mc_reset,
  input  logic                         core_in_reset,
  output logic [BANKS-1:0]             queue_not_empty,
  input  logic [3:0]                   queue_read_valid,
  input  logic [3:0][2:0]              queue_read_bank,
  output logic [3:0][63:0]             queue_read_data
);

  localparam int MACROS = 4;
  localparam int MACRO_BANKS = BANKS / MACROS;
  localparam int MACRO_BANK_WIDTH = $clog2(MACRO_BANKS);
  localparam int INDEX_WIDTH = $clog2(QUEUE_DEPTH);
  localparam int POINTER_WIDTH = INDEX_WIDTH + 1;

  function automatic logic [POINTER_WIDTH-1:0] binary_to_gray(input logic [POINTER_WIDTH-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] gray_to_binary(input logic [POINTER_WIDTH-1:0] value);
    logic [POINTER_WIDTH-1:0] result;
    for (int bit_index = 0; bit_index < POINTER_WIDTH; bit_index++) begin
      result[bit_index] = ^(value >> bit_index);
    end
    return result;
  endfunction

  // Core side pointers
  logic [POINTER_WIDTH-1:0] write_binary [BANKS];
  logic [POINTER_WIDTH-1:0] write_gray [BANKS];
  logic [POINTER_WIDTH-1:0] read_gray_core [BANKS];
  logic [POINTER_WIDTH-1:0] read_binary_core [BANKS];
  logic [POINTER_WIDTH-1:0] occupancy [BANKS];
  logic [BANKS-1:0]         write_accept;

  // Mc side pointers
  logic [POINTER_WIDTH-1:0] read_binary [BANKS];
  logic [POINTER_WIDTH-1:0] read_gray [BANKS];
  logic [POINTER_WIDTH-1:0] write_gray_mc [BANKS];
  logic [BANKS-1:0]         read_accept;

  // Macro ports
  logic [MACROS-1:0]        macro_write_enable;
  logic [6:0]               macro_write_address;
  logic [6:0]               macro_read_address [MACROS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank

    // Write pointer
    assign write_accept[bank] = queue_write_valid && mc_ready && (queue_write_bank == BANK_WIDTH'(bank));

    always_ff @(posedge core_clock) begin
      if (core_reset || !mc_ready) begin
        write_binary[bank] <= '0;
        write_gray[bank] <= '0;
      end else if (write_accept[bank]) begin
        write_binary[bank] <= write_binary[bank] + 1'b1;
        write_gray[bank] <= binary_to_gray(write_binary[bank] + 1'b1);
      end
    end

    wire [POINTER_WIDTH-1:0] write_gray_synced;
    wire [POINTER_WIDTH-1:0] read_gray_synced;

    pce_sync u_write_pointer_sync [POINTER_WIDTH-1:0] (
      .clock(mc_clock),
      .reset_n(!mc_reset),
      .data_in(write_gray[bank]),
      .data_out(write_gray_synced)
    );

    assign write_gray_mc[bank] = write_gray_synced;

    // Read pointer seen from the core side, registered once more: it shortens the full path, and after an mc reset
    // mc_ready falls no later than the pointer jumps back
    pce_sync u_read_pointer_sync [POINTER_WIDTH-1:0] (
      .clock(core_clock),
      .reset_n(!core_reset),
      .data_in(read_gray[bank]),
      .data_out(read_gray_synced)
    );

    assign read_gray_core[bank] = read_gray_synced;

    always_ff @(posedge core_clock) begin
      if (core_reset) begin
        read_binary_core[bank] <= '0;
      end else begin
        read_binary_core[bank] <= gray_to_binary(read_gray_core[bank]);
      end
    end

    // Full one command early
    assign occupancy[bank] = write_binary[bank] - read_binary_core[bank];

    always_ff @(posedge core_clock) begin
      if (core_reset || !mc_ready) begin
        queue_full[bank] <= 1'b1;
      end else begin
        queue_full[bank] <= (occupancy[bank] >= POINTER_WIDTH'(QUEUE_DEPTH - 1))
                         || ((occupancy[bank] == POINTER_WIDTH'(QUEUE_DEPTH - 2)) && write_accept[bank]);
      end
    end

    // Read pointer
    assign read_accept[bank] = queue_read_valid[bank / MACRO_BANKS]
                            && (queue_read_bank[bank / MACRO_BANKS] == MACRO_BANK_WIDTH'(bank % MACRO_BANKS))
                            && !core_in_reset;

    always_ff @(posedge mc_clock) begin
      if (mc_reset || core_in_reset) begin
        read_binary[bank] <= '0;
        read_gray[bank] <= '0;
      end else if (read_accept[bank]) begin
        read_binary[bank] <= read_binary[bank] + 1'b1;
        read_gray[bank] <= binary_to_gray(read_binary[bank] + 1'b1);
      end
    end

    // Counts the read of this cycle, so the issue unit can ask again two cycles later
    always_ff @(posedge mc_clock) begin
      if (mc_reset || core_in_reset) begin
        queue_not_empty[bank] <= 1'b0;
      end else if (read_accept[bank]) begin
        queue_not_empty[bank] <= write_gray_mc[bank] != binary_to_gray(read_binary[bank] + 1'b1);
      end else begin
        queue_not_empty[bank] <= write_gray_mc[bank] != read_gray[bank];
      end
    end

    // Checks
    // They wait for the first reset of their domain, because before it the state is
    // whatever the simulator started with. The flags are bits, so they start at zero even
    // where logic starts random.
    bit core_reset_seen;
    bit mc_reset_seen;

    always_ff @(posedge core_clock) begin
      if (core_reset) begin
        core_reset_seen <= 1'b1;
      end
    end

    always_ff @(posedge mc_clock) begin
      if (mc_reset) begin
        mc_reset_seen <= 1'b1;
      end
    end

    always_ff @(posedge core_clock) begin
      if (core_reset_seen && !core_reset && write_accept[bank]) begin
        assert (occupancy[bank] < POINTER_WIDTH'(QUEUE_DEPTH));
      end
    end

    always_ff @(posedge mc_clock) begin
      if (mc_reset_seen && !mc_reset && read_accept[bank]) begin
        assert (queue_not_empty[bank]);
      end
    end

  end

  // Macros
  assign macro_write_address = {queue_write_bank[MACRO_BANK_WIDTH-1:0], write_binary[queue_write_bank][INDEX_WIDTH-1:0]};

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro

    assign macro_write_enable[macro] = queue_write_valid
                                    && mc_ready
                                    && (queue_write_bank[BANK_WIDTH-1:MACRO_BANK_WIDTH] == 2'(macro));

    assign macro_read_address[macro] = {
      queue_read_bank[macro],
      read_binary[macro * MACRO_BANKS + int'(queue_read_bank[macro])][INDEX_WIDTH-1:0]
    };

    pce_sram_cmdq u_ram (
      .write_clock(core_clock),
      .write_enable(macro_write_enable[macro]),
      .write_address(macro_write_address),
      .write_data(queue_write_command),
      .read_clock(mc_clock),
      .read_enable(queue_read_valid[macro]),
      .read_address(macro_read_address[macro]),
      .read_data(queue_read_data[macro])
    );

  end

endmodule
