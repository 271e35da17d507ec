// PIM command engine of one DDR5 channel. Descriptors are translated, given a region
// and expanded into per-bank command queues that the issue unit drains on mc_clk, while
// every host read is checked against the regions in flight and held until they retire.

module handaxe_pce
  import pce_pkg::*;
#(
  parameter int TRACKER_DEPTH = 24
) (
  input  logic                    core_clk,
  input  logic                    mc_clk,
  input  logic                    cfg_clk,
  input  logic                    scan_clk,
  input  logic                    core_rst_n,
  input  logic                    mc_rst_n,
  input  logic                    cfg_rst_n,
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out,

  input  logic                    desc_valid,
  output logic                    desc_ready,
  input  logic [511:0]            desc_data,

  input  logic                    m2s_req_valid,
  output logic                    m2s_req_ready,
  input  logic [LINE_WIDTH-1:0]   m2s_req_addr,
  input  logic [TAG_WIDTH-1:0]    m2s_req_tag,
  input  logic [OPCODE_WIDTH-1:0] m2s_req_opcode,
  output logic                    m2s_sent_valid,
  output logic [TAG_WIDTH-1:0]    m2s_sent_tag,

  output logic                    bisnp_valid,
  input  logic                    bisnp_ready,
  output logic [LINE_WIDTH-1:0]   bisnp_addr,
  output logic [4:0]              bisnp_size,
  output logic [ENTRY_WIDTH:0]    bisnp_tag,
  input  logic                    birsp_valid,
  output logic                    birsp_ready,
  input  logic [ENTRY_WIDTH:0]    birsp_tag,

  output logic                    cpl_valid,
  input  logic                    cpl_ready,
  output logic [33:0]             cpl_data,

  output logic                    hostrd_valid,
  input  logic                    hostrd_ready,
  output logic [LINE_WIDTH-1:0]   hostrd_addr,
  output logic [TAG_WIDTH-1:0]    hostrd_tag,
  output logic [OPCODE_WIDTH-1:0] hostrd_opcode,

  output logic                    pim_cmd_valid,
  output logic [63:0]             pim_cmd,
  input  logic                    pim_credit_valid,
  input  logic [BANK_WIDTH-1:0]   pim_credit_bank,
  output logic                    pim_flush_req,
  input  logic                    pim_flush_ack,

  input  logic                    s_axil_awvalid,
  output logic                    s_axil_awready,
  input  logic [7:0]              s_axil_awaddr,
  input  logic                    s_axil_wvalid,
  output logic                    s_axil_wready,
  input  logic [31:0]             s_axil_wdata,
  input  logic [3:0]              s_axil_wstrb,
  output logic                    s_axil_bvalid,
  input  logic                    s_axil_bready,
  output logic [1:0]              s_axil_bresp,
  input  logic                    s_axil_arvalid,
  output logic                    s_axil_arready,
  input  logic [7:0]              s_axil_araddr,
  output logic                    s_axil_rvalid,
  input  logic                    s_axil_rready,
  output logic [31:0]             s_axil_rdata,
  output logic [1:0]              s_axil_rresp
);

  // Clocks
  logic core_clock;
  logic mc_clock;
  logic cfg_clock;

  pce_occ u_core_occ (
    .pll_clock   (core_clk),
    .scan_clock  (scan_clk),
    .test_mode   (test_mode),
    .scan_enable (scan_en),
    .clock_out   (core_clock)
  );

  pce_occ u_mc_occ (
    .pll_clock   (mc_clk),
    .scan_clock  (scan_clk),
    .test_mode   (test_mode),
    .scan_enable (scan_en),
    .clock_out   (mc_clock)
  );

  pce_clock_mux u_cfg_mux (
    .clock_a   (cfg_clk),
    .clock_b   (scan_clk),
    .select    (test_mode),
    .clock_out (cfg_clock)
  );

  // Resets
  logic core_reset_n;
  logic mc_reset_n;
  logic cfg_reset_n;
  logic core_reset;
  logic mc_reset;
  logic cfg_reset;

  pce_reset_sync u_core_reset_sync (
    .clock         (core_clock),
    .async_reset_n (core_rst_n),
    .test_mode     (test_mode),
    .reset_n       (core_reset_n)
  );

  pce_reset_sync u_mc_reset_sync (
    .clock         (mc_clock),
    .async_reset_n (mc_rst_n),
    .test_mode     (test_mode),
    .reset_n       (mc_reset_n)
  );

  pce_reset_sync u_cfg_reset_sync (
    .clock         (cfg_clock),
    .async_reset_n (cfg_rst_n),
    .test_mode     (test_mode),
    .reset_n       (cfg_reset_n)
  );

  assign core_reset = !core_reset_n;
  assign mc_reset = !mc_reset_n;
  assign cfg_reset = !cfg_reset_n;

  // Peer reset and readiness
  logic core_in_reset_q;
  logic mc_in_reset_q;
  logic core_in_reset_mc;
  logic mc_ready;
  logic mc_ready_core;

  always_ff @(posedge core_clock) begin
    core_in_reset_q <= core_reset;
  end

  always_ff @(posedge mc_clock) begin
    mc_in_reset_q <= mc_reset;
  end

  pce_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_in_reset_sync (
    .clock    (mc_clock),
    .reset_n  (mc_reset_n),
    .data_in  (core_in_reset_q),
    .data_out (core_in_reset_mc)
  );

  pce_sync #(
    .RESET_VALUE (1'b0)
  ) u_mc_ready_sync (
    .clock    (core_clock),
    .reset_n  (core_reset_n),
    .data_in  (mc_ready),
    .data_out (mc_ready_core)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Descriptor path
  logic                    enable;
  logic                    desc_queue_empty;
  logic                    descriptor_valid;
  logic                    descriptor_take;
  logic [7:0]              descriptor_operation;
  logic [4:0]              descriptor_size;
  logic [15:0]             descriptor_id;
  logic [LINE_WIDTH-1:0]   descriptor_base;
  logic [17:0]             descriptor_immediate;

  pce_desc_queue u_desc_queue (
    .clock                (core_clock),
    .reset                (core_reset),
    .desc_valid           (desc_valid),
    .desc_ready           (desc_ready),
    .desc_data            (desc_data),
    .enable               (enable),
    .mc_ready             (mc_ready_core),
    .queue_empty          (desc_queue_empty),
    .descriptor_valid     (descriptor_valid),
    .descriptor_take      (descriptor_take),
    .descriptor_operation (descriptor_operation),
    .descriptor_size      (descriptor_size),
    .descriptor_id        (descriptor_id),
    .descriptor_base      (descriptor_base),
    .descriptor_immediate (descriptor_immediate)
  );

  // Translation
  // Region tags carry only the bits that the tracker's depth can set.
  localparam int TAG_BITS = $clog2(TRACKER_DEPTH);

  logic                     alloc_valid;
  logic [1:0]               alloc_status;
  logic [LINE_WIDTH-1:0]    alloc_base;
  logic [4:0]               alloc_size;
  logic [15:0]              alloc_id;
  logic [15:0]              alloc_commands;
  logic                     alloc_ready;
  logic [TAG_BITS-1:0]      alloc_entry;
  logic                     page_valid;
  logic                     page_ready;
  logic [TAG_BITS-1:0]      page_tag;
  logic [BANK_WIDTH-1:0]    page_bank;
  logic [ROW_WIDTH-1:0]     page_row;
  logic [COLUMN_WIDTH-1:0]  page_column;
  logic [7:0]               page_count;
  logic [7:0]               page_operation;
  logic [17:0]              page_immediate;
  logic                     region_abort;
  logic                     miss_pending;
  logic [PAGE_WIDTH-1:0]    miss_page;
  logic                     refill_request;
  logic                     refill_fault;
  logic [BANK_WIDTH-1:0]    refill_bank;
  logic [ROW_WIDTH-1:0]     refill_row;
  logic                     refill_done;
  logic                     flush_request;
  logic                     flush_done;
  logic                     xlat_idle;

  pce_xlat #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_xlat (
    .clock                (core_clock),
    .reset                (core_reset),
    .descriptor_valid     (descriptor_valid),
    .descriptor_take      (descriptor_take),
    .descriptor_operation (descriptor_operation),
    .descriptor_size      (descriptor_size),
    .descriptor_id        (descriptor_id),
    .descriptor_base      (descriptor_base),
    .descriptor_immediate (descriptor_immediate),
    .alloc_valid          (alloc_valid),
    .alloc_status         (alloc_status),
    .alloc_base           (alloc_base),
    .alloc_size           (alloc_size),
    .alloc_id             (alloc_id),
    .alloc_commands       (alloc_commands),
    .alloc_ready          (alloc_ready),
    .alloc_entry          (alloc_entry),
    .page_valid           (page_valid),
    .page_ready           (page_ready),
    .page_tag             (page_tag),
    .page_bank            (page_bank),
    .page_row             (page_row),
    .page_column          (page_column),
    .page_count           (page_count),
    .page_operation       (page_operation),
    .page_immediate       (page_immediate),
    .region_abort         (region_abort),
    .miss_pending         (miss_pending),
    .miss_page            (miss_page),
    .refill_request       (refill_request),
    .refill_fault         (refill_fault),
    .refill_bank          (refill_bank),
    .refill_row           (refill_row),
    .refill_done          (refill_done),
    .flush_request        (flush_request),
    .flush_done           (flush_done),
    .xlat_idle            (xlat_idle)
  );

  // Regions and host reads
  logic [TRACKER_DEPTH-1:0]                 expand_enable;
  logic                                     sequencer_empty;
  logic                                     executed_valid;
  logic [ENTRY_WIDTH-1:0]                   executed_tag;
  logic [TRACKER_DEPTH-1:0]                 region_valid;
  logic [TRACKER_DEPTH-1:0][LINE_WIDTH-1:0] region_base;
  logic [TRACKER_DEPTH-1:0][MAX_SIZE-1:0]   region_mask;
  logic [TRACKER_DEPTH-1:0]                 region_retire;
  logic                                     region_allocate;
  logic [TRACKER_DEPTH-1:0]                 allocate_vector;
  logic [LINE_WIDTH-1:0]                    allocate_base;
  logic [MAX_SIZE-1:0]                      allocate_mask;
  logic [TRACKER_DEPTH-1:0]                 region_blocked;
  logic                                     completion_valid;
  logic [33:0]                              completion_data;
  logic                                     completion_reserve;
  logic                                     completion_slot_available;
  logic                                     generation_cfg;
  logic                                     generation_core;
  logic [7:0]                               allocated_regions;
  logic                                     tracker_idle;
  logic [15:0]                              stale_birsp_count;
  logic                                     read_check_idle;
  logic                                     cpl_queue_idle;

  pce_tracker #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_tracker (
    .clock                     (core_clock),
    .reset                     (core_reset),
    .mc_ready                  (mc_ready_core),
    .alloc_valid               (alloc_valid),
    .alloc_status              (alloc_status),
    .alloc_base                (alloc_base),
    .alloc_size                (alloc_size),
    .alloc_id                  (alloc_id),
    .alloc_commands            (alloc_commands),
    .alloc_ready               (alloc_ready),
    .alloc_entry               (alloc_entry),
    .bisnp_valid               (bisnp_valid),
    .bisnp_ready               (bisnp_ready),
    .bisnp_addr                (bisnp_addr),
    .bisnp_size                (bisnp_size),
    .bisnp_tag                 (bisnp_tag),
    .birsp_valid               (birsp_valid),
    .birsp_ready               (birsp_ready),
    .birsp_tag                 (birsp_tag),
    .expand_enable             (expand_enable),
    .region_abort              (region_abort),
    .sequencer_empty           (sequencer_empty),
    .executed_valid            (executed_valid),
    .executed_tag              (executed_tag),
    .region_valid              (region_valid),
    .region_base               (region_base),
    .region_mask               (region_mask),
    .region_retire             (region_retire),
    .region_allocate           (region_allocate),
    .allocate_vector           (allocate_vector),
    .allocate_base             (allocate_base),
    .allocate_mask             (allocate_mask),
    .region_blocked            (region_blocked),
    .completion_valid          (completion_valid),
    .completion_data           (completion_data),
    .completion_reserve        (completion_reserve),
    .completion_slot_available (completion_slot_available),
    .generation_cfg            (generation_cfg),
    .generation_core           (generation_core),
    .allocated_regions         (allocated_regions),
    .tracker_idle              (tracker_idle),
    .stale_birsp_count         (stale_birsp_count)
  );

  pce_read_check #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_read_check (
    .clock           (core_clock),
    .reset           (core_reset),
    .mc_ready        (mc_ready_core),
    .m2s_req_valid   (m2s_req_valid),
    .m2s_req_ready   (m2s_req_ready),
    .m2s_req_addr    (m2s_req_addr),
    .m2s_req_tag     (m2s_req_tag),
    .m2s_req_opcode  (m2s_req_opcode),
    .m2s_sent_valid  (m2s_sent_valid),
    .m2s_sent_tag    (m2s_sent_tag),
    .hostrd_valid    (hostrd_valid),
    .hostrd_ready    (hostrd_ready),
    .hostrd_addr     (hostrd_addr),
    .hostrd_tag      (hostrd_tag),
    .hostrd_opcode   (hostrd_opcode),
    .region_valid    (region_valid),
    .region_base     (region_base),
    .region_mask     (region_mask),
    .region_retire   (region_retire),
    .region_allocate (region_allocate),
    .allocate_vector (allocate_vector),
    .allocate_base   (allocate_base),
    .allocate_mask   (allocate_mask),
    .region_blocked  (region_blocked),
    .read_check_idle (read_check_idle)
  );

  pce_cpl_queue u_cpl_queue (
    .clock                     (core_clock),
    .reset                     (core_reset),
    .completion_valid          (completion_valid),
    .completion_data           (completion_data),
    .completion_reserve        (completion_reserve),
    .completion_slot_available (completion_slot_available),
    .cpl_valid                 (cpl_valid),
    .cpl_ready                 (cpl_ready),
    .cpl_data                  (cpl_data),
    .cpl_queue_idle            (cpl_queue_idle)
  );

  // Expansion
  logic                  queue_write_valid;
  logic [BANK_WIDTH-1:0] queue_write_bank;
  logic [63:0]           queue_write_command;
  logic [BANKS-1:0]      queue_full;

  pce_sequencer #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_sequencer (
    .clock               (core_clock),
    .reset               (core_reset),
    .page_valid          (page_valid),
    .page_ready          (page_ready),
    .page_tag            (page_tag),
    .page_bank           (page_bank),
    .page_row            (page_row),
    .page_column         (page_column),
    .page_count          (page_count),
    .page_operation      (page_operation),
    .page_immediate      (page_immediate),
    .expand_enable       (expand_enable),
    .region_abort        (region_abort),
    .queue_write_valid   (queue_write_valid),
    .queue_write_bank    (queue_write_bank),
    .queue_write_command (queue_write_command),
    .queue_full          (queue_full),
    .sequencer_empty     (sequencer_empty)
  );

  // Bank queues and issue
  logic [BANKS-1:0]      queue_not_empty;
  logic [3:0]            queue_read_valid;
  logic [3:0][2:0]       queue_read_bank;
  logic [3:0][63:0]      queue_read_data;
  logic [39:0]           timer_word;
  logic                  timer_request;
  logic                  timer_acknowledge;
  logic                  timers_loaded;
  logic                  credit_tag_valid;
  logic [ENTRY_WIDTH-1:0] credit_tag;

  pce_bank_queues u_bank_queues (
    .core_clock          (core_clock),
    .core_reset          (core_reset),
    .mc_ready            (mc_ready_core),
    .queue_write_valid   (queue_write_valid),
    .queue_write_bank    (queue_write_bank),
    .queue_write_command (queue_write_command),
    .queue_full          (queue_full),
    .mc_clock            (mc_clock),
    .mc_reset            (mc_reset),
    .core_in_reset       (core_in_reset_mc),
    .queue_not_empty     (queue_not_empty),
    .queue_read_valid    (queue_read_valid),
    .queue_read_bank     (queue_read_bank),
    .queue_read_data     (queue_read_data)
  );

  pce_issue u_issue (
    .clock             (mc_clock),
    .reset             (mc_reset),
    .core_in_reset     (core_in_reset_mc),
    .pim_cmd_valid     (pim_cmd_valid),
    .pim_cmd           (pim_cmd),
    .pim_credit_valid  (pim_credit_valid),
    .pim_credit_bank   (pim_credit_bank),
    .pim_flush_req     (pim_flush_req),
    .pim_flush_ack     (pim_flush_ack),
    .timer_word        (timer_word),
    .timer_request     (timer_request),
    .timer_acknowledge (timer_acknowledge),
    .mc_ready          (mc_ready),
    .timers_loaded     (timers_loaded),
    .queue_not_empty   (queue_not_empty),
    .queue_read_valid  (queue_read_valid),
    .queue_read_bank   (queue_read_bank),
    .queue_read_data   (queue_read_data),
    .credit_tag_valid  (credit_tag_valid),
    .credit_tag        (credit_tag)
  );

  pce_tag_fifo u_tag_fifo (
    .mc_clock         (mc_clock),
    .mc_reset         (mc_reset),
    .core_in_reset    (core_in_reset_mc),
    .credit_tag_valid (credit_tag_valid),
    .credit_tag       (credit_tag),
    .core_clock       (core_clock),
    .core_reset       (core_reset),
    .mc_ready         (mc_ready_core),
    .executed_valid   (executed_valid),
    .executed_tag     (executed_tag)
  );

  // Registers
  logic idle;

  assign idle = desc_queue_empty
              & xlat_idle
              & sequencer_empty
              & tracker_idle
              & read_check_idle
              & cpl_queue_idle;

  pce_cfg u_cfg (
    .clock             (cfg_clock),
    .reset             (cfg_reset),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .enable            (enable),
    .idle              (idle),
    .allocated_count   (allocated_regions),
    .stale_birsp_count (stale_birsp_count),
    .generation_core   (generation_core),
    .core_in_reset     (core_in_reset_q),
    .generation_cfg    (generation_cfg),
    .miss_pending      (miss_pending),
    .miss_page         (miss_page),
    .refill_request    (refill_request),
    .refill_fault      (refill_fault),
    .refill_bank       (refill_bank),
    .refill_row        (refill_row),
    .refill_done       (refill_done),
    .flush_request     (flush_request),
    .flush_done        (flush_done),
    .mc_ready          (mc_ready),
    .mc_in_reset       (mc_in_reset_q),
    .timers_loaded     (timers_loaded),
    .timer_word        (timer_word),
    .timer_request     (timer_request),
    .timer_acknowledge (timer_acknowledge)
  );

endmodule
