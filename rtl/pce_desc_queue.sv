// Descriptor intake and the 64-entry descriptor queue
//
// A descriptor taken on the port is written from the port register into a single-port SRAM, or passed straight to a
// two-entry output buffer while the SRAM holds nothing, so one descriptor per cycle can flow through an empty queue.
// The output buffer keeps the used fields of the two oldest descriptors in flops, and an SRAM read is started
// whenever the buffer will have room for its data. The SRAM cannot write and read in one cycle, so while the buffer
// waits on the SRAM, desc_ready is dropped every other cycle to give the reads their turn.
module pce_desc_queue
  import pce_pkg::*;
(
  input  logic                  clock,
  input  logic                  reset,

  // Descriptor port
  input  logic                  desc_valid,
  output logic                  desc_ready,
  input  logic [511:0]          desc_data,

  // Control and status
  input  logic                  enable,
  input  logic                  mc_ready,
  output logic                  queue_empty,

  // Head descriptor to translation
  output logic                  descriptor_valid,
  input  logic                  descriptor_take,
  output logic [7:0]            descriptor_operation,
  output logic [4:0]            descriptor_size,
  output logic [15:0]           descriptor_id,
  output logic [LINE_WIDTH-1:0] descriptor_base,
  output logic [17:0]           descriptor_immediate
);

  localparam int DEPTH = 64;
  localparam int POINTER_WIDTH = 6;
  localparam int FIELDS_WIDTH = 8 + 5 + 16 + LINE_WIDTH + 18;

  function automatic logic [FIELDS_WIDTH-1:0] used_fields(input logic [511:0] descriptor);
    used_fields = {descriptor[DESC_IMMEDIATE_LSB +: 18],
                   descriptor[DESC_BASE_LSB +: LINE_WIDTH],
                   descriptor[DESC_ID_LSB +: 16],
                   descriptor[DESC_SIZE_LSB +: 5],
                   descriptor[DESC_OPERATION_LSB +: 8]};
  endfunction

  logic                     port_valid;
  logic [511:0]             port_data;
  logic                     enable_registered;

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   stored_count;
  logic [POINTER_WIDTH:0]   stored_count_next;
  logic                     read_pending;
  logic [511:0]             ram_read_data;

  logic                     second_valid;
  logic [FIELDS_WIDTH-1:0]  head_fields;
  logic [FIELDS_WIDTH-1:0]  second_fields;

  logic                     take;
  logic [1:0]               kept_count;
  logic [1:0]               buffer_count_next;
  logic                     bypass;
  logic                     ram_write;
  logic                     ram_read;
  logic                     incoming_valid;
  logic [FIELDS_WIDTH-1:0]  incoming_fields;
  logic                     room_next;
  logic                     read_wanted_next;

  // Port register
  always_ff @(posedge clock) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= desc_valid && desc_ready;
    end
  end

  always_ff @(posedge clock) begin
    if (desc_valid && desc_ready) begin
      port_data <= desc_data;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      enable_registered <= 1'b0;
    end else begin
      enable_registered <= enable;
    end
  end

  // Slot decisions
  assign take = descriptor_valid && descriptor_take;
  assign kept_count = {1'b0, descriptor_valid} + {1'b0, second_valid} - {1'b0, take};
  assign bypass = port_valid && (stored_count == '0) && !read_pending && (kept_count != 2'd2);
  assign ram_write = port_valid && !bypass;
  assign ram_read = !port_valid && (stored_count != '0) && ({1'b0, kept_count} + {2'b0, read_pending} <= 3'd1);

  assign incoming_valid = read_pending || bypass;
  assign incoming_fields = read_pending ? used_fields(ram_read_data) : used_fields(port_data);

  // Queue storage
  pce_sram_desc u_ram (
    .clock      (clock),
    .enable     (ram_write || ram_read),
    .write      (ram_write),
    .address    (ram_write ? write_pointer : read_pointer),
    .write_data (port_data),
    .read_data  (ram_read_data)
  );

  assign stored_count_next = stored_count + {{POINTER_WIDTH{1'b0}}, ram_write} - {{POINTER_WIDTH{1'b0}}, ram_read};

  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored_count <= '0;
      read_pending <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {{(POINTER_WIDTH-1){1'b0}}, ram_write};
      read_pointer <= read_pointer + {{(POINTER_WIDTH-1){1'b0}}, ram_read};
      stored_count <= stored_count_next;
      read_pending <= ram_read;
    end
  end

  // Output buffer
  always_ff @(posedge clock) begin
    if (reset) begin
      descriptor_valid <= 1'b0;
      second_valid <= 1'b0;
    end else if (take || !descriptor_valid) begin
      if (second_valid) begin
        descriptor_valid <= 1'b1;
        second_valid <= incoming_valid;
      end else begin
        descriptor_valid <= incoming_valid;
        second_valid <= 1'b0;
      end
    end else if (!second_valid) begin
      second_valid <= incoming_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (take || !descriptor_valid) begin
      if (second_valid) begin
        head_fields <= second_fields;
        second_fields <= incoming_fields;
      end else begin
        head_fields <= incoming_fields;
      end
    end else if (!second_valid) begin
      second_fields <= incoming_fields;
    end
  end

  assign {descriptor_immediate, descriptor_base, descriptor_id, descriptor_size, descriptor_operation} = head_fields;

  // Port ready
  // A transfer in this cycle and one in the next may both need an SRAM write, so two places are kept free.
  assign buffer_count_next = kept_count + {1'b0, incoming_valid};
  assign room_next = ({1'b0, stored_count_next} + {{(POINTER_WIDTH+1){1'b0}}, desc_ready}) < (POINTER_WIDTH+2)'(DEPTH);
  assign read_wanted_next = (stored_count_next != '0) && ({1'b0, buffer_count_next} + {2'b0, ram_read} < 3'd2);

  always_ff @(posedge clock) begin
    if (reset) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= enable_registered && mc_ready && room_next && !(desc_ready && read_wanted_next);
    end
  end

  // Status
  always_ff @(posedge clock) begin
    if (reset) begin
      queue_empty <= 1'b1;
    end else begin
      queue_empty <= !port_valid && (stored_count == '0) && !read_pending && !descriptor_valid && !second_valid;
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
      assert (!(incoming_valid && kept_count == 2'd2)) else $error("descriptor output buffer overflow");
      assert (!(ram_write && stored_count == DEPTH[POINTER_WIDTH:0])) else $error("descriptor queue overflow");
    end
  end

endmodule
