// Completion queue
//
// Completions are stored in a 256-word single-port SRAM and leave through a three-entry output buffer whose head
// drives the cpl port. While the SRAM holds nothing a completion goes straight into the buffer. Writes take the SRAM
// port first, and a read is started whenever the buffer still has room for its data, so a full queue drains at one
// completion per cycle while nothing is written. Every region and every completion-only descriptor reserves a word
// beforehand, so a write always finds room.
module pce_cpl_queue (
  input  logic        clock,
  input  logic        reset,

  // From the tracker
  input  logic        completion_valid,
  input  logic [33:0] completion_data,
  input  logic        completion_reserve,
  output logic        completion_slot_available,

  // Completion port
  output logic        cpl_valid,
  input  logic        cpl_ready,
  output logic [33:0] cpl_data,

  output logic        cpl_queue_idle
);

  localparam int DEPTH = 256;
  localparam int ADDRESS_WIDTH = $clog2(DEPTH);
  localparam int WORD_WIDTH = 34;

  logic [ADDRESS_WIDTH-1:0] write_pointer;
  logic [ADDRESS_WIDTH-1:0] read_pointer;
  logic [ADDRESS_WIDTH:0]   stored;
  logic [ADDRESS_WIDTH:0]   stored_next;
  logic                     read_pending;
  logic [WORD_WIDTH-1:0]    ram_read_data;
  logic                     ram_write;
  logic                     ram_read;
  logic                     bypass;

  // Output buffer, entry 0 at the port
  logic [2:0]               buffer_valid;
  logic [2:0]               buffer_valid_next;
  logic [WORD_WIDTH-1:0]    buffer_word [1:2];
  logic                     pop;
  logic                     incoming_valid;
  logic [WORD_WIDTH-1:0]    incoming_word;

  // Reservations
  logic [ADDRESS_WIDTH:0]   reserved;
  logic [ADDRESS_WIDTH:0]   reserved_next;
  logic                     pop_registered;

  // SRAM port
  assign bypass = completion_valid && (stored == '0) && !read_pending && !buffer_valid[2];
  assign ram_write = completion_valid && !bypass;
  assign ram_read = !completion_valid && (stored != '0) && (read_pending ? !buffer_valid[1] : !buffer_valid[2]);
  assign stored_next = stored + (ADDRESS_WIDTH + 1)'(ram_write) - (ADDRESS_WIDTH + 1)'(ram_read);

  pce_sram_cpl u_sram (
    .clock(clock),
    .enable(ram_write || ram_read),
    .write(ram_write),
    .address(ram_write ? write_pointer : read_pointer),
    .write_data(completion_data),
    .read_data(ram_read_data)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      read_pending <= 1'b0;
    end else begin
      if (ram_write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (ram_read) begin
        read_pointer <= read_pointer + 1'b1;
      end
      stored <= stored_next;
      read_pending <= ram_read;
    end
  end

  // Output buffer
  assign pop = buffer_valid[0] && cpl_ready;
  assign incoming_valid = read_pending || bypass;
  assign incoming_word = read_pending ? ram_read_data : completion_data;

  always_comb begin
    if (pop) begin
      buffer_valid_next[0] = buffer_valid[1] || incoming_valid;
      buffer_valid_next[1] = buffer_valid[2] || (buffer_valid[1] && incoming_valid);
      buffer_valid_next[2] = buffer_valid[2] && incoming_valid;
    end else begin
      buffer_valid_next[0] = buffer_valid[0] || incoming_valid;
      buffer_valid_next[1] = buffer_valid[1] || (buffer_valid[0] && incoming_valid);
      buffer_valid_next[2] = buffer_valid[2] || (buffer_valid[1] && incoming_valid);
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      buffer_valid <= '0;
      cpl_data <= '0;
    end else begin
      buffer_valid <= buffer_valid_next;
      if (pop && buffer_valid[1]) begin
        cpl_data <= buffer_word[1];
      end else if ((pop || !buffer_valid[0]) && incoming_valid) begin
        cpl_data <= incoming_word;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (pop && buffer_valid[2]) begin
      buffer_word[1] <= buffer_word[2];
    end else if (pop || !buffer_valid[1]) begin
      buffer_word[1] <= incoming_word;
    end
    if (pop || !buffer_valid[2]) begin
      buffer_word[2] <= incoming_word;
    end
  end

  assign cpl_valid = buffer_valid[0];

  // Reservations, returned a cycle after the word leaves
  assign reserved_next = reserved + (ADDRESS_WIDTH + 1)'(completion_reserve) - (ADDRESS_WIDTH + 1)'(pop_registered);

  always_ff @(posedge clock) begin
    if (reset) begin
      reserved <= '0;
      pop_registered <= 1'b0;
      completion_slot_available <= 1'b0;
      cpl_queue_idle <= 1'b1;
    end else begin
      reserved <= reserved_next;
      pop_registered <= pop;
      completion_slot_available <= reserved_next < (ADDRESS_WIDTH + 1)'(DEPTH);
      cpl_queue_idle <= (stored_next == '0) && !ram_read && (buffer_valid_next == '0);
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
      assert (!(incoming_valid && !pop && buffer_valid[2]));
      assert (!(ram_write && stored == (ADDRESS_WIDTH + 1)'(DEPTH)));
      assert (!(completion_reserve && !completion_slot_available));
    end
  end

endmodule
