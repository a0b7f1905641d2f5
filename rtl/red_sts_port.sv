module red_sts_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sts_valid,
  output logic        sts_ready,
  input  logic [15:0] sts_data,
  input  logic        sts_last,

  input  logic        resync,
  input  logic        realign,
  input  logic        restart_arrival,
  input  logic        restart_refused,
  output logic        sts_missing_last,

  output logic [1:0]  pol_half_ready,
  output logic [1:0]  win_fault_sts,
  input  logic        pol_release,
  input  logic        pol_rd_en,
  input  logic [7:0]  pol_rd_addr,
  output logic [15:0] pol_rd_data
);

  // Words that cross the pins after a RESTART are tagged and held until its realign, because the RESTART can wait
  // behind older tap words while the STS source already sends the new window. The tag counts the RESTARTs still to
  // be answered when the word crossed, up to three (one answered and two in the tap port's buffer), so a word behind a
  // second, close RESTART waits for the second realign.
  logic [1:0] restart_pending_q;
  logic [1:0] tag_in;
  logic       restart_answer;

  assign tag_in = restart_pending_q + 2'(restart_arrival);
  assign restart_answer = realign | restart_refused;

  // input skid buffer, entries hold {tag, last, data}
  logic        ready_q;
  logic        head_valid_q;
  logic [18:0] head_q;
  logic        skid_valid_q;
  logic [18:0] skid_q;
  logic        accept;
  logic        consume;
  logic        head_free;
  logic        head_valid_next;
  logic        skid_valid_next;
  logic [1:0]  head_tag_next;
  logic [1:0]  skid_tag_next;

  assign accept = sts_valid & ready_q;
  assign head_free = ~head_valid_q | consume;

  always_comb begin
    head_tag_next = head_q[18:17];
    skid_tag_next = skid_q[18:17];
    if (head_free) begin
      head_valid_next = skid_valid_q | accept;
      skid_valid_next = 1'b0;
      head_tag_next = skid_valid_q ? skid_q[18:17] : tag_in;
    end else begin
      head_valid_next = 1'b1;
      skid_valid_next = skid_valid_q | accept;
      if (!skid_valid_q) begin
        skid_tag_next = tag_in;
      end
    end

    // realign drops the words from before the RESTART and moves the tagged ones one RESTART on, a refused RESTART
    // moves them on into the discard of resync
    if (realign) begin
      head_valid_next = head_valid_next & (head_tag_next != 2'd0);
      skid_valid_next = skid_valid_next & (skid_tag_next != 2'd0);
    end
    if (restart_answer) begin
      head_tag_next = head_tag_next - 2'(head_tag_next != 2'd0);
      skid_tag_next = skid_tag_next - 2'(skid_tag_next != 2'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      restart_pending_q <= '0;
    end else begin
      ready_q <= ~skid_valid_next;
      head_valid_q <= head_valid_next;
      skid_valid_q <= skid_valid_next;
      restart_pending_q <= tag_in - 2'(restart_answer && tag_in != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_q[16:0] <= skid_valid_q ? skid_q[16:0] : {sts_last, sts_data};
    end
    if (!head_free && !skid_valid_q) begin
      skid_q[16:0] <= {sts_last, sts_data};
    end
    head_q[18:17] <= head_tag_next;
    skid_q[18:17] <= skid_tag_next;
  end

  // ring of two halves, one per window parity
  logic       write_half_q;
  logic [6:0] word_q;
  logic       release_half_q;
  logic [1:0] half_ready_q;
  logic [1:0] fault_q;
  logic       missing_q;

  logic head_tag;
  logic head_last;
  logic take_discard;
  logic write_word;
  logic half_done;

  assign head_tag = head_q[18:17] != 2'd0;
  assign head_last = head_q[16];
  assign take_discard = head_valid_q & ~realign & ~head_tag & resync;
  assign write_word = head_valid_q & ~realign & ~head_tag & ~resync & ~half_ready_q[write_half_q] & ~pol_rd_en;
  assign consume = take_discard | write_word;
  assign half_done = write_word & (head_last | (word_q == 7'd127));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_half_q <= 1'b0;
      word_q <= '0;
      release_half_q <= 1'b0;
      half_ready_q <= '0;
      fault_q <= '0;
      missing_q <= 1'b0;
    end else begin
      missing_q <= write_word & (word_q == 7'd127) & ~head_last;
      if (realign) begin
        write_half_q <= 1'b0;
        word_q <= '0;
        release_half_q <= 1'b0;
        half_ready_q <= '0;
        fault_q <= '0;
      end else begin
        if (pol_release) begin
          half_ready_q[release_half_q] <= 1'b0;
          release_half_q <= ~release_half_q;
        end
        if (half_done) begin
          half_ready_q[write_half_q] <= 1'b1;
          fault_q[write_half_q] <= word_q != 7'd127;
          write_half_q <= ~write_half_q;
          word_q <= '0;
        end else if (write_word) begin
          word_q <= word_q + 7'd1;
        end
      end
    end
  end

  assign sts_ready = ready_q;
  assign sts_missing_last = missing_q;
  assign pol_half_ready = half_ready_q;
  assign win_fault_sts = fault_q;

  // polarity SRAM, reads from the engine go first
  logic [15:0] rdata;
  logic [15:0] rd_data_q;

  red_sram_256x16 u_sram (
    .clk(clk),
    .en(pol_rd_en | write_word),
    .we(write_word),
    .addr(pol_rd_en ? pol_rd_addr : {write_half_q, word_q}),
    .wdata(head_q[15:0]),
    .rdata(rdata)
  );

  always_ff @(posedge clk) begin
    rd_data_q <= rdata;
  end

  assign pol_rd_data = rd_data_q;

endmodule
