module red_sample_fifo (
  input  logic        scan_en,

  input  logic        clk_fe,
  input  logic        wr_rst_n,
  input  logic        sample_valid,
  output logic        sample_ready,
  input  logic [63:0] sample_data,
  input  logic        sample_last,

  input  logic        clk_core,
  input  logic        rd_rst_n,
  input  logic        rd_flush,
  input  logic        realign,
  output logic        fifo_clearing,
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [63:0] rd_data,
  output logic        rd_last
);

  localparam int DEPTH = 8;

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // every Gray pointer bit is a register that drives its first synchroniser stage directly, so that the
  // crossing can be bounded by set_max_delay

  // read side registers seen by the write side
  logic [3:0] rd_gray_q;
  logic       clear_req_q;
  logic       rd_alive_q;

  // write side registers seen by the read side
  logic [3:0] wr_gray_q;
  logic       clear_ack_q;

  // write side synchronisers
  logic [3:0] rd_gray_fe;
  logic       clear_req_fe;
  logic       rd_alive_fe;

  red_sync #(.WIDTH(4)) u_rd_pointer_sync (
    .clk(clk_fe),
    .rst_n(wr_rst_n),
    .d(rd_gray_q),
    .q(rd_gray_fe)
  );

  red_sync #(.WIDTH(2)) u_rd_control_sync (
    .clk(clk_fe),
    .rst_n(wr_rst_n),
    .d({clear_req_q, rd_alive_q}),
    .q({clear_req_fe, rd_alive_fe})
  );

  // write side
  logic        in_valid_q;
  logic [64:0] in_data_q;
  logic [3:0]  wr_bin_q;
  logic [3:0]  wr_bin_next;
  logic        clear_seen_q;
  logic        ready_q;
  logic [3:0]  used;
  logic [4:0]  used_worst;

  // ready is registered, so it assumes a beat is taken whenever it is high
  assign used = wr_bin_q - gray_to_binary(rd_gray_fe);
  assign used_worst = {1'b0, used} + {4'd0, in_valid_q} + {4'd0, ready_q};
  assign wr_bin_next = clear_req_fe ? 4'd0 : wr_bin_q + {3'd0, in_valid_q};

  always_ff @(posedge clk_fe) begin
    in_data_q <= {sample_last, sample_data};
  end

  always_ff @(posedge clk_fe or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      in_valid_q <= 1'b0;
      wr_bin_q <= '0;
      wr_gray_q <= '0;
      clear_seen_q <= 1'b0;
      clear_ack_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      in_valid_q <= sample_valid & ready_q;
      wr_bin_q <= wr_bin_next;
      wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
      clear_seen_q <= clear_req_fe;
      // the acknowledge trails the zeroed pointer by a cycle, so the read side never sees it before the zero
      clear_ack_q <= clear_req_fe & clear_seen_q;
      ready_q <= rd_alive_fe & ~clear_req_fe & (used_worst <= 5'd7);
    end
  end

  assign sample_ready = ready_q;

  // storage, one clock gate per entry
  logic [64:0] entry_data [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [64:0] data_q;

    red_clock_gate u_gate (
      .clk(clk_fe),
      .enable(in_valid_q & ~clear_req_fe & (wr_bin_q[2:0] == i[2:0])),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= in_data_q;
    end

    assign entry_data[i] = data_q;
  end

  // read side synchronisers
  logic [3:0] wr_gray_core;
  logic       clear_ack_core;

  red_sync #(.WIDTH(4)) u_wr_pointer_sync (
    .clk(clk_core),
    .rst_n(rd_rst_n),
    .d(wr_gray_q),
    .q(wr_gray_core)
  );

  red_sync #(.WIDTH(1)) u_wr_control_sync (
    .clk(clk_core),
    .rst_n(rd_rst_n),
    .d(clear_ack_q),
    .q(clear_ack_core)
  );

  // read side
  logic [3:0]  rd_bin_q;
  logic [3:0]  rd_bin_next;
  logic        clear_pending_q;
  logic        head_valid_q;
  logic [64:0] head_data_q;
  logic        clearing;
  logic        load;

  assign clearing = clear_req_q | clear_ack_core | clear_pending_q;
  assign load = (wr_gray_core != rd_gray_q) & (~head_valid_q | rd_ready) & ~clearing & ~realign & ~rd_flush;
  assign rd_bin_next = rd_bin_q + {3'd0, load};

  always_ff @(posedge clk_core or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin_q <= '0;
      rd_gray_q <= '0;
      head_valid_q <= 1'b0;
      clear_req_q <= 1'b0;
      clear_pending_q <= 1'b0;
      rd_alive_q <= 1'b0;
    end else begin
      rd_alive_q <= ~rd_flush;

      if (rd_flush || realign) begin
        rd_bin_q <= '0;
        rd_gray_q <= '0;
        head_valid_q <= 1'b0;
      end else begin
        rd_bin_q <= rd_bin_next;
        rd_gray_q <= rd_bin_next ^ (rd_bin_next >> 1);
        if (load) begin
          head_valid_q <= 1'b1;
        end else if (rd_ready) begin
          head_valid_q <= 1'b0;
        end
      end

      // clear handshake: request, acknowledge, release
      if (rd_flush) begin
        clear_req_q <= 1'b0;
        clear_pending_q <= 1'b0;
      end else if (clear_req_q) begin
        clear_req_q <= ~clear_ack_core;
      end else if (clear_ack_core) begin
        clear_pending_q <= clear_pending_q | realign;
      end else begin
        clear_req_q <= realign | clear_pending_q;
        clear_pending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (load) begin
      head_data_q <= entry_data[rd_bin_q[2:0]];
    end
  end

  assign fifo_clearing = clearing;
  assign rd_valid = head_valid_q;
  assign rd_data = head_data_q[63:0];
  assign rd_last = head_data_q[64];

endmodule
