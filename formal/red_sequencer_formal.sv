module red_sequencer_formal
  import red_pkg::*;
#(
  parameter bit LIVE = 1'b0
) (
  input  logic                                    clk,
  input  logic                                    restart_req,
  input  logic                                    stray_word,
  input  logic                                    sample_missing_last,
  input  logic                                    sts_missing_last,
  input  logic                                    fe_reset_seen,
  input  logic                                    cfg_valid,
  input  logic                                    header_cut,
  input  logic [15:0]                             cfg_number,
  input  logic [7:0]                              cfg_f,
  input  logic [7:0]                              cfg_ratio,
  input  logic [7:0]                              cfg_status,
  input  logic [31:0]                             tap_rd_data,
  input  logic                                    blk_avail,
  input  logic                                    blk_valid,
  input  logic [1:0]                              win_fault_sample,
  input  logic [1:0]                              pol_half_ready,
  input  logic [1:0]                              win_fault_sts,
  input  logic [15:0]                             pol_rd_data,
  input  logic                                    window_ready,
  input  logic                                    window_fetch_req,
  input  logic [7:0]                              window_fetch_address,
  input  logic [LANES-1:0][2*CORRELATION_BITS-1:0] head,
  input  logic                                    res_ready
);

  logic resync;
  logic cfg_take;
  logic energy_start;
  logic [15:0] energy_number;
  logic [7:0] energy_status;
  logic [7:0] energy_ratio;
  logic [31:0] energy_tap;
  logic energy_clear;
  logic energy_idle;
  logic energy_rings_released;
  logic energy_state_fault;
  logic ring_rotate;
  logic flush_valid;
  logic [15:0] flush_number;
  logic [7:0] flush_status;
  logic res_valid;
  logic [15:0] res_number;
  logic [7:0] res_status;
  logic res_flag;
  logic [1:0] res_flag_n;
  logic [4:0] res_bin;
  logic [ENERGY_BITS-1:0] res_energy;
  logic [31:0] res_efp;

  // outputs that only the port units and lanes see are left open
  red_sequencer u_sequencer (
    .clk(clk),
    .rst_n(1'b1),
    .resync(resync),
    .realign(),
    .restart_req(restart_req),
    .stray_word(stray_word),
    .sample_missing_last(sample_missing_last),
    .sts_missing_last(sts_missing_last),
    .fe_reset_seen(fe_reset_seen),
    .cfg_valid(cfg_valid),
    .cfg_number(cfg_number),
    .cfg_f(cfg_f),
    .cfg_ratio(cfg_ratio),
    .cfg_status(cfg_status),
    .cfg_take(cfg_take),
    .header_cut(header_cut),
    .flight_count(),
    .pass_active(),
    .tap_rd_en(),
    .tap_rd_addr(),
    .tap_rd_data(tap_rd_data),
    .blk_avail(blk_avail),
    .blk_req(),
    .blk_valid(blk_valid),
    .win_fault_sample(win_fault_sample),
    .pol_half_ready(pol_half_ready),
    .win_fault_sts(win_fault_sts),
    .pol_release(),
    .pol_rd_en(),
    .pol_rd_addr(),
    .pol_rd_data(pol_rd_data),
    .window_init(),
    .window_clear(),
    .window_first_path(),
    .window_parity(),
    .window_op_valid(),
    .window_op(),
    .window_mask_count(),
    .window_ready(window_ready),
    .window_fetch_req(window_fetch_req),
    .window_fetch_address(window_fetch_address),
    .window_fetch_grant(),
    .window_fetch_valid(),
    .replica_enable(),
    .tap_broadcast(),
    .term_valid(),
    .term_first(),
    .term_odd(),
    .capture(),
    .shift(),
    .file_write_enable(),
    .file_write_address(),
    .recorr_enable(),
    .corr_load(),
    .corr_base(),
    .corr_step(),
    .corr_step_last(),
    .corr_step_first(),
    .corr_polarity(),
    .corr_mask(),
    .energy_start(energy_start),
    .energy_number(energy_number),
    .energy_status(energy_status),
    .energy_ratio(energy_ratio),
    .energy_tap(energy_tap),
    .energy_clear(energy_clear),
    .energy_idle(energy_idle),
    .energy_rings_released(energy_rings_released),
    .energy_state_fault(energy_state_fault),
    .ring_rotate(ring_rotate),
    .flush_valid(flush_valid),
    .flush_number(flush_number),
    .flush_status(flush_status),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_number(res_number)
  );

  red_energy u_energy (
    .clk(clk),
    .rst_n(1'b1),
    .start(energy_start),
    .start_number(energy_number),
    .start_status(energy_status),
    .start_ratio(energy_ratio),
    .start_tap(energy_tap),
    .clear(energy_clear),
    .idle(energy_idle),
    .rings_released(energy_rings_released),
    .state_fault(energy_state_fault),
    .head(head),
    .ring_rotate(ring_rotate),
    .flush_valid(flush_valid),
    .flush_number(flush_number),
    .flush_status(flush_status),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_number(res_number),
    .res_status(res_status),
    .res_flag(res_flag),
    .res_flag_n(res_flag_n),
    .res_bin(res_bin),
    .res_energy(res_energy),
    .res_efp(res_efp)
  );

  // The engine starts from any state, which stands for a state after a glitch. A fault is an invalid code in any
  // state register, and it is followed until the engine is back in normal operation.
  localparam logic [7:0] ERROR_STATUS = 8'((1 << ST_STATE) | (1 << ST_ABORT));

  logic fault;
  logic handshake;
  logic past_valid_q = 1'b0;
  logic past_fault_q = 1'b0;
  logic seen_q = 1'b0;
  logic past_take_q = 1'b0;
  logic past_cut_q = 1'b0;
  logic past_handshake_q = 1'b0;
  logic [2:0] past_inflight_q = '0;
  logic [3:0] wait_q = '0;

  assign fault = u_sequencer.state_fault;
  assign handshake = res_valid && res_ready;

  always_ff @(posedge clk) begin
    past_valid_q <= 1'b1;
    past_fault_q <= fault;
    past_take_q <= cfg_take;
    past_cut_q <= header_cut;
    past_handshake_q <= handshake;
    past_inflight_q <= u_sequencer.inflight_q;
    if (fault) begin
      seen_q <= 1'b1;
    end else if (u_sequencer.mode_q == MODE_RUN) begin
      seen_q <= 1'b0;
    end
    if (!seen_q || u_sequencer.inflight_q == '0) begin
      wait_q <= '0;
    end else begin
      wait_q <= wait_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    // no result leaves in the cycle of the fault
    if (fault) begin
      assert (!res_valid);
    end

    // the next cycle is in resync, with the windows in flight marked and the datapath stopped
    if (past_valid_q && past_fault_q) begin
      assert (resync);
      assert (u_sequencer.mode_q == MODE_RESYNC);
      assert (flush_status == ERROR_STATUS);
      assert (u_sequencer.pass_q == PASS_EMPTY);
      assert (u_sequencer.corr_q == CORR_EMPTY);
      assert (u_energy.state_q == ENERGY_IDLE);
    end

    // until normal operation returns, every result is an error result with the flag set
    if (seen_q && !fault) begin
      assert (u_sequencer.pass_q == PASS_EMPTY);
      assert (u_sequencer.corr_q == CORR_EMPTY);
      assert (u_energy.state_q == ENERGY_IDLE);
      assert (flush_status == ERROR_STATUS);
    end
    if (seen_q && res_valid) begin
      assert (res_status == ERROR_STATUS);
      assert (res_flag);
      assert (res_flag_n == 2'b00);
      assert (res_bin == '0);
      assert (res_energy == '0);
      assert (res_efp == '0);
    end

    // normal operation returns only once every window in flight has had its result
    if (seen_q && u_sequencer.mode_q == MODE_RUN) begin
      assert (u_sequencer.inflight_q == '0);
    end

    // a window in flight leaves the count only with its result
    if (past_valid_q && seen_q && !past_fault_q && !past_take_q && !past_cut_q) begin
      assert (u_sequencer.inflight_q == past_inflight_q - 3'(past_handshake_q));
    end
  end

  // with the result port ready and no new record, every window in flight has its result within eight cycles
  if (LIVE) begin : g_live
    always_ff @(posedge clk) begin
      assume (res_ready);
      assume (!cfg_valid);
      assume (!header_cut);
      if (seen_q && !fault) begin
        assert (32'(wait_q) + 32'(u_sequencer.inflight_q) <= 32'd8);
      end
    end
  end

endmodule
