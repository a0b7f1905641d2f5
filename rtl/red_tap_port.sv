module red_tap_port
  import red_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        tap_valid,
  output logic        tap_ready,
  input  logic [31:0] tap_data,
  input  logic        tap_first,

  input  logic        resync,
  input  logic        realign,
  output logic        restart_req,
  output logic        restart_arrival,
  output logic        restart_refused,
  output logic        stray_word,

  output logic        cfg_valid,
  output logic [15:0] cfg_number,
  output logic [7:0]  cfg_f,
  output logic [7:0]  cfg_ratio,
  output logic [7:0]  cfg_status,
  input  logic        cfg_take,
  output logic        header_cut,
  input  logic [2:0]  flight_count,

  input  logic        pass_active,
  input  logic        tap_rd_en,
  input  logic [7:0]  tap_rd_addr,
  output logic [31:0] tap_rd_data
);

  // input skid buffer
  logic        ready_q;
  logic        head_valid_q;
  logic [32:0] head_q;
  logic        head_new_q;
  logic        head_window_q;
  logic        skid_valid_q;
  logic [32:0] skid_q;
  logic        skid_new_q;
  logic        skid_window_q;
  logic        accept;
  logic        consume;
  logic        head_free;
  logic        skid_valid_next;
  logic        window_in;
  logic        window_set;
  logic        window_clear;
  logic        skid_taken;
  logic        skid_moves;

  // Windows held or counted: the sequencer's windows in flight, the shadow's and every header in the two buffer
  // registers, headers behind a RESTART included. A header that crosses the pins may make the sum one more, so
  // tap_ready is high only while the sum, with a header crossing now, stays at six or less: the windows never pass
  // seven, and no header, cut or RESTART that has crossed waits for room.
  logic [3:0] windows_held;
  logic       header_in;
  logic       window_room;

  assign accept = tap_valid & ready_q;
  assign head_free = ~head_valid_q | consume;
  assign skid_moves = skid_valid_q & ~skid_taken;
  assign skid_valid_next = head_free ? 1'b0 : (skid_valid_q | accept);
  assign header_in = accept & tap_first & (tap_data[31:24] != CMD_RESTART);
  assign window_room = windows_held + 4'(header_in) <= 4'd6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      head_valid_q <= 1'b0;
      head_new_q <= 1'b0;
      skid_valid_q <= 1'b0;
      skid_new_q <= 1'b0;
    end else begin
      ready_q <= ~skid_valid_next & window_room;
      skid_valid_q <= skid_valid_next;
      skid_new_q <= ~head_free & ~skid_valid_q & accept;
      if (head_free) begin
        head_valid_q <= skid_moves | accept;
        head_new_q <= ~skid_moves & accept;
      end else begin
        head_new_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_q <= skid_moves ? skid_q : {tap_first, tap_data};
    end
    if (!head_free && !skid_valid_q) begin
      skid_q <= {tap_first, tap_data};
    end
  end

  // A header that crosses outside resync is a window at once, even while it waits here. Words behind a RESTART or a
  // stray word wait for its outcome: realign makes them windows, a refused RESTART leaves them to the discard.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_window_q <= 1'b0;
      skid_window_q <= 1'b0;
    end else begin
      if (head_free) begin
        head_window_q <= (skid_moves ? skid_window_q : window_in) & ~window_clear | window_set;
      end else begin
        head_window_q <= head_window_q & ~window_clear | window_set;
      end
      if (!head_free && !skid_valid_q) begin
        skid_window_q <= window_in & ~window_clear | window_set;
      end else begin
        skid_window_q <= skid_window_q & ~window_clear | window_set;
      end
    end
  end

  // head word fields
  logic       head_first;
  logic [7:0] head_command;
  logic       head_restart;
  logic       skid_restart;

  assign head_first = head_q[32];
  assign head_command = head_q[31:24];
  assign head_restart = head_first & (head_command == CMD_RESTART);
  assign skid_restart = skid_q[32] & (skid_q[31:24] == CMD_RESTART);

  // a RESTART that has just crossed the pins, in whichever register it landed
  assign restart_arrival = (head_valid_q & head_new_q & head_restart) | (skid_valid_q & skid_new_q & skid_restart);

  logic shadow_valid_q;
  logic head_header;
  logic skid_header;
  assign head_header = head_valid_q & head_first & ~head_restart;
  assign skid_header = skid_valid_q & skid_q[32] & ~skid_restart;
  assign windows_held = 4'(flight_count) + 4'(shadow_valid_q) + 4'(head_header) + 4'(skid_header);

  // packet state and shadow registers
  logic        in_packet_q;
  logic [7:0]  tap_index_q;
  logic        complete_q;
  logic [15:0] number_q;
  logic [15:0] shadow_number_q;
  logic [7:0]  shadow_f_q;
  logic [7:0]  shadow_ratio_q;
  logic        shadow_first_path_q;
  logic        shadow_packet_q;
  logic        restart_wait_q;
  logic        restart_armed_q;
  logic        realign_seen_q;
  logic        restart_release;
  logic        discard_q;
  logic        restart_req_q;
  logic        stray_q;

  logic discarding;
  logic skid_restart_waits;
  logic take_restart;
  logic take_discard;
  logic take_cut;
  logic cut_short;
  logic take_header;
  logic take_stray;
  logic write_tap;
  logic end_packet;

  assign discarding = resync | discard_q;
  assign skid_restart_waits = skid_valid_q & skid_restart;
  assign window_in = ~(discarding | restart_wait_q | take_restart | take_stray);
  assign window_set = realign;
  assign window_clear = take_restart | take_stray;

  // after a RESTART the port waits for the sequencer's answer, which comes one cycle after restart_req at the
  // latest: realign, or resync when the RESTART was refused (a front-end reset or another fault met it).
  assign restart_release = restart_armed_q & (realign | realign_seen_q | resync);
  assign restart_refused = restart_release & ~realign & ~realign_seen_q;

  // A header or packet word ahead of a RESTART gives way to it, and both leave in one cycle, so the RESTART is acted
  // on as early as from the head. The header is cut and flushed as a window of its own, the tap word is dropped with
  // the packet that the RESTART ends. Otherwise a waiting window could hold the polarity words that the STS port
  // keeps for the RESTART, and neither would move. The cut header was counted from its transfer (windows_held), so
  // neither it nor the RESTART waits for room.
  always_comb begin
    take_restart = 1'b0;
    take_discard = 1'b0;
    take_cut = 1'b0;
    skid_taken = 1'b0;
    cut_short = 1'b0;
    take_header = 1'b0;
    take_stray = 1'b0;
    write_tap = 1'b0;
    if (head_valid_q && !restart_wait_q) begin
      if (head_restart) begin
        take_restart = 1'b1;
      end else if (skid_restart_waits && (head_first || in_packet_q || discarding)) begin
        if (head_first && (head_window_q || !discarding)) begin
          take_cut = 1'b1;
        end else begin
          take_discard = 1'b1;
        end
        skid_taken = take_cut | take_discard;
        take_restart = skid_taken;
      end else if (discarding) begin
        take_cut = head_first & head_window_q;
        take_discard = ~(head_first & head_window_q);
      end else if (head_first) begin
        if (in_packet_q) begin
          cut_short = 1'b1;
        end else if (!shadow_valid_q) begin
          take_header = 1'b1;
        end
      end else if (!in_packet_q) begin
        take_stray = 1'b1;
      end else if (!pass_active && !tap_rd_en) begin
        write_tap = 1'b1;
      end
    end
  end

  assign consume = take_restart | take_discard | take_cut | take_header | take_stray | write_tap;
  assign header_cut = take_cut;
  assign end_packet = in_packet_q & (take_restart | discarding | cut_short | (write_tap & (tap_index_q == 8'd255)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet_q <= 1'b0;
      tap_index_q <= '0;
      shadow_valid_q <= 1'b0;
      complete_q <= 1'b0;
      number_q <= '0;
      restart_wait_q <= 1'b0;
      restart_armed_q <= 1'b0;
      realign_seen_q <= 1'b0;
      discard_q <= 1'b0;
      restart_req_q <= 1'b0;
      stray_q <= 1'b0;
      shadow_packet_q <= 1'b0;
    end else begin
      restart_req_q <= take_restart;
      stray_q <= take_stray;

      if (take_restart) begin
        restart_wait_q <= 1'b1;
      end else if (restart_release) begin
        restart_wait_q <= 1'b0;
      end
      restart_armed_q <= restart_wait_q & ~restart_release;
      realign_seen_q <= restart_wait_q & ~restart_release & (realign | realign_seen_q);

      if (realign) begin
        discard_q <= 1'b0;
      end else if (take_stray) begin
        discard_q <= 1'b1;
      end

      if (take_cut) begin
        number_q <= number_q + 16'd1;
      end

      if (take_header) begin
        in_packet_q <= 1'b1;
        tap_index_q <= '0;
        shadow_valid_q <= 1'b1;
        complete_q <= 1'b0;
        number_q <= number_q + 16'd1;
        shadow_packet_q <= (head_command != CMD_WINDOW) | (head_q[15:8] != 8'd0);
      end else begin
        if (end_packet) begin
          in_packet_q <= 1'b0;
          complete_q <= 1'b1;
        end
        if ((take_restart || cut_short) && in_packet_q) begin
          shadow_packet_q <= 1'b1;
        end
        if (write_tap) begin
          tap_index_q <= tap_index_q + 8'd1;
        end
        if (cfg_take) begin
          shadow_valid_q <= 1'b0;
          complete_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_header) begin
      shadow_number_q <= number_q;
      shadow_ratio_q <= head_q[23:16];
      shadow_f_q <= head_q[7:0];
      shadow_first_path_q <= (head_q[7:0] < FIRST_PATH_MIN) | (head_q[7:0] > FIRST_PATH_MAX);
    end
  end

  assign tap_ready = ready_q;
  assign restart_req = restart_req_q;
  assign stray_word = stray_q;

  assign cfg_valid = shadow_valid_q & complete_q;
  assign cfg_number = shadow_number_q;
  assign cfg_f = shadow_f_q;
  assign cfg_ratio = shadow_ratio_q;

  always_comb begin
    cfg_status = 8'd0;
    cfg_status[ST_FIRST_PATH] = shadow_first_path_q;
    cfg_status[ST_PACKET] = shadow_packet_q;
  end

  // tap SRAM, reads from the engine go first
  logic [31:0] rdata;
  logic [31:0] rd_data_q;

  red_sram_256x32 u_sram (
    .clk(clk),
    .en(tap_rd_en | write_tap),
    .we(write_tap),
    .addr(tap_rd_en ? tap_rd_addr : tap_index_q),
    .wdata(head_q[31:0]),
    .rdata(rdata)
  );

  always_ff @(posedge clk) begin
    rd_data_q <= rdata;
  end

  assign tap_rd_data = rd_data_q;

endmodule
