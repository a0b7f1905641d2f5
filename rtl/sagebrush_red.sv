module sagebrush_red (
  input  logic        clk_core,
  input  logic        clk_fe,
  input  logic        rst_core_n,
  input  logic        rst_fe_n,

  input  logic        sample_valid,
  output logic        sample_ready,
  input  logic [63:0] sample_data,
  input  logic        sample_last,

  input  logic        tap_valid,
  output logic        tap_ready,
  input  logic [31:0] tap_data,
  input  logic        tap_first,

  input  logic        sts_valid,
  output logic        sts_ready,
  input  logic [15:0] sts_data,
  input  logic        sts_last,

  output logic        result_valid,
  input  logic        result_ready,
  output logic [31:0] result_data,
  output logic        result_last,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // resets
  logic core_rst_n;
  logic fe_rst_n;
  logic fe_reset_seen;

  red_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  // the FIFO write side also follows the core reset, asserted at once and released in clk_fe
  red_reset_sync u_fe_reset_sync (
    .clk(clk_fe),
    .rst_in_n(rst_fe_n & rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(fe_rst_n)
  );

  red_sync #(.WIDTH(1)) u_fe_reset_seen_sync (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .d(~rst_fe_n),
    .q(fe_reset_seen)
  );

  // control between units
  logic resync;
  logic realign;
  logic restart_req;
  logic restart_arrival;
  logic restart_refused;
  logic stray_word;
  logic sample_missing_last;
  logic sts_missing_last;
  logic fifo_clearing;

  // sample store
  logic         blk_avail;
  logic         blk_req;
  logic         blk_valid;
  logic [255:0] blk_data;
  logic [1:0]   win_fault_sample;

  // tap port
  logic        cfg_valid;
  logic [15:0] cfg_number;
  logic [7:0]  cfg_f;
  logic [7:0]  cfg_ratio;
  logic [7:0]  cfg_status;
  logic        cfg_take;
  logic        header_cut;
  logic [2:0]  flight_count;
  logic        pass_active;
  logic        tap_rd_en;
  logic [7:0]  tap_rd_addr;
  logic [31:0] tap_rd_data;

  // STS port
  logic [1:0]  pol_half_ready;
  logic [1:0]  win_fault_sts;
  logic        pol_release;
  logic        pol_rd_en;
  logic [7:0]  pol_rd_addr;
  logic [15:0] pol_rd_data;

  // result port
  logic        res_valid;
  logic        res_ready;
  logic [15:0] res_number;
  logic [7:0]  res_status;
  logic        res_flag;
  logic [1:0]  res_flag_n;
  logic [4:0]  res_bin;
  logic [43:0] res_energy;
  logic [31:0] res_efp;

  // sample path
  logic        fifo_valid;
  logic        fifo_ready;
  logic [63:0] fifo_data;
  logic        fifo_last;

  red_sample_fifo u_sample_fifo (
    .scan_en(scan_en),
    .clk_fe(clk_fe),
    .wr_rst_n(fe_rst_n),
    .sample_valid(sample_valid),
    .sample_ready(sample_ready),
    .sample_data(sample_data),
    .sample_last(sample_last),
    .clk_core(clk_core),
    .rd_rst_n(core_rst_n),
    .rd_flush(fe_reset_seen),
    .realign(realign),
    .fifo_clearing(fifo_clearing),
    .rd_valid(fifo_valid),
    .rd_ready(fifo_ready),
    .rd_data(fifo_data),
    .rd_last(fifo_last)
  );

  red_sample_store u_sample_store (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .rd_valid(fifo_valid),
    .rd_ready(fifo_ready),
    .rd_data(fifo_data),
    .rd_last(fifo_last),
    .fifo_clearing(fifo_clearing),
    .resync(resync),
    .realign(realign),
    .sample_missing_last(sample_missing_last),
    .blk_avail(blk_avail),
    .blk_req(blk_req),
    .blk_valid(blk_valid),
    .blk_data(blk_data),
    .win_fault_sample(win_fault_sample)
  );

  // tap and polarity streams
  red_tap_port u_tap_port (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .tap_valid(tap_valid),
    .tap_ready(tap_ready),
    .tap_data(tap_data),
    .tap_first(tap_first),
    .resync(resync),
    .realign(realign),
    .restart_req(restart_req),
    .restart_arrival(restart_arrival),
    .restart_refused(restart_refused),
    .stray_word(stray_word),
    .cfg_valid(cfg_valid),
    .cfg_number(cfg_number),
    .cfg_f(cfg_f),
    .cfg_ratio(cfg_ratio),
    .cfg_status(cfg_status),
    .cfg_take(cfg_take),
    .header_cut(header_cut),
    .flight_count(flight_count),
    .pass_active(pass_active),
    .tap_rd_en(tap_rd_en),
    .tap_rd_addr(tap_rd_addr),
    .tap_rd_data(tap_rd_data)
  );

  red_sts_port u_sts_port (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .sts_valid(sts_valid),
    .sts_ready(sts_ready),
    .sts_data(sts_data),
    .sts_last(sts_last),
    .resync(resync),
    .realign(realign),
    .restart_arrival(restart_arrival),
    .restart_refused(restart_refused),
    .sts_missing_last(sts_missing_last),
    .pol_half_ready(pol_half_ready),
    .win_fault_sts(win_fault_sts),
    .pol_release(pol_release),
    .pol_rd_en(pol_rd_en),
    .pol_rd_addr(pol_rd_addr),
    .pol_rd_data(pol_rd_data)
  );

  // engine
  logic                  window_init;
  logic                  window_clear;
  logic [7:0]            window_first_path;
  logic                  window_parity;
  logic                  window_op_valid;
  logic [1:0]            window_op;
  logic [3:0]            window_mask_count;
  logic                  window_ready;
  logic                  window_fetch_req;
  logic [7:0]            window_fetch_address;
  logic                  window_fetch_grant;
  logic                  window_fetch_valid;
  logic [7:0]            lane_polarity;
  logic [7:0]            lane_mask;

  logic                  replica_enable;
  logic [31:0]           tap_broadcast;
  logic                  term_valid;
  logic [7:0]            term_first;
  logic [7:0]            term_odd;
  logic                  capture;
  logic                  shift;
  logic [8:0][19:0]      hold_chain;
  logic                  file_write_enable;
  logic [5:0]            file_write_address;
  logic [7:0][red_pkg::READ_SLICES-1:0][7:0] file_select_low;
  logic [7:0][red_pkg::READ_SLICES-1:0][2:0] file_select_high;
  logic [7:0][19:0]      file_read_data;

  logic                  recorr_enable;
  logic                  corr_load;
  logic [5:0]            corr_base;
  logic                  corr_step;
  logic                  corr_step_last;
  logic [7:0]            corr_step_first;
  logic [7:0]            corr_polarity;
  logic [7:0]            corr_mask;
  logic [7:0][43:0]      ring_head;
  logic                  ring_rotate;

  logic                  energy_start;
  logic [15:0]           energy_number;
  logic [7:0]            energy_status;
  logic [7:0]            energy_ratio;
  logic [31:0]           energy_tap;
  logic                  energy_clear;
  logic                  energy_idle;
  logic                  energy_rings_released;
  logic                  energy_state_fault;
  logic                  flush_valid;
  logic [15:0]           flush_number;
  logic [7:0]            flush_status;

  red_sequencer u_sequencer (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .resync(resync),
    .realign(realign),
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
    .flight_count(flight_count),
    .pass_active(pass_active),
    .tap_rd_en(tap_rd_en),
    .tap_rd_addr(tap_rd_addr),
    .tap_rd_data(tap_rd_data),
    .blk_avail(blk_avail),
    .blk_req(blk_req),
    .blk_valid(blk_valid),
    .win_fault_sample(win_fault_sample),
    .pol_half_ready(pol_half_ready),
    .win_fault_sts(win_fault_sts),
    .pol_release(pol_release),
    .pol_rd_en(pol_rd_en),
    .pol_rd_addr(pol_rd_addr),
    .pol_rd_data(pol_rd_data),
    .window_init(window_init),
    .window_clear(window_clear),
    .window_first_path(window_first_path),
    .window_parity(window_parity),
    .window_op_valid(window_op_valid),
    .window_op(window_op),
    .window_mask_count(window_mask_count),
    .window_ready(window_ready),
    .window_fetch_req(window_fetch_req),
    .window_fetch_address(window_fetch_address),
    .window_fetch_grant(window_fetch_grant),
    .window_fetch_valid(window_fetch_valid),
    .replica_enable(replica_enable),
    .tap_broadcast(tap_broadcast),
    .term_valid(term_valid),
    .term_first(term_first),
    .term_odd(term_odd),
    .capture(capture),
    .shift(shift),
    .file_write_enable(file_write_enable),
    .file_write_address(file_write_address),
    .recorr_enable(recorr_enable),
    .corr_load(corr_load),
    .corr_base(corr_base),
    .corr_step(corr_step),
    .corr_step_last(corr_step_last),
    .corr_step_first(corr_step_first),
    .corr_polarity(corr_polarity),
    .corr_mask(corr_mask),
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

  red_polarity_window u_polarity_window (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .init(window_init),
    .clear(window_clear),
    .first_path(window_first_path),
    .parity(window_parity),
    .op_valid(window_op_valid),
    .op(window_op),
    .mask_count(window_mask_count),
    .ready(window_ready),
    .fetch_req(window_fetch_req),
    .fetch_address(window_fetch_address),
    .fetch_grant(window_fetch_grant),
    .fetch_valid(window_fetch_valid),
    .fetch_data(pol_rd_data),
    .polarity(lane_polarity),
    .mask(lane_mask)
  );

  // the lanes drain their residuals towards lane 0, which feeds the file
  assign hold_chain[8] = '0;

  for (genvar lane = 0; lane < 8; lane++) begin : g_replica
    logic replica_clk;

    red_clock_gate u_gate (
      .clk(clk_core),
      .enable(replica_enable),
      .test_enable(scan_en),
      .gated_clk(replica_clk)
    );

    red_replica_lane u_lane (
      .clk(replica_clk),
      .term_valid(term_valid),
      .term_first(term_first[lane]),
      .term_odd(term_odd[lane]),
      .tap(tap_broadcast),
      .polarity(lane_polarity[lane]),
      .mask(lane_mask[lane]),
      .samples(blk_data[32*lane +: 32]),
      .capture(capture),
      .shift(shift),
      .hold_in(hold_chain[lane+1]),
      .hold(hold_chain[lane])
    );
  end

  red_residual_file u_residual_file (
    .clk(clk_core),
    .write_enable(file_write_enable),
    .write_address(file_write_address),
    .write_data(hold_chain[0]),
    .read_select_low(file_select_low),
    .read_select_high(file_select_high),
    .read_data(file_read_data)
  );

  for (genvar lane = 0; lane < 8; lane++) begin : g_recorr
    logic recorr_clk;

    red_clock_gate u_gate (
      .clk(clk_core),
      .enable(recorr_enable),
      .test_enable(scan_en),
      .gated_clk(recorr_clk)
    );

    red_recorr_lane #(.LANE(lane)) u_lane (
      .clk(recorr_clk),
      .load(corr_load),
      .base_address(corr_base),
      .step(corr_step),
      .step_last(corr_step_last),
      .step_first(corr_step_first[lane]),
      .polarity(corr_polarity[lane]),
      .mask(corr_mask[lane]),
      .rotate(ring_rotate),
      .read_select_low(file_select_low[lane]),
      .read_select_high(file_select_high[lane]),
      .read_data(file_read_data[lane]),
      .head(ring_head[lane])
    );
  end

  red_energy u_energy (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .start(energy_start),
    .start_number(energy_number),
    .start_status(energy_status),
    .start_ratio(energy_ratio),
    .start_tap(energy_tap),
    .clear(energy_clear),
    .idle(energy_idle),
    .rings_released(energy_rings_released),
    .state_fault(energy_state_fault),
    .head(ring_head),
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

  // result
  red_result_port u_result_port (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_number(res_number),
    .res_status(res_status),
    .res_flag(res_flag),
    .res_flag_n(res_flag_n),
    .res_bin(res_bin),
    .res_energy(res_energy),
    .res_efp(res_efp),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .result_last(result_last)
  );

  // chains are stitched by the flow
  assign scan_out = 9'd0;

endmodule
