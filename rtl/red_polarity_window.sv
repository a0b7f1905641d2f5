module red_polarity_window
  import red_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             init,
  input  logic             clear,
  input  logic [7:0]       first_path,
  input  logic             parity,

  input  logic             op_valid,
  input  logic [1:0]       op,
  input  logic [3:0]       mask_count,
  output logic             ready,

  output logic             fetch_req,
  output logic [7:0]       fetch_address,
  input  logic             fetch_grant,
  input  logic             fetch_valid,
  input  logic [15:0]      fetch_data,

  output logic [LANES-1:0] polarity,
  output logic [LANES-1:0] mask
);

  logic [WINDOW_RING-1:0] ring_q;
  logic [LANES-1:0] staging_q;
  logic [3:0] push_count_q;
  logic signed [11:0] feed_index_q;
  logic [15:0] word_q;
  logic word_valid_q;
  logic fetch_pending_q;
  logic odd_q;
  logic parity_q;
  logic [LANES-1:0] mask_q;

  logic push;
  logic push_bit;
  logic load;

  // feed: one polarity a cycle into the staging register, indices below zero as filler
  assign ready = push_count_q == 4'd8;
  assign push = !ready && (feed_index_q < 0 || word_valid_q);
  assign push_bit = feed_index_q >= 0 && word_q[0];
  assign fetch_req = !ready && feed_index_q >= 0 && !word_valid_q && !fetch_pending_q;
  assign fetch_address = {parity_q, feed_index_q[10:4]};
  assign load = op_valid && op == RING_LOAD;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_count_q <= '0;
      feed_index_q <= '0;
      word_q <= '0;
      word_valid_q <= 1'b0;
      fetch_pending_q <= 1'b0;
      odd_q <= 1'b0;
      parity_q <= 1'b0;
      staging_q <= '0;
    end else if (clear) begin
      push_count_q <= '0;
      word_valid_q <= 1'b0;
      fetch_pending_q <= 1'b0;
    end else if (init) begin
      // block 0 takes only masked bits, so the staging counts as full
      push_count_q <= 4'd8;
      feed_index_q <= 12'sd8 - 12'(first_path[7:1]);
      word_valid_q <= 1'b0;
      fetch_pending_q <= 1'b0;
      odd_q <= first_path[0];
      parity_q <= parity;
    end else begin
      if (load) begin
        push_count_q <= '0;
      end else if (push) begin
        push_count_q <= push_count_q + 4'd1;
      end

      if (push) begin
        staging_q <= {staging_q[LANES-2:0], push_bit};
        feed_index_q <= feed_index_q + 12'sd1;
      end

      if (fetch_valid) begin
        word_q <= fetch_data;
        word_valid_q <= 1'b1;
      end else if (push && feed_index_q >= 0) begin
        word_q <= {1'b0, word_q[15:1]};
        if (feed_index_q[3:0] == 4'hf) begin
          word_valid_q <= 1'b0;
        end
      end

      if (fetch_grant) begin
        fetch_pending_q <= 1'b1;
      end else if (fetch_valid) begin
        fetch_pending_q <= 1'b0;
      end
    end
  end

  // ring: lane i reads position 7 - i, the group steps turn it one place either way
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_q <= '0;
      mask_q <= '0;
    end else if (op_valid) begin
      case (op)
        RING_DOWN: ring_q <= {ring_q[0], ring_q[WINDOW_RING-1:1]};
        RING_UP: ring_q <= {ring_q[WINDOW_RING-2:0], ring_q[WINDOW_RING-1]};
        RING_LOAD: begin
          if (odd_q) begin
            ring_q <= {staging_q[0], ring_q[WINDOW_RING-LANES-1:0], staging_q[LANES-1:1]};
          end else begin
            ring_q <= {ring_q[WINDOW_RING-LANES-1:0], staging_q};
          end
        end
        default: ring_q <= ring_q;
      endcase

      // lanes below mask_count read indices before the window
      for (int i = 0; i < LANES; i++) begin
        mask_q[i] <= 4'(i) < mask_count;
      end
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    assign polarity[i] = ring_q[LANES-1-i];
  end

  assign mask = mask_q;

endmodule
