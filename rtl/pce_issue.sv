// PIM command issue on mc_clk
//
// Each bank has a two-entry head buffer, refilled from its queue with at most one read per macro per cycle, and each
// cycle one command goes to the pim_cmd register, round-robin among banks whose head meets its DRAM timers and holds
// a credit. Whether a bank can go next cycle is computed a cycle ahead into a ready flop, once for the case that the
// bank is picked now and once for the case that it is not, so the pick path is only the arbiter and a one-hot
// multiplexer. The region tag of every sent command waits in the bank's tag FIFO until its credit returns. After any
// reset the unit flushes the memory controller on pim_flush_req and waits for a timer set before it raises mc_ready.
module pce_issue
  import pce_pkg::*;
(
  input  logic                         clock,
  input  logic                         reset,
  input  logic                         core_in_reset,

  output logic                         pim_cmd_valid,
  output logic [63:0]                  pim_cmd,
  input  logic                         pim_credit_valid,
  input  logic [BANK_WIDTH-1:0]        pim_credit_bank,
  output logic                         pim_flush_req,
  input  logic                         pim_flush_ack,

  input  logic [39:0]                  timer_word,
  input  logic                         timer_request,
  output logic                         timer_acknowledge,
  output logic                         mc_ready,
  output logic                         timers_loaded,

  input  logic [BANKS-1:0]             queue_not_empty,
  output logic [3:0]                   queue_read_valid,
  output logic [3:0][2:0]              queue_read_bank,
  input  logic [3:0][63:0]             queue_read_data,

  output logic                         credit_tag_valid,
  output logic [ENTRY_WIDTH-1:0]       credit_tag
);

  localparam int MACROS = 4;
  localparam int MACRO_BANKS = BANKS / MACROS;
  localparam int MACRO_BANK_WIDTH = $clog2(MACRO_BANKS);
  localparam int TIMER_WIDTH = 8;
  localparam int CREDIT_WIDTH = $clog2(CREDITS + 1);
  localparam int TAG_INDEX_WIDTH = $clog2(CREDITS);

  // Head entry: the command without its bank field, which the bank's position gives
  localparam int ENTRY_BITS = 64 - BANK_WIDTH;
  localparam int ENTRY_KIND_LSB = CMD_KIND_LSB - BANK_WIDTH;
  localparam int ENTRY_TAG_LSB = CMD_TAG_LSB - BANK_WIDTH;

  typedef enum logic [1:0] {
    FLUSH_REQUEST,
    FLUSH_RELEASE,
    FLUSH_DONE
  } flush_state_t;

  function automatic logic [TIMER_WIDTH-1:0] count_down(input logic [TIMER_WIDTH-1:0] count);
    return (count == '0) ? count : count - 1'b1;
  endfunction

  function automatic logic [TIMER_WIDTH-1:0] maximum(input logic [TIMER_WIDTH-1:0] first, input logic [TIMER_WIDTH-1:0] second);
    return (first > second) ? first : second;
  endfunction

  // Value 0 acts as 1, and a gap of 1 needs no wait after the command
  function automatic logic [TIMER_WIDTH-1:0] timer_to_load(input logic [TIMER_WIDTH-1:0] value);
    return (value == '0) ? value : value - 1'b1;
  endfunction

  // Port registers
  logic                  credit_valid_port;
  logic [BANK_WIDTH-1:0] credit_bank_port;
  logic                  flush_ack_port;

  always_ff @(posedge clock) begin
    if (reset) begin
      credit_valid_port <= 1'b0;
      flush_ack_port <= 1'b0;
    end else begin
      credit_valid_port <= pim_credit_valid;
      flush_ack_port <= pim_flush_ack;
    end
  end

  always_ff @(posedge clock) begin
    credit_bank_port <= pim_credit_bank;
  end

  // Flush handshake
  flush_state_t flush_state;
  flush_state_t flush_state_next;
  logic         restore;

  assign restore = (flush_state == FLUSH_REQUEST) && flush_ack_port && !core_in_reset;

  always_comb begin
    flush_state_next = flush_state;
    case (flush_state)
      FLUSH_REQUEST: begin
        if (restore) begin
          flush_state_next = FLUSH_RELEASE;
        end
      end
      FLUSH_RELEASE: begin
        if (!flush_ack_port && core_in_reset) begin
          flush_state_next = FLUSH_REQUEST;
        end else if (!flush_ack_port) begin
          flush_state_next = FLUSH_DONE;
        end
      end
      default: begin
        if (core_in_reset) begin
          flush_state_next = FLUSH_REQUEST;
        end
      end
    endcase
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      flush_state <= FLUSH_REQUEST;
      pim_flush_req <= 1'b1;
    end else begin
      flush_state <= flush_state_next;
      pim_flush_req <= flush_state_next == FLUSH_REQUEST;
    end
  end

  // Timer load, four-phase with the cfg domain
  logic                   timer_request_synced;
  logic                   timer_load;
  logic [TIMER_WIDTH-1:0] trcd_load;
  logic [TIMER_WIDTH-1:0] tras_load;
  logic [TIMER_WIDTH-1:0] trp_load;
  logic [TIMER_WIDTH-1:0] twr_load;
  logic [TIMER_WIDTH-1:0] tccd_load;
  logic                   trcd_zero;
  logic                   tras_zero;
  logic                   trp_zero;
  logic                   twr_zero;
  logic                   tccd_zero;

  pce_sync u_timer_request_sync (
    .clock(clock),
    .reset_n(!reset),
    .data_in(timer_request),
    .data_out(timer_request_synced)
  );

  assign timer_load = timer_request_synced && !timer_acknowledge;

  always_ff @(posedge clock) begin
    if (reset) begin
      timer_acknowledge <= 1'b0;
      timers_loaded <= 1'b0;
    end else begin
      timer_acknowledge <= timer_request_synced;
      timers_loaded <= timers_loaded || timer_load;
    end
  end

  // Timer word, held by the cfg side while the request is high
  always_ff @(posedge clock) begin
    if (timer_load) begin
      trcd_load <= timer_to_load(timer_word[7:0]);
      tras_load <= timer_to_load(timer_word[15:8]);
      trp_load <= timer_to_load(timer_word[23:16]);
      twr_load <= timer_to_load(timer_word[31:24]);
      tccd_load <= timer_to_load(timer_word[39:32]);
      trcd_zero <= timer_word[7:1] == '0;
      tras_zero <= timer_word[15:9] == '0;
      trp_zero <= timer_word[23:17] == '0;
      twr_zero <= timer_word[31:25] == '0;
      tccd_zero <= timer_word[39:33] == '0;
    end
  end

  // Ready for the memory controller
  logic mc_ready_next;
  logic refill_enable;
  logic credit_enable;

  assign mc_ready_next = (flush_state_next == FLUSH_DONE) && !core_in_reset && (timers_loaded || timer_load);
  assign refill_enable = (flush_state == FLUSH_DONE) && !core_in_reset;
  assign credit_enable = !pim_flush_req;

  always_ff @(posedge clock) begin
    if (reset) begin
      mc_ready <= 1'b0;
    end else begin
      mc_ready <= mc_ready_next;
    end
  end

  // Refill requests and returns
  logic [MACROS-1:0]                       return_valid;
  logic [MACROS-1:0][MACRO_BANK_WIDTH-1:0] return_bank;
  logic [BANKS-1:0]                        arrival;
  logic [1:0]                              head_count [BANKS];

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_refill
    logic [MACRO_BANKS-1:0] refill_request;
    logic [MACRO_BANKS-1:0] refill_grant;
    logic [MACRO_BANK_WIDTH-1:0] refill_bank;

    // A bank asks while its head and the read coming back leave room, never twice in a row
    for (genvar slot = 0; slot < MACRO_BANKS; slot++) begin : g_slot
      localparam int BANK = macro * MACRO_BANKS + slot;
      logic returning;
      logic requested;

      assign returning = return_valid[macro] && (return_bank[macro] == MACRO_BANK_WIDTH'(slot));
      assign requested = queue_read_valid[macro] && (queue_read_bank[macro] == MACRO_BANK_WIDTH'(slot));
      assign refill_request[slot] = refill_enable
                                 && queue_not_empty[BANK]
                                 && !requested
                                 && ((head_count[BANK] == 2'd0) || ((head_count[BANK] == 2'd1) && !returning));
      assign arrival[BANK] = returning && !restore;
    end

    pce_round_robin #(
      .WIDTH(MACRO_BANKS)
    ) u_refill_arbiter (
      .clock(clock),
      .reset(reset),
      .request(refill_request),
      .grant(refill_grant)
    );

    always_comb begin
      refill_bank = '0;
      for (int slot = 0; slot < MACRO_BANKS; slot++) begin
        if (refill_grant[slot]) begin
          refill_bank = refill_bank | MACRO_BANK_WIDTH'(slot);
        end
      end
    end

    always_ff @(posedge clock) begin
      if (reset) begin
        queue_read_valid[macro] <= 1'b0;
        return_valid[macro] <= 1'b0;
      end else begin
        queue_read_valid[macro] <= |refill_grant;
        return_valid[macro] <= queue_read_valid[macro];
      end
    end

    always_ff @(posedge clock) begin
      queue_read_bank[macro] <= refill_bank;
      return_bank[macro] <= queue_read_bank[macro];
    end
  end

  // Pick
  logic [BANKS-1:0]  ready;
  logic [BANKS-1:0]  member_pick;
  logic [MACROS-1:0] group_pick;
  logic [BANKS-1:0]  pick;

  pce_pick_arbiter #(
    .GROUPS(MACROS),
    .MEMBERS(MACRO_BANKS)
  ) u_pick_arbiter (
    .clock(clock),
    .reset(reset),
    .request(ready),
    .member_grant(member_pick),
    .group_grant(group_pick),
    .grant(pick)
  );

  // Credits accepted only for a bank with a command outstanding
  logic [CREDIT_WIDTH-1:0] outstanding [BANKS];
  logic [BANKS-1:0]        credit_accept;

  // The commands on the port now and in the cycle before cannot have been executed yet
  logic                  sent_before_valid;
  logic [BANK_WIDTH-1:0] sent_before_bank;

  always_ff @(posedge clock) begin
    if (reset) begin
      sent_before_valid <= 1'b0;
    end else begin
      sent_before_valid <= pim_cmd_valid;
    end
  end

  always_ff @(posedge clock) begin
    sent_before_bank <= pim_cmd[CMD_BANK_LSB+:BANK_WIDTH];
  end

  // Per-bank state
  logic [ENTRY_BITS-1:0]      head_first [BANKS];
  logic [ENTRY_BITS-1:0]      head_second [BANKS];
  logic [TIMER_WIDTH-1:0]     activate_count [BANKS];
  logic [TIMER_WIDTH-1:0]     pim_count [BANKS];
  logic [TIMER_WIDTH-1:0]     precharge_count [BANKS];
  logic [ENTRY_WIDTH-1:0]     tag_entry [BANKS][CREDITS];
  logic [TAG_INDEX_WIDTH-1:0] tag_push_pointer [BANKS];
  logic [TAG_INDEX_WIDTH-1:0] tag_pop_pointer [BANKS];
  logic [BANKS-1:0]           creditable;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    localparam int MACRO = bank / MACRO_BANKS;

    logic [ENTRY_BITS-1:0]  arrival_entry;
    logic [1:0]             arrival_kind;
    logic [1:0]             head_kind;
    logic [1:0]             kept_kind;
    logic [1:0]             picked_kind;
    logic                   activate_soon;
    logic                   pim_soon;
    logic                   precharge_soon;
    logic                   kept_valid;
    logic                   kept_timers;
    logic                   kept_credit;
    logic                   picked_valid;
    logic                   picked_timers;
    logic                   picked_credit;
    logic                   picked_activate_zero;
    logic                   picked_pim_zero;
    logic                   picked_precharge_zero;
    logic [TIMER_WIDTH-1:0] activate_down;
    logic [TIMER_WIDTH-1:0] pim_down;
    logic [TIMER_WIDTH-1:0] precharge_down;

    assign arrival_entry = {queue_read_data[MACRO][63:CMD_BANK_LSB+BANK_WIDTH], queue_read_data[MACRO][CMD_BANK_LSB-1:0]};
    assign arrival_kind = arrival_entry[ENTRY_KIND_LSB+:2];
    assign head_kind = head_first[bank][ENTRY_KIND_LSB+:2];
    assign activate_down = count_down(activate_count[bank]);
    assign pim_down = count_down(pim_count[bank]);
    assign precharge_down = count_down(precharge_count[bank]);

    // Timers that reach zero by next cycle when left alone
    assign activate_soon = activate_count[bank][TIMER_WIDTH-1:1] == '0;
    assign pim_soon = pim_count[bank][TIMER_WIDTH-1:1] == '0;
    assign precharge_soon = precharge_count[bank][TIMER_WIDTH-1:1] == '0;

    // Next cycle if this bank is not picked now
    assign kept_valid = (head_count[bank] != 2'd0) || arrival[bank];
    assign kept_kind = (head_count[bank] != 2'd0) ? head_kind : arrival_kind;
    assign kept_credit = (outstanding[bank] != CREDIT_WIDTH'(CREDITS)) || credit_accept[bank];

    always_comb begin
      case (kept_kind)
        KIND_ACT: kept_timers = activate_soon;
        KIND_PRE: kept_timers = precharge_soon;
        default: kept_timers = pim_soon;
      endcase
    end

    // Next cycle if this bank is picked now
    assign picked_valid = (head_count[bank] == 2'd2) || arrival[bank];
    assign picked_kind = (head_count[bank] == 2'd2) ? head_second[bank][ENTRY_KIND_LSB+:2] : arrival_kind;
    assign picked_credit = (outstanding[bank] < CREDIT_WIDTH'(CREDITS - 1)) || credit_accept[bank];

    always_comb begin
      picked_activate_zero = activate_soon;
      picked_pim_zero = pim_soon;
      picked_precharge_zero = precharge_soon;
      case (head_kind)
        KIND_ACT: begin
          picked_pim_zero = trcd_zero && pim_soon;
          picked_precharge_zero = tras_zero;
        end
        KIND_PRE: begin
          picked_activate_zero = trp_zero;
        end
        default: begin
          picked_pim_zero = tccd_zero;
          picked_precharge_zero = twr_zero && precharge_soon;
        end
      endcase
      case (picked_kind)
        KIND_ACT: picked_timers = picked_activate_zero;
        KIND_PRE: picked_timers = picked_precharge_zero;
        default: picked_timers = picked_pim_zero;
      endcase
    end

    // A pick in the cycle that core_in_reset rises is not sent, and the flush clears what it changed
    always_ff @(posedge clock) begin
      if (reset || restore || !mc_ready_next) begin
        ready[bank] <= 1'b0;
      end else if (pick[bank]) begin
        ready[bank] <= picked_valid && picked_timers && picked_credit;
      end else begin
        ready[bank] <= kept_valid && kept_timers && kept_credit;
      end
    end

    // Head buffer
    always_ff @(posedge clock) begin
      if (reset || restore) begin
        head_count[bank] <= 2'd0;
      end else begin
        head_count[bank] <= head_count[bank] - {1'b0, pick[bank]} + {1'b0, arrival[bank]};
      end
    end

    always_ff @(posedge clock) begin
      if (pick[bank] && (head_count[bank] == 2'd2)) begin
        head_first[bank] <= head_second[bank];
      end else if (arrival[bank] && (pick[bank] || (head_count[bank] == 2'd0))) begin
        head_first[bank] <= arrival_entry;
      end
    end

    always_ff @(posedge clock) begin
      if (arrival[bank] && (head_count[bank] == (pick[bank] ? 2'd2 : 2'd1))) begin
        head_second[bank] <= arrival_entry;
      end
    end

    // DRAM timers, counting down to the cycle in which the command may go
    always_ff @(posedge clock) begin
      if (reset || restore) begin
        activate_count[bank] <= '0;
        pim_count[bank] <= '0;
        precharge_count[bank] <= '0;
      end else if (pick[bank] && (head_kind == KIND_ACT)) begin
        activate_count[bank] <= activate_down;
        pim_count[bank] <= maximum(trcd_load, pim_down);
        precharge_count[bank] <= tras_load;
      end else if (pick[bank] && (head_kind == KIND_PRE)) begin
        activate_count[bank] <= trp_load;
        pim_count[bank] <= pim_down;
        precharge_count[bank] <= precharge_down;
      end else if (pick[bank]) begin
        activate_count[bank] <= activate_down;
        pim_count[bank] <= tccd_load;
        precharge_count[bank] <= maximum(twr_load, precharge_down);
      end else begin
        activate_count[bank] <= activate_down;
        pim_count[bank] <= pim_down;
        precharge_count[bank] <= precharge_down;
      end
    end

    // Credits and tags of unexecuted commands
    logic sent_now;
    logic sent_before;

    assign sent_now = pim_cmd_valid && (pim_cmd[CMD_BANK_LSB+:BANK_WIDTH] == BANK_WIDTH'(bank));
    assign sent_before = sent_before_valid && (sent_before_bank == BANK_WIDTH'(bank));
    assign creditable[bank] = outstanding[bank] > (CREDIT_WIDTH'(sent_now) + CREDIT_WIDTH'(sent_before));
    assign credit_accept[bank] = credit_enable
                              && credit_valid_port
                              && (credit_bank_port == BANK_WIDTH'(bank))
                              && creditable[bank];

    always_ff @(posedge clock) begin
      if (reset || restore) begin
        outstanding[bank] <= '0;
        tag_push_pointer[bank] <= '0;
        tag_pop_pointer[bank] <= '0;
      end else begin
        outstanding[bank] <= outstanding[bank] + CREDIT_WIDTH'(pick[bank]) - CREDIT_WIDTH'(credit_accept[bank]);
        tag_push_pointer[bank] <= tag_push_pointer[bank] + TAG_INDEX_WIDTH'(pick[bank]);
        tag_pop_pointer[bank] <= tag_pop_pointer[bank] + TAG_INDEX_WIDTH'(credit_accept[bank]);
      end
    end

    always_ff @(posedge clock) begin
      if (pick[bank]) begin
        tag_entry[bank][tag_push_pointer[bank]] <= head_first[bank][ENTRY_TAG_LSB+:ENTRY_WIDTH];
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
      if (reset_seen && !reset && !restore) begin
        if (arrival[bank]) begin
          assert (head_count[bank] - {1'b0, pick[bank]} < 2'd2);
          assert (queue_read_data[MACRO][CMD_BANK_LSB+:BANK_WIDTH] == BANK_WIDTH'(bank));
        end
        if (pick[bank]) begin
          assert (head_count[bank] != 2'd0);
          assert (outstanding[bank] < CREDIT_WIDTH'(CREDITS));
        end
      end
    end
  end

  // Command port, selected within each group while the group pick settles
  logic [ENTRY_BITS-1:0]       group_entry [MACROS];
  logic [MACRO_BANK_WIDTH-1:0] group_member [MACROS];
  logic [ENTRY_BITS-1:0]       picked_entry;
  logic [BANK_WIDTH-1:0]       picked_bank;

  always_comb begin
    for (int group = 0; group < MACROS; group++) begin
      group_entry[group] = '0;
      group_member[group] = '0;
      for (int member = 0; member < MACRO_BANKS; member++) begin
        if (member_pick[group * MACRO_BANKS + member]) begin
          group_entry[group] = group_entry[group] | head_first[group * MACRO_BANKS + member];
          group_member[group] = group_member[group] | MACRO_BANK_WIDTH'(member);
        end
      end
    end
    picked_entry = '0;
    picked_bank = '0;
    for (int group = 0; group < MACROS; group++) begin
      if (group_pick[group]) begin
        picked_entry = picked_entry | group_entry[group];
        picked_bank = picked_bank | {2'(group), group_member[group]};
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      pim_cmd_valid <= 1'b0;
    end else begin
      pim_cmd_valid <= (|pick) && !core_in_reset;
    end
  end

  // Zero while no bank is picked, so it needs no reset
  always_ff @(posedge clock) begin
    pim_cmd <= {picked_entry[ENTRY_BITS-1:CMD_BANK_LSB], picked_bank, picked_entry[CMD_BANK_LSB-1:0]};
  end

  // Executed tag towards the core
  logic [TAG_INDEX_WIDTH-1:0] credit_pop_pointer;

  assign credit_pop_pointer = tag_pop_pointer[credit_bank_port];

  always_ff @(posedge clock) begin
    if (reset) begin
      credit_tag_valid <= 1'b0;
    end else begin
      credit_tag_valid <= credit_enable && credit_valid_port && creditable[credit_bank_port];
    end
  end

  always_ff @(posedge clock) begin
    credit_tag <= tag_entry[credit_bank_port][credit_pop_pointer];
  end

endmodule
