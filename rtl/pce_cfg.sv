// AXI4-Lite registers, refill and flush requests, and the timer transfer to the mc domain
//
// The slave holds one write address, one write data and one read at a time, and carries out a write once both halves
// are held and the previous response has been taken. Requests to the core units are levels held until their done
// level rises, because a cfg_clk cycle spans two core_clk cycles. Timers go to the mc domain as a stable word with a
// four-phase request, sent on TIMING_APPLY and when the mc domain leaves reset, and an apply during a transfer waits.
module pce_cfg
  import pce_pkg::*;
(
  input  logic                  clock,
  input  logic                  reset,

  // AXI4-Lite
  input  logic                  s_axil_awvalid,
  output logic                  s_axil_awready,
  input  logic [7:0]            s_axil_awaddr,
  input  logic                  s_axil_wvalid,
  output logic                  s_axil_wready,
  input  logic [31:0]           s_axil_wdata,
  input  logic [3:0]            s_axil_wstrb,
  output logic                  s_axil_bvalid,
  input  logic                  s_axil_bready,
  output logic [1:0]            s_axil_bresp,
  input  logic                  s_axil_arvalid,
  output logic                  s_axil_arready,
  input  logic [7:0]            s_axil_araddr,
  output logic                  s_axil_rvalid,
  input  logic                  s_axil_rready,
  output logic [31:0]           s_axil_rdata,
  output logic [1:0]            s_axil_rresp,

  // Control and status of the core units
  output logic                  enable,
  input  logic                  idle,
  input  logic [7:0]            allocated_count,
  input  logic [15:0]           stale_birsp_count,
  input  logic                  generation_core,
  input  logic                  core_in_reset,
  output logic                  generation_cfg,

  // Translation
  input  logic                  miss_pending,
  input  logic [PAGE_WIDTH-1:0] miss_page,
  output logic                  refill_request,
  output logic                  refill_fault,
  output logic [BANK_WIDTH-1:0] refill_bank,
  output logic [ROW_WIDTH-1:0]  refill_row,
  input  logic                  refill_done,
  output logic                  flush_request,
  input  logic                  flush_done,

  // mc domain
  input  logic                  mc_ready,
  input  logic                  mc_in_reset,
  input  logic                  timers_loaded,
  output logic [39:0]           timer_word,
  output logic                  timer_request,
  input  logic                  timer_acknowledge
);

  localparam logic [31:0] IDENTIFICATION = 32'h5043_4501;
  localparam logic [31:0] TIMING0_RESET = 32'h180D_1A0D;
  localparam logic [7:0]  TIMING1_RESET = 8'h02;

  // Word addresses
  localparam logic [5:0] ADDRESS_ID = 6'h00;
  localparam logic [5:0] ADDRESS_CONTROL = 6'h01;
  localparam logic [5:0] ADDRESS_STATUS = 6'h02;
  localparam logic [5:0] ADDRESS_STALE_BIRSP = 6'h03;
  localparam logic [5:0] ADDRESS_TIMING0 = 6'h04;
  localparam logic [5:0] ADDRESS_TIMING1 = 6'h05;
  localparam logic [5:0] ADDRESS_TIMING_APPLY = 6'h06;
  localparam logic [5:0] ADDRESS_MISS_PAGE_LO = 6'h08;
  localparam logic [5:0] ADDRESS_MISS_PAGE_HI = 6'h09;
  localparam logic [5:0] ADDRESS_REFILL = 6'h0A;
  localparam logic [5:0] ADDRESS_REFILL_COMMIT = 6'h0B;
  localparam logic [5:0] ADDRESS_XLAT_FLUSH = 6'h0C;

  // Write channel state
  logic        write_address_held;
  logic [5:0]  write_address;
  logic        write_data_held;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_now;
  logic        write_address_held_next;
  logic        write_data_held_next;

  // Read channel state
  logic        read_address_held;
  logic [5:0]  read_address;
  logic        read_now;
  logic        read_address_held_next;
  logic        read_valid_next;
  logic [31:0] read_value;

  // Registers
  logic [31:0] timing0;
  logic [7:0]  timing1;

  // Synchronized mc signals
  logic        mc_ready_synced;
  logic        mc_in_reset_synced;
  logic        mc_in_reset_previous;
  logic        timers_loaded_synced;
  logic        timer_acknowledge_synced;
  logic [1:0]  settle_count;

  // Timer transfer
  logic        timer_pending;
  logic        timer_start;
  logic        timer_event;

  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

  // Write address and data, in either order
  assign write_now = write_address_held && write_data_held && !s_axil_bvalid;
  assign write_address_held_next = (s_axil_awvalid && s_axil_awready) || (write_address_held && !write_now);
  assign write_data_held_next = (s_axil_wvalid && s_axil_wready) || (write_data_held && !write_now);

  always_ff @(posedge clock) begin
    if (reset) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_bvalid <= 1'b0;
    end else begin
      write_address_held <= write_address_held_next;
      write_data_held <= write_data_held_next;
      s_axil_awready <= !write_address_held_next;
      s_axil_wready <= !write_data_held_next;
      s_axil_bvalid <= write_now || (s_axil_bvalid && !s_axil_bready);
    end
  end

  always_ff @(posedge clock) begin
    if (s_axil_awvalid && s_axil_awready) begin
      write_address <= s_axil_awaddr[7:2];
    end
    if (s_axil_wvalid && s_axil_wready) begin
      write_data <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  // Read address and data
  assign read_now = read_address_held && !s_axil_rvalid;
  assign read_address_held_next = (s_axil_arvalid && s_axil_arready) || (read_address_held && !read_now);
  assign read_valid_next = read_now || (s_axil_rvalid && !s_axil_rready);

  always_ff @(posedge clock) begin
    if (reset) begin
      read_address_held <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      read_address_held <= read_address_held_next;
      s_axil_rvalid <= read_valid_next;
      s_axil_arready <= !read_address_held_next && !read_valid_next;
    end
  end

  always_ff @(posedge clock) begin
    if (s_axil_arvalid && s_axil_arready) begin
      read_address <= s_axil_araddr[7:2];
    end
  end

  always_comb begin
    case (read_address)
      ADDRESS_ID:           read_value = IDENTIFICATION;
      ADDRESS_CONTROL:      read_value = {31'b0, enable};
      ADDRESS_STATUS:       read_value = {16'b0, allocated_count, 4'b0, miss_pending, generation_cfg, mc_ready_synced, idle};
      ADDRESS_STALE_BIRSP:  read_value = {16'b0, stale_birsp_count};
      ADDRESS_TIMING0:      read_value = timing0;
      ADDRESS_TIMING1:      read_value = {24'b0, timing1};
      ADDRESS_MISS_PAGE_LO: read_value = miss_page[31:0];
      ADDRESS_MISS_PAGE_HI: read_value = {miss_pending, 24'b0, miss_page[PAGE_WIDTH-1:32]};
      ADDRESS_REFILL:       read_value = {refill_fault, 8'b0, refill_bank, refill_row};
      default:              read_value = '0;
    endcase
  end

  always_ff @(posedge clock) begin
    if (read_now) begin
      s_axil_rdata <= read_value;
    end
  end

  // Read-write registers
  always_ff @(posedge clock) begin
    if (reset) begin
      enable <= 1'b0;
      timing0 <= TIMING0_RESET;
      timing1 <= TIMING1_RESET;
      refill_row <= '0;
      refill_bank <= '0;
      refill_fault <= 1'b0;
    end else if (write_now) begin
      case (write_address)
        ADDRESS_CONTROL: begin
          if (write_strobe[0]) begin
            enable <= write_data[0];
          end
        end
        ADDRESS_TIMING0: begin
          for (int byte_index = 0; byte_index < 4; byte_index++) begin
            if (write_strobe[byte_index]) begin
              timing0[byte_index*8 +: 8] <= write_data[byte_index*8 +: 8];
            end
          end
        end
        ADDRESS_TIMING1: begin
          if (write_strobe[0]) begin
            timing1 <= write_data[7:0];
          end
        end
        ADDRESS_REFILL: begin
          if (write_strobe[0]) begin
            refill_row[7:0] <= write_data[7:0];
          end
          if (write_strobe[1]) begin
            refill_row[15:8] <= write_data[15:8];
          end
          if (write_strobe[2]) begin
            refill_row[17:16] <= write_data[17:16];
            refill_bank <= write_data[22:18];
          end
          if (write_strobe[3]) begin
            refill_fault <= write_data[31];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Refill and flush requests to translation
  // A commit or flush that comes while the previous one is still in its handshake is ignored.
  always_ff @(posedge clock) begin
    if (reset) begin
      refill_request <= 1'b0;
      flush_request <= 1'b0;
    end else begin
      if (write_now && (write_address == ADDRESS_REFILL_COMMIT) && miss_pending && !refill_request && !refill_done) begin
        refill_request <= 1'b1;
      end else if (refill_done) begin
        refill_request <= 1'b0;
      end
      if (write_now && (write_address == ADDRESS_XLAT_FLUSH) && !flush_request && !flush_done) begin
        flush_request <= 1'b1;
      end else if (flush_done) begin
        flush_request <= 1'b0;
      end
    end
  end

  // Generation bit, a mirror of the core copy
  // The mirror outlives a cfg reset, so that a core reset that one overlaps still flips the bit. Only with all
  // three domains in reset, as at power-on, is it cleared.
  always_ff @(posedge clock) begin
    if (!core_in_reset) begin
      generation_cfg <= generation_core;
    end else if (reset && mc_in_reset_synced) begin
      generation_cfg <= 1'b0;
    end
  end

  // mc domain signals
  pce_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync_mc_ready (
    .clock    (clock),
    .reset_n  (!reset),
    .data_in  (mc_ready),
    .data_out (mc_ready_synced)
  );

  // Not reset, since the generation mirror reads it during a cfg reset
  pce_sync u_sync_mc_in_reset (
    .clock    (clock),
    .reset_n  (1'b1),
    .data_in  (mc_in_reset),
    .data_out (mc_in_reset_synced)
  );

  pce_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync_timers_loaded (
    .clock    (clock),
    .reset_n  (!reset),
    .data_in  (timers_loaded),
    .data_out (timers_loaded_synced)
  );

  pce_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync_timer_acknowledge (
    .clock    (clock),
    .reset_n  (!reset),
    .data_in  (timer_acknowledge),
    .data_out (timer_acknowledge_synced)
  );

  // Timer transfer events
  // After a reset of its own the cfg side cannot tell whether the mc domain left reset meanwhile, so once the
  // synchronizers have settled it sends a timer set if the mc domain is out of reset and has loaded none since.
  always_ff @(posedge clock) begin
    if (reset) begin
      mc_in_reset_previous <= 1'b0;
      settle_count <= '0;
    end else begin
      mc_in_reset_previous <= mc_in_reset_synced;
      if (settle_count != 2'd3) begin
        settle_count <= settle_count + 2'd1;
      end
    end
  end

  assign timer_event = (mc_in_reset_previous && !mc_in_reset_synced) ||
                       ((settle_count == 2'd2) && !mc_in_reset_synced && !timers_loaded_synced) ||
                       (write_now && (write_address == ADDRESS_TIMING_APPLY));
  assign timer_start = timer_pending && !timer_request && !timer_acknowledge_synced;

  always_ff @(posedge clock) begin
    if (reset) begin
      timer_pending <= 1'b0;
      timer_request <= 1'b0;
    end else begin
      if (timer_event) begin
        timer_pending <= 1'b1;
      end else if (timer_start) begin
        timer_pending <= 1'b0;
      end
      if (timer_start) begin
        timer_request <= 1'b1;
      end else if (timer_acknowledge_synced) begin
        timer_request <= 1'b0;
      end
    end
  end

  // tCCD, tWR, tRP, tRAS, tRCD
  always_ff @(posedge clock) begin
    if (timer_start) begin
      timer_word <= {timing1, timing0};
    end
  end

endmodule
