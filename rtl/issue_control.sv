// After reset we clear every memory address, send the initial credits, and then
// issue one event or scrub visit per slot. An event read at edge t is written at
// t+3, so an issue never follows another by one or three edges, and two edges
// apart the capture stage takes the earlier event's write data (bypass). A shard
// with nothing in flight issues on the next edge whatever its parity, and a scrub
// visit made in an idle slot is cancelled before its write by a queued event that
// would collide with it.
module issue_control
  import peg_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // input queue
  input  logic                                 head_valid,
  input  queue_entry_t                         head,
  output logic                                 pop,
  output logic                                 bc_credit,

  // candidate places
  input  logic                                 place_free,
  output logic                                 reserve,

  // age scrub
  input  logic                                 scrub_idle_request,
  input  logic                                 scrub_forced_request,
  input  logic [ADDRESS_BITS-1:0]              scrub_address,
  output logic                                 scrub_commit,
  output logic                                 running,
  output logic                                 sweeping,

  // issued event, read stage
  output event_info_t                          issued_info,
  output logic [PAYLOAD_BITS-1:0]              issued_payload,
  output logic                                 read_valid,
  output logic                                 read_killed,
  output logic                                 read_reserved,

  // event leaving the capture stage
  input  logic                                 capture_valid,
  input  logic                                 capture_killed,
  // verilator lint_off UNUSEDSIGNAL
  input  event_info_t                          capture_info,
  // verilator lint_on UNUSEDSIGNAL
  output logic                                 kill_capture,

  // configuration
  output logic [3:0][LIMIT_BITS-1:0]           stale_limit,

  // memory pins
  output logic [ADDRESS_BITS-1:0]              sram_address,
  output logic [SHARD_SRAMS-1:0]               sram_ce,
  output logic [SHARD_SRAMS-1:0]               sram_we
);

  typedef enum logic [1:0] {
    SWEEP,
    CREDIT,
    RUN
  } phase_t;

  phase_t phase;
  logic [ADDRESS_BITS-1:0] sweep_address;
  logic [3:0] credit_count;

  assign sweeping = phase == SWEEP;
  assign running = phase == RUN;

  // slots taken one, two and three edges ago
  logic [2:0] slot_taken;
  logic [2:0] slot_killable;
  logic [1:0] slot_sram;
  logic [2:0] slot_scrub;

  // head decode
  logic head_quote;
  logic head_add;
  logic head_cancel;
  logic head_config;
  logic head_sram;
  logic head_in_range;
  logic head_needs_place;
  logic [1:0] head_peg;
  logic [SLOT_INDEX_BITS-1:0] head_slot;

  assign head_quote = !head.is_order;
  assign head_add = head.is_order && head.code == CODE_ADD;
  assign head_cancel = head.is_order && head.code == CODE_CANCEL;
  assign head_config = head.is_order && head.code == CODE_CONFIG;
  assign head_sram = head_quote || head_add || head_cancel;
  assign head_slot = head.payload[FIELD_SLOT_LSB +: SLOT_INDEX_BITS];
  assign head_peg = head.payload[FIELD_PEG_LSB +: 2];
  assign head_in_range = int'(head_slot) < SLOTS_PER_SIDE;
  assign head_needs_place = head_quote || head_add;

  // choice of issue
  logic blocked;
  logic event_ready;
  logic forced_ready;
  logic idle_ready;
  logic issue_event;
  logic issue_scrub;
  logic issue_sram;
  logic kill_read;

  assign blocked = (slot_taken[0] && !slot_killable[0]) || (slot_taken[2] && !slot_killable[2]);
  assign event_ready = running && head_valid && !blocked && (!head_needs_place || place_free);
  assign forced_ready = running && scrub_forced_request && slot_scrub == '0 && !slot_taken[0] && !slot_taken[2];
  assign idle_ready = running && scrub_idle_request && !head_valid && slot_taken == '0;

  // A forced visit goes ahead of the queue, which costs one slot in 512.
  assign issue_scrub = forced_ready || idle_ready;
  assign issue_event = event_ready && !forced_ready;
  assign issue_sram = issue_scrub || (issue_event && head_sram);
  assign kill_read = issue_event && slot_taken[0] && slot_killable[0];
  assign kill_capture = issue_event && slot_taken[2] && slot_killable[2];
  assign pop = issue_event;
  assign reserve = (issue_event && head_needs_place) || (issue_scrub && place_free);

  // issued event
  logic [2:0] shard_index;
  logic [ADDRESS_BITS-1:0] last_address;
  logic [ADDRESS_BITS-1:0] issue_address;
  event_info_t issue_info;

  always_comb begin
    if (issue_scrub) begin
      issue_address = scrub_address;
    end else begin
      issue_address = head.symbol[SYMBOL_BITS-1:SYMBOL_BITS-ADDRESS_BITS];
    end

    issue_info.scrub = issue_scrub;
    issue_info.quote = !issue_scrub && head_quote;
    issue_info.add = !issue_scrub && head_add && head_in_range && head_peg != 2'd3;
    issue_info.apply = issue_scrub || issue_info.quote || issue_info.add;
    issue_info.slot_write = !issue_scrub && (head_add || head_cancel) && head_in_range;
    issue_info.bypass = slot_taken[1] && slot_sram[1] && last_address == issue_address;
    issue_info.source = head.code;
    issue_info.side = head.payload[FIELD_SIDE_BIT];
    issue_info.slot = head_slot;
    if (issue_scrub) begin
      issue_info.symbol = {scrub_address, shard_index};
    end else begin
      issue_info.symbol = head.symbol;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_sram) begin
      issued_info <= issue_info;
      issued_payload <= head.payload;
      last_address <= issue_address;
    end

    // Every event routed here carries the shard number in symbol bits 2:0, and a
    // scrub visit takes it from there for its candidate.
    if (issue_event && head_sram) begin
      shard_index <= head.symbol[2:0];
    end
  end

  // issue and read stages, slot history
  logic issued_valid;
  logic issued_reserved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
      read_valid <= 1'b0;
      slot_taken <= '0;
      slot_killable <= '0;
      slot_sram <= '0;
      slot_scrub <= '0;
    end else begin
      issued_valid <= issue_sram;
      read_valid <= issued_valid;

      slot_taken[0] <= issue_event || issue_scrub;
      slot_killable[0] <= idle_ready && !forced_ready;
      slot_sram[0] <= issue_sram;
      slot_scrub[0] <= issue_scrub;
      if (kill_read) begin
        slot_taken[1] <= 1'b0;
        slot_killable[1] <= 1'b0;
        slot_sram[1] <= 1'b0;
        slot_scrub[1] <= 1'b0;
      end else begin
        slot_taken[1] <= slot_taken[0];
        slot_killable[1] <= slot_killable[0];
        slot_sram[1] <= slot_sram[0];
        slot_scrub[1] <= slot_scrub[0];
      end
      slot_taken[2] <= slot_taken[1];
      slot_killable[2] <= slot_killable[1];
      slot_scrub[2] <= slot_scrub[1];
    end
  end

  always_ff @(posedge clk) begin
    issued_reserved <= reserve;
    read_killed <= kill_read;
    read_reserved <= issued_reserved;
  end

  // sweep, initial credits, credit return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= SWEEP;
      sweep_address <= '0;
      credit_count <= '0;
      bc_credit <= 1'b0;
    end else begin
      case (phase)
        SWEEP: begin
          sweep_address <= sweep_address + 1'b1;
          if (sweep_address == '1) begin
            phase <= CREDIT;
          end
        end
        CREDIT: begin
          credit_count <= credit_count + 1'b1;
          if (credit_count == 4'(QUEUE_DEPTH - 1)) begin
            phase <= RUN;
          end
        end
        default: begin
        end
      endcase
      bc_credit <= phase == CREDIT || pop;
    end
  end

  // staleness limits
  logic [LIMIT_BITS-1:0] config_value;

  assign config_value = head.payload[FIELD_VALUE_LSB +: LIMIT_BITS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int source = 0; source < 4; source++) begin
        stale_limit[source] <= STALE_LIMIT_RESET;
      end
    end else if (issue_event && head_config && head.symbol[3:2] == 2'd0) begin
      stale_limit[head.symbol[1:0]] <= config_value;
    end
  end

  // memory writes of the event entering the nbbo stage
  logic write_valid;
  logic [SHARD_SRAMS-1:0] write_enable;

  assign write_valid = capture_valid && !capture_killed && !kill_capture;

  // A quote, add or scrub visit of the address that the scrub expects next counts
  // as its visit, because each one checks the ages and re-evaluates on a change.
  assign scrub_commit = write_valid
                        && capture_info.apply
                        && capture_info.symbol[SYMBOL_BITS-1:SYMBOL_BITS-ADDRESS_BITS] == scrub_address;

  always_comb begin
    write_enable = '0;
    write_enable[SRAM_QUOTE_A] = capture_info.quote && !capture_info.source[1];
    write_enable[SRAM_QUOTE_B] = capture_info.quote && capture_info.source[1];
    write_enable[SRAM_STATE] = capture_info.apply;
    for (int slot = 0; slot < SLOTS_PER_SIDE; slot++) begin
      write_enable[SRAM_SLOT_0 + slot] = (capture_info.apply && slot < FLAG_SLOT_SRAMS)
                                         || (capture_info.slot_write && int'(capture_info.slot) == slot);
    end
    write_enable = write_enable & {SHARD_SRAMS{write_valid}};
  end

  // memory pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= '0;
      sram_we <= '0;
    end else if (sweeping) begin
      sram_ce <= '1;
      sram_we <= '1;
    end else if (issue_sram) begin
      sram_ce <= '1;
      sram_we <= '0;
    end else begin
      sram_ce <= write_enable;
      sram_we <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (sweeping) begin
      sram_address <= sweep_address;
    end else if (issue_sram) begin
      sram_address <= issue_address;
    end else begin
      sram_address <= capture_info.symbol[SYMBOL_BITS-1:SYMBOL_BITS-ADDRESS_BITS];
    end
  end

endmodule
