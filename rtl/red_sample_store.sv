module red_sample_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic [63:0]  rd_data,
  input  logic         rd_last,
  input  logic         fifo_clearing,

  input  logic         resync,
  input  logic         realign,
  output logic         sample_missing_last,

  output logic         blk_avail,
  input  logic         blk_req,
  output logic         blk_valid,
  output logic [255:0] blk_data,
  output logic [1:0]   win_fault_sample
);

  logic [8:0] write_block_q;
  logic [7:0] read_block_q;
  logic [9:0] ring_used_q;
  logic       ring_empty_q;
  logic       ring_full_q;
  logic [1:0] beat_q;
  logic       padding_q;
  logic [1:0] fault_q;
  logic       missing_q;
  logic       read_pending_q;
  logic       blk_valid_q;

  logic [9:0] ring_up;
  logic [9:0] ring_down;
  logic       block_in;
  logic       beat_in;
  logic       discard;
  logic       write;
  logic       window_start;
  logic       window_end;
  logic       early_last;
  logic       block_done;
  logic       pad;

  // ring of 256 blocks across two windows
  // The fill count and its empty and full flags are registers of their own, decoded from the count's next value,
  // because ready and block-available cross the die to the FIFO and the sequencer and cannot take a compare.
  assign ring_up = ring_used_q + 10'd1;
  assign ring_down = ring_used_q - 10'd1;
  assign block_in = block_done | pad;

  assign beat_in = rd_valid & ~fifo_clearing & ~realign;
  assign discard = beat_in & resync;
  assign write = beat_in & ~resync & ~padding_q & ~ring_full_q & ~blk_req;
  assign rd_ready = discard | write;

  assign window_start = (write_block_q[7:0] == 8'd0) & (beat_q == 2'd0);
  assign window_end = (write_block_q[7:0] == 8'd255) & (beat_q == 2'd3);
  assign early_last = rd_last & ~window_end;
  assign block_done = write & ((beat_q == 2'd3) | early_last);
  assign pad = padding_q & ~ring_full_q & ~resync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_block_q <= '0;
      read_block_q <= '0;
      ring_used_q <= '0;
      ring_empty_q <= 1'b1;
      ring_full_q <= 1'b0;
      beat_q <= '0;
      padding_q <= 1'b0;
      fault_q <= '0;
      missing_q <= 1'b0;
      read_pending_q <= 1'b0;
      blk_valid_q <= 1'b0;
    end else begin
      missing_q <= write & window_end & ~rd_last;
      read_pending_q <= blk_req & ~realign;
      blk_valid_q <= read_pending_q;

      if (realign) begin
        write_block_q <= '0;
        read_block_q <= '0;
        ring_used_q <= '0;
        ring_empty_q <= 1'b1;
        ring_full_q <= 1'b0;
        beat_q <= '0;
        padding_q <= 1'b0;
        fault_q <= '0;
      end else begin
        if (blk_req) begin
          read_block_q <= read_block_q + 8'd1;
        end

        if (block_in) begin
          write_block_q <= write_block_q + 9'd1;
        end

        if (block_in && !blk_req) begin
          ring_used_q <= ring_up;
          ring_empty_q <= ring_up == 10'd0;
          ring_full_q <= ring_up >= 10'd256;
        end else if (blk_req && !block_in) begin
          ring_used_q <= ring_down;
          ring_empty_q <= ring_down == 10'd0;
          ring_full_q <= ring_down >= 10'd256;
        end

        if (write) begin
          beat_q <= early_last ? 2'd0 : beat_q + 2'd1;
        end

        // an early marker pads the rest of the window, one block a cycle
        if (block_done && early_last && write_block_q[7:0] != 8'd255) begin
          padding_q <= 1'b1;
        end else if (pad && write_block_q[7:0] == 8'd255) begin
          padding_q <= 1'b0;
        end

        if (write && window_start) begin
          fault_q[write_block_q[8]] <= early_last;
        end else if (write && early_last) begin
          fault_q[write_block_q[8]] <= 1'b1;
        end
      end
    end
  end

  assign blk_avail = ~ring_empty_q;
  assign blk_valid = blk_valid_q;
  assign win_fault_sample = fault_q;
  assign sample_missing_last = missing_q;

  // four banks, beat b of a window at bank b mod 4
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic        bank_write;
    logic [63:0] rdata;
    logic        capture_clk;
    logic [63:0] capture_q;

    assign bank_write = write & (beat_q == bank[1:0]);

    red_sram_256x64 u_sram (
      .clk(clk),
      .en(blk_req | bank_write),
      .we(bank_write),
      .addr(blk_req ? read_block_q : write_block_q[7:0]),
      .wdata(rd_data),
      .rdata(rdata)
    );

    // read data arrives late in the cycle, so it goes straight into a gated flop
    red_clock_gate u_capture_gate (
      .clk(clk),
      .enable(read_pending_q),
      .test_enable(scan_en),
      .gated_clk(capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture_q <= rdata;
    end

    assign blk_data[64*bank +: 64] = capture_q;
  end

endmodule
