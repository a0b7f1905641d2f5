module red_sequencer
  import red_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  output logic                  resync,
  output logic                  realign,
  input  logic                  restart_req,
  input  logic                  stray_word,
  input  logic                  sample_missing_last,
  input  logic                  sts_missing_last,
  input  logic                  fe_reset_seen,

  input  logic                  cfg_valid,
  input  logic [15:0]           cfg_number,
  input  logic [7:0]            cfg_f,
  input  logic [7:0]            cfg_ratio,
  input  logic [7:0]            cfg_status,
  output logic                  cfg_take,
  input  logic                  header_cut,
  output logic [2:0]            flight_count,
  output logic                  pass_active,
  output logic                  tap_rd_en,
  output logic [7:0]            tap_rd_addr,
  input  logic [31:0]           tap_rd_data,

  input  logic                  blk_avail,
  output logic                  blk_req,
  input  logic                  blk_valid,
  input  logic [1:0]            win_fault_sample,

  input  logic [1:0]            pol_half_ready,
  input  logic [1:0]            win_fault_sts,
  output logic                  pol_release,
  output logic                  pol_rd_en,
  output logic [7:0]            pol_rd_addr,
  input  logic [15:0]           pol_rd_data,

  output logic                  window_init,
  output logic                  window_clear,
  output logic [7:0]            window_first_path,
  output logic                  window_parity,
  output logic                  window_op_valid,
  output logic [1:0]            window_op,
  output logic [3:0]            window_mask_count,
  input  logic                  window_ready,
  input  logic                  window_fetch_req,
  input  logic [7:0]            window_fetch_address,
  output logic                  window_fetch_grant,
  output logic                  window_fetch_valid,

  output logic                  replica_enable,
  output logic [31:0]           tap_broadcast,
  output logic                  term_valid,
  output logic [LANES-1:0]      term_first,
  output logic [LANES-1:0]      term_odd,
  output logic                  capture,
  output logic                  shift,
  output logic                  file_write_enable,
  output logic [5:0]            file_write_address,

  output logic                  recorr_enable,
  output logic                  corr_load,
  output logic [5:0]            corr_base,
  output logic                  corr_step,
  output logic                  corr_step_last,
  output logic [LANES-1:0]      corr_step_first,
  output logic [LANES-1:0]      corr_polarity,
  output logic [LANES-1:0]      corr_mask,

  output logic                  energy_start,
  output logic [15:0]           energy_number,
  output logic [7:0]            energy_status,
  output logic [7:0]            energy_ratio,
  output logic [31:0]           energy_tap,
  output logic                  energy_clear,
  input  logic                  energy_idle,
  input  logic                  energy_rings_released,
  input  logic                  energy_state_fault,
  input  logic                  ring_rotate,

  output logic                  flush_valid,
  output logic [15:0]           flush_number,
  output logic [7:0]            flush_status,
  input  logic                  res_valid,
  input  logic                  res_ready,
  input  logic [15:0]           res_number
);

  localparam logic [12:0] LAST_NEED = 13'd4125;
  localparam logic [12:0] END_NEED = 13'd4127;
  localparam logic [12:0] WINDOW_END = 13'd4095;

  typedef struct packed {
    logic        valid;
    logic        first;
    logic        last;
    logic        odd;
    logic [1:0]  op;
    logic [3:0]  mask_count;
  } term_t;

  (* fsm_encoding = "none" *) logic [5:0] mode_q;
  (* fsm_encoding = "none" *) logic [5:0] pass_q;
  (* fsm_encoding = "none" *) logic [5:0] corr_q;
  logic [5:0] mode_d;
  logic [5:0] pass_d;
  logic [5:0] corr_d;

  logic state_fault;
  logic stream_fault;
  logic abort;
  logic [7:0] abort_status;
  logic realign_q;
  logic [7:0] flush_status_q;
  logic [2:0] inflight_q;
  logic [2:0] inflight_d;
  logic [15:0] result_number_q;
  logic handshake;

  logic take_ready;
  logic take_normal;
  logic take_cut;
  logic [7:0] first_path;
  logic odd_path;

  // pass record and issue state
  logic [15:0] pass_number_q;
  logic [7:0] pass_f_q;
  logic [7:0] pass_ratio_q;
  logic [7:0] pass_status_q;
  logic [31:0] pass_tap_q;
  logic [1:0] pass_window_q;
  logic [10:0] issue_group_q;
  logic [4:0] term_q;
  logic [7:0] address_q;
  logic pass_active_q;
  logic tap_rd_en_q;
  logic [7:0] tap_rd_addr_q;
  logic blk_req_q;
  logic [2:0] power_read_q;
  logic issuing;
  logic group_start;
  logic group_last;
  logic even;
  logic writable;
  logic issue_ready;
  logic issue;
  logic issue_last;
  logic pass_end;
  logic last_block_request;
  logic signed [11:0] mask_lead;
  logic [3:0] mask_count;
  logic [13:0] block_base;
  logic [13:0] room;
  term_t term_d;
  term_t term_a_q;
  term_t term_b_q;
  term_t term_c_q;
  logic term_x_valid_q;
  logic [LANES-1:0] term_x_first_q;
  logic term_x_last_q;
  logic [LANES-1:0] term_x_odd_q;
  logic [31:0] tap_broadcast_q;
  logic capture_q;
  logic drain_active_q;
  logic [2:0] drain_index_q;
  logic [10:0] drain_group_q;
  logic replica_enable_q;
  logic [13:0] written_q;
  logic [13:0] released_q;

  // recorrelation record and step state
  logic transfer_ready;
  logic transfer;
  logic [15:0] corr_number_q;
  logic [7:0] corr_ratio_q;
  logic [7:0] corr_status_q;
  logic [31:0] corr_tap_q;
  logic [1:0] corr_window_q;
  logic [10:0] step_q;
  logic [12:0] need_q;
  logic [12:0] active_need_q;
  logic [1:0] row_q;
  logic active_q;
  logic [LANES-1:0] step_first_q;
  logic step_last_q;
  logic [LANES-1:0] polarity_q;
  logic [LANES-1:0] mask_q;
  logic load_q;
  logic [5:0] base_q;
  logic [15:0] word_q;
  logic word_valid_q;
  logic word_pending_q;
  logic step_done;
  logic step_final;
  logic step_issue_ready;
  logic step_issue;
  logic samples_ready;
  logic [12:0] need_clamped;
  logic [13:0] need_gap;
  logic corr_fetch_req;
  logic [7:0] corr_fetch_address;

  // polarity reads
  logic grant_corr;
  logic grant_window;
  logic pol_rd_en_q;
  logic [7:0] pol_rd_addr_q;
  logic pol_owner_a_q;
  logic [1:0] pol_return_valid_q;
  logic [1:0] pol_return_corr_q;
  logic corr_word_return;

  // record updates go to whichever slot holds the pass window
  logic update_power;
  logic update_sample_fault;
  logic [7:0] pass_status_next;
  logic [31:0] pass_tap_next;

  function automatic logic valid_mode(input logic [5:0] code);
    return code == MODE_RUN || code == MODE_FLUSH || code == MODE_RESYNC;
  endfunction

  function automatic logic valid_slot(input logic [5:0] code, input logic [5:0] a, input logic [5:0] b,
                                      input logic [5:0] c, input logic [5:0] d);
    return code == a || code == b || code == c || code == d;
  endfunction

  function automatic logic [3:0] clamp_count(input logic signed [13:0] lead);
    if (lead <= 0) begin
      return 4'd0;
    end
    if (lead >= 8) begin
      return 4'd8;
    end
    return lead[3:0];
  endfunction

  function automatic logic [LANES-1:0] thermometer(input logic [3:0] count);
    logic [LANES-1:0] bits;
    for (int i = 0; i < LANES; i++) begin
      bits[i] = 4'(i) < count;
    end
    return bits;
  endfunction

  // faults and mode
  assign state_fault = !valid_mode(mode_q)
                       || !valid_slot(pass_q, PASS_EMPTY, PASS_RUN, PASS_SHARED, PASS_WAIT)
                       || !valid_slot(corr_q, CORR_EMPTY, CORR_RUN, CORR_DONE, CORR_READ)
                       || energy_state_fault;
  assign stream_fault = stray_word || sample_missing_last || sts_missing_last || fe_reset_seen;
  assign abort = state_fault || (mode_q != MODE_RESYNC && (stream_fault || restart_req));
  assign abort_status = 8'(1 << ST_ABORT) | (state_fault ? 8'(1 << ST_STATE) : 8'd0);

  always_comb begin
    mode_d = mode_q;
    case (mode_q)
      MODE_RUN: begin
        if (stream_fault) begin
          mode_d = MODE_RESYNC;
        end else if (restart_req) begin
          mode_d = MODE_FLUSH;
        end
      end
      MODE_FLUSH: begin
        if (stream_fault) begin
          mode_d = MODE_RESYNC;
        end else if (!restart_req && inflight_d == 3'd0) begin
          mode_d = MODE_RUN;
        end
      end
      MODE_RESYNC: begin
        if (restart_req && !fe_reset_seen) begin
          mode_d = MODE_FLUSH;
        end
      end
      default: mode_d = MODE_RESYNC;
    endcase
    if (state_fault) begin
      mode_d = MODE_RESYNC;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_q <= MODE_RESYNC;
      realign_q <= 1'b0;
      flush_status_q <= 8'(1 << ST_ABORT);
    end else begin
      mode_q <= mode_d;
      realign_q <= restart_req && mode_d == MODE_FLUSH;
      if (state_fault || (abort && mode_q == MODE_RUN)) begin
        flush_status_q <= abort_status;
      end else if (abort) begin
        flush_status_q <= flush_status_q | abort_status;
      end
    end
  end

  assign resync = !(mode_q == MODE_RUN || mode_q == MODE_FLUSH);
  assign realign = realign_q;

  // Windows in flight, counted so that a flush never depends on a slot code. The tap port holds up to three windows
  // that are not counted here yet (the shadow and two buffered headers); it adds them to this count and lowers
  // tap_ready before a header could make more than seven, so the count never wraps.
  assign handshake = res_valid && res_ready;
  assign inflight_d = inflight_q + 3'(cfg_take) + 3'(header_cut) - 3'(handshake);
  assign flight_count = inflight_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inflight_q <= '0;
      result_number_q <= '0;
    end else begin
      inflight_q <= inflight_d;
      if (cfg_take && inflight_q == 3'd0) begin
        result_number_q <= cfg_number;
      end else if (handshake) begin
        result_number_q <= res_number + 16'd1;
      end
    end
  end

  // nothing leaves in the cycle of a fault, so every later result carries STATE
  assign flush_valid = (mode_q == MODE_FLUSH || mode_q == MODE_RESYNC) && !state_fault && inflight_q != 3'd0;
  assign flush_number = result_number_q;
  assign flush_status = flush_status_q;

  // window take
  assign first_path = (cfg_f < FIRST_PATH_MIN || cfg_f > FIRST_PATH_MAX) ? FIRST_PATH_MIN : cfg_f;
  assign take_ready = mode_q == MODE_RUN && cfg_valid && pass_q == PASS_EMPTY && pol_half_ready[issue_group_q[9]];
  assign take_normal = take_ready && !abort;

  // the shadow holds a window from before the RESTART in the cycle of restart_req, and none after it until realign
  assign take_cut = !state_fault && cfg_valid && (mode_q == MODE_RESYNC || restart_req);
  assign cfg_take = take_normal || take_cut;

  assign window_init = take_normal;
  assign window_clear = abort;
  assign window_first_path = first_path;
  assign window_parity = issue_group_q[9];

  // replica issue: blocks of an even and an odd group, 32 taps each
  assign odd_path = pass_f_q[0];
  assign even = !issue_group_q[0];
  assign group_start = term_q == 5'd0;
  assign group_last = term_q == 5'd31;
  assign issuing = pass_q == PASS_RUN || pass_q == PASS_SHARED;
  assign block_base = {issue_group_q[10:1], 4'b0};
  assign room = released_q + 14'd48 - block_base;
  assign writable = !room[13];
  assign issue_ready = issuing && (!group_start || !even || (blk_avail && writable && window_ready));
  assign issue = issue_ready && !abort;
  assign issue_last = issue && group_last;
  assign pass_end = issue_last && !even && issue_group_q[8:1] == 8'd255;
  assign last_block_request = issue && group_start && even && issue_group_q[8:1] == 8'd255;

  // lanes whose polarity index 8k + i - t lies before the window
  assign mask_lead = 12'(address_q[7:1]) - {1'b0, issue_group_q[8:1], 3'b0};
  assign mask_count = clamp_count(14'(mask_lead));

  always_comb begin
    term_d.valid = issue;
    term_d.first = group_start;
    term_d.last = group_last;
    term_d.odd = !even;
    term_d.mask_count = mask_count;
    if (even) begin
      term_d.op = group_start ? RING_LOAD : RING_DOWN;
    end else if (group_start) begin
      term_d.op = odd_path ? RING_UP : RING_HOLD;
    end else begin
      term_d.op = RING_UP;
    end
  end

  // pass slot
  assign transfer_ready = corr_q == CORR_EMPTY && mode_q == MODE_RUN && (pass_q == PASS_RUN || pass_q == PASS_WAIT);
  assign transfer = transfer_ready && !abort;

  always_comb begin
    pass_d = pass_q;
    case (pass_q)
      PASS_EMPTY: if (take_normal) pass_d = PASS_RUN;
      PASS_RUN: begin
        if (pass_end && transfer) begin
          pass_d = PASS_EMPTY;
        end else if (pass_end) begin
          pass_d = PASS_WAIT;
        end else if (transfer) begin
          pass_d = PASS_SHARED;
        end
      end
      PASS_SHARED: if (pass_end) pass_d = PASS_EMPTY;
      PASS_WAIT: if (transfer) pass_d = PASS_EMPTY;
      default: pass_d = PASS_EMPTY;
    endcase
    if (abort) begin
      pass_d = PASS_EMPTY;
    end
  end

  assign update_power = power_read_q[2];
  assign update_sample_fault = last_block_request && win_fault_sample[pass_window_q[0]];
  assign pass_status_next = pass_status_q | (update_sample_fault ? 8'(1 << ST_SAMPLE_FRAME) : 8'd0);
  assign pass_tap_next = update_power ? tap_rd_data : pass_tap_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_q <= PASS_EMPTY;
      issue_group_q <= '0;
      term_q <= '0;
      pass_active_q <= 1'b0;
      tap_rd_en_q <= 1'b0;
      blk_req_q <= 1'b0;
      power_read_q <= '0;
      term_a_q <= '0;
      term_b_q <= '0;
      term_c_q <= '0;
      term_x_valid_q <= 1'b0;
      capture_q <= 1'b0;
      replica_enable_q <= 1'b0;
    end else begin
      pass_q <= pass_d;
      if (abort) begin
        issue_group_q <= '0;
      end else if (issue_last) begin
        issue_group_q <= issue_group_q + 11'd1;
      end
      if (abort) begin
        term_q <= '0;
      end else if (issue) begin
        term_q <= term_q + 5'd1;
      end

      // issue and take already wait for abort, the stages behind them are emptied here
      pass_active_q <= take_normal || issue || pass_d == PASS_RUN || pass_d == PASS_SHARED;
      tap_rd_en_q <= take_normal || issue;
      blk_req_q <= issue && group_start && even;
      power_read_q <= abort ? '0 : {power_read_q[1:0], take_normal};
      term_a_q <= term_d;
      term_b_q <= abort ? '0 : term_a_q;
      term_c_q <= abort ? '0 : term_b_q;
      term_x_valid_q <= !abort && term_c_q.valid;
      capture_q <= !abort && term_x_valid_q && term_x_last_q;
      replica_enable_q <= term_c_q.valid || term_x_valid_q || capture_q || drain_active_q;
    end
  end

  // The address and record registers load without waiting for abort, because an abort empties the pass and the
  // next take loads them again. This keeps the fault decode off their inputs.
  always_ff @(posedge clk) begin
    if (take_ready) begin
      tap_rd_addr_q <= first_path;
    end else if (issue_ready) begin
      tap_rd_addr_q <= address_q;
    end

    // next tap: up by two in the even group, down by two in the odd group
    if (take_ready) begin
      address_q <= first_path + 8'(first_path[0]);
    end else if (issue_ready && group_last && even) begin
      address_q <= pass_f_q + 8'd63 - 8'(odd_path);
    end else if (issue_ready && group_last) begin
      address_q <= pass_f_q + 8'(odd_path);
    end else if (issue_ready && even) begin
      address_q <= address_q + 8'd2;
    end else if (issue_ready) begin
      address_q <= address_q - 8'd2;
    end

    if (take_ready) begin
      pass_number_q <= cfg_number;
      pass_f_q <= first_path;
      pass_ratio_q <= cfg_ratio;
      pass_status_q <= cfg_status | (win_fault_sts[issue_group_q[9]] ? 8'(1 << ST_STS_FRAME) : 8'd0);
      pass_window_q <= issue_group_q[10:9];
    end else begin
      pass_status_q <= pass_status_next;
      pass_tap_q <= pass_tap_next;
    end

    if (term_c_q.valid) begin
      tap_broadcast_q <= tap_rd_data;
    end
    term_x_last_q <= term_c_q.last;
  end

  // One copy per lane cuts the broadcast fan-out. The copies are equal, so they are kept from being merged.
  for (genvar l = 0; l < LANES; l++) begin : g_term_copy
    (* keep *)
    always_ff @(posedge clk) begin
      term_x_first_q[l] <= term_c_q.first;
      term_x_odd_q[l] <= term_c_q.odd;
    end
  end

  assign pass_active = pass_active_q;
  assign tap_rd_en = tap_rd_en_q;
  assign tap_rd_addr = tap_rd_addr_q;
  assign blk_req = blk_req_q;
  assign window_op_valid = term_c_q.valid;
  assign window_op = term_c_q.op;
  assign window_mask_count = term_c_q.mask_count;
  assign tap_broadcast = tap_broadcast_q;
  assign term_valid = term_x_valid_q;
  assign term_first = term_x_first_q;
  assign term_odd = term_x_odd_q;
  assign capture = capture_q;
  assign replica_enable = replica_enable_q;

  // residual drain: lane 0 holds the head of the chain, one sample a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_active_q <= 1'b0;
      drain_index_q <= '0;
      drain_group_q <= '0;
      written_q <= '0;
    end else if (abort) begin
      drain_active_q <= 1'b0;
      drain_index_q <= '0;
      drain_group_q <= '0;
      written_q <= '0;
    end else begin
      if (capture_q) begin
        drain_active_q <= 1'b1;
      end else if (drain_index_q == 3'd7) begin
        drain_active_q <= 1'b0;
      end
      if (drain_active_q) begin
        drain_index_q <= drain_index_q + 3'd1;
      end
      if (drain_active_q && drain_index_q == 3'd7) begin
        drain_group_q <= drain_group_q + 11'd1;
      end
      if (drain_active_q && drain_index_q == 3'd7 && drain_group_q[0]) begin
        written_q <= {drain_group_q[10:1] + 10'd1, 4'b0};
      end
    end
  end

  assign shift = drain_active_q;
  assign file_write_enable = drain_active_q;
  assign file_write_address = {drain_group_q[2:1], drain_index_q, drain_group_q[0]};

  // recorrelation slot
  assign step_done = active_q && row_q == 2'd3;
  assign step_final = step_done && active_need_q >= LAST_NEED;
  assign need_clamped = need_q > WINDOW_END ? WINDOW_END : need_q;
  assign need_gap = written_q - {corr_window_q, need_clamped[11:0]} - 14'd1;
  assign samples_ready = !need_gap[13];
  assign step_issue_ready = corr_q == CORR_RUN && !load_q && (!active_q || step_done) && need_q < END_NEED
                            && word_valid_q && samples_ready;
  assign step_issue = step_issue_ready && !abort;
  assign energy_start = corr_q == CORR_DONE && energy_idle && mode_q == MODE_RUN && !abort;

  always_comb begin
    corr_d = corr_q;
    case (corr_q)
      CORR_EMPTY: if (transfer) corr_d = CORR_RUN;
      CORR_RUN: if (step_final) corr_d = CORR_DONE;
      CORR_DONE: if (energy_start) corr_d = CORR_READ;
      CORR_READ: if (energy_rings_released) corr_d = CORR_EMPTY;
      default: corr_d = CORR_EMPTY;
    endcase
    if (abort) begin
      corr_d = CORR_EMPTY;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_q <= CORR_EMPTY;
      active_q <= 1'b0;
      load_q <= 1'b0;
      word_valid_q <= 1'b0;
      word_pending_q <= 1'b0;
      released_q <= '0;
    end else begin
      corr_q <= corr_d;
      load_q <= transfer;
      if (step_issue) begin
        active_q <= 1'b1;
      end else if (step_done || abort) begin
        active_q <= 1'b0;
      end

      if (abort) begin
        released_q <= '0;
      end else if (transfer) begin
        released_q <= {pass_window_q, 12'(pass_f_q) - 12'd32};
      end else if (step_final) begin
        released_q <= {corr_window_q + 2'd1, 12'd0};
      end else if (step_done) begin
        released_q <= {corr_window_q, 12'd0} + 14'(active_need_q) - 14'd29;
      end

      if (transfer || abort) begin
        word_valid_q <= 1'b0;
      end else if (corr_word_return) begin
        word_valid_q <= 1'b1;
      end else if (step_issue && step_q[3:0] == 4'hf) begin
        word_valid_q <= 1'b0;
      end

      if (grant_corr) begin
        word_pending_q <= 1'b1;
      end else if (corr_word_return || abort) begin
        word_pending_q <= 1'b0;
      end
    end
  end

  // The record and step registers load without waiting for abort, because an abort empties the slot and the next
  // transfer loads them again. Only active_q and the slot code see abort.
  always_ff @(posedge clk) begin
    if (transfer_ready) begin
      corr_number_q <= pass_number_q;
      corr_ratio_q <= pass_ratio_q;
      corr_status_q <= pass_status_next;
      corr_tap_q <= pass_tap_next;
      corr_window_q <= pass_window_q;
      base_q <= 6'(pass_f_q - 8'd1);
      step_q <= '0;
      need_q <= 13'(pass_f_q) - 13'd1;
    end else begin
      if (pass_q == PASS_SHARED) begin
        corr_status_q <= corr_status_q | (update_sample_fault ? 8'(1 << ST_SAMPLE_FRAME) : 8'd0);
        if (update_power) begin
          corr_tap_q <= tap_rd_data;
        end
      end
      if (step_issue_ready) begin
        step_q <= step_q + 11'd1;
        need_q <= need_q + 13'd2;
      end
    end

    if (corr_word_return) begin
      word_q <= pol_rd_data;
    end else if (step_issue_ready) begin
      word_q <= {1'b0, word_q[15:1]};
    end

    // bins d = l + 8 r past sample 4095 are masked, so a row masks the lanes below need - 4095 - 8 r
    if (step_issue_ready) begin
      active_need_q <= need_q;
      row_q <= '0;
      step_last_q <= 1'b0;
      mask_q <= thermometer(clamp_count(14'(need_q) - 14'(WINDOW_END)));
    end else if (active_q) begin
      row_q <= row_q + 2'd1;
      step_last_q <= row_q == 2'd2;
      mask_q <= thermometer(clamp_count(14'(active_need_q) - 14'(WINDOW_END) - {9'd0, row_q + 2'd1, 3'd0}));
    end
  end

  // one copy per lane, kept like the term copies
  for (genvar l = 0; l < LANES; l++) begin : g_step_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (step_issue_ready) begin
        step_first_q[l] <= step_q == '0;
        polarity_q[l] <= word_q[0];
      end
    end
  end

  assign corr_load = load_q;
  assign corr_base = base_q;
  assign corr_step = active_q;
  assign corr_step_last = step_last_q;
  assign corr_step_first = step_first_q;
  assign corr_polarity = polarity_q;
  assign corr_mask = mask_q;
  assign recorr_enable = active_q || load_q || ring_rotate;
  assign pol_release = step_final && !abort;

  assign energy_number = corr_number_q;
  assign energy_status = corr_status_q;
  assign energy_ratio = corr_ratio_q;
  assign energy_tap = corr_tap_q;
  assign energy_clear = abort;

  // polarity reads: the recorrelation word first, data two cycles after the read
  assign corr_fetch_req = corr_q == CORR_RUN && !load_q && !word_valid_q && !word_pending_q && need_q < END_NEED;
  assign corr_fetch_address = {corr_window_q[0], step_q[10:4]};
  assign grant_corr = corr_fetch_req && !abort;
  assign grant_window = window_fetch_req && !corr_fetch_req && !abort;
  assign window_fetch_grant = grant_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pol_rd_en_q <= 1'b0;
      pol_owner_a_q <= 1'b0;
      pol_return_valid_q <= '0;
      pol_return_corr_q <= '0;
    end else begin
      pol_rd_en_q <= grant_corr || grant_window;
      pol_owner_a_q <= grant_corr;
      pol_return_valid_q <= abort ? '0 : {pol_return_valid_q[0], pol_rd_en_q};
      pol_return_corr_q <= {pol_return_corr_q[0], pol_owner_a_q};
    end
  end

  always_ff @(posedge clk) begin
    if (grant_corr) begin
      pol_rd_addr_q <= corr_fetch_address;
    end else if (grant_window) begin
      pol_rd_addr_q <= window_fetch_address;
    end
  end

  assign pol_rd_en = pol_rd_en_q;
  assign pol_rd_addr = pol_rd_addr_q;
  assign corr_word_return = pol_return_valid_q[1] && pol_return_corr_q[1];
  assign window_fetch_valid = pol_return_valid_q[1] && !pol_return_corr_q[1];

  // checks, removed by synthesis with the other formal cells
  logic [13:0] write_room;
  logic [1:0] blk_req_delay_q;
  logic [4:0] restart_wait_q;
  logic restart_ready;
  logic first_issue;

  assign write_room = released_q + 14'd63 - {drain_group_q[10:1], drain_index_q, drain_group_q[0]};

  // the engine's own share of the restart: the cycles in which it holds back a pass whose inputs are all there
  assign restart_ready = (pass_q == PASS_EMPTY && mode_q == MODE_RUN && cfg_valid && pol_half_ready[issue_group_q[9]])
                         || (issuing && issue_group_q[8:0] == '0 && group_start && blk_avail && writable
                             && window_ready);
  assign first_issue = issue && group_start && issue_group_q[8:0] == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blk_req_delay_q <= '0;
      restart_wait_q <= '0;
    end else begin
      blk_req_delay_q <= {blk_req_delay_q[0], blk_req_q};
      if (first_issue || abort) begin
        restart_wait_q <= '0;
      end else if (restart_ready && restart_wait_q != '1) begin
        restart_wait_q <= restart_wait_q + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      // a residual hold is drained before the next capture
      if (capture_q) begin
        assert (!drain_active_q);
      end

      // sample n is written only after every step that reads sample n - 64
      if (drain_active_q) begin
        assert (!write_room[13]);
      end

      if (blk_req_delay_q[1]) begin
        assert (blk_valid);
      end

      if (first_issue) begin
        assert (restart_wait_q <= 5'd2);
      end

      // the tap port's bound keeps the count of windows in flight from wrapping
      assert (4'(inflight_q) + 4'(cfg_take) + 4'(header_cut) - 4'(handshake) <= 4'd7);
    end
  end

endmodule
