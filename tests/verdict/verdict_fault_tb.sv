module verdict_fault_tb;
  import red_pkg::*;
  import sagebrush_red_tb_pkg::*;

  localparam int DEPTH = 5;
  localparam int TAP_ENTRIES = 4096;
  localparam int SAMPLE_ENTRIES = 16384;
  localparam int STS_ENTRIES = 2048;
  localparam int RESULT_ENTRIES = 256;
  localparam logic [2:0] CODE_CLEAN = 3'b011;
  localparam logic [2:0] CODE_FLAGGED = 3'b100;

  // moments of a flip
  typedef enum int {
    AFTER,
    DRAIN,
    HOLD,
    WORD0,
    UNFLIPPED
  } moment_t;

  // register numbers
  localparam int FLAG = 0;
  localparam int FLAG_N1 = 1;
  localparam int FLAG_N2 = 2;
  localparam int TAG_VALID = 3;
  localparam int TAG_POWER = TAG_VALID + DEPTH;
  localparam int TAG_BIN = TAG_POWER + DEPTH;
  localparam int WORD_BIT = TAG_BIN + 5 * DEPTH;
  localparam int REGISTERS = WORD_BIT + 3;

  // waits with result_ready low
  localparam int HOLD_CYCLES = 16;
  localparam int WORD_CYCLES = 8;
  localparam int FLIP_CYCLE = 4;
  localparam int DRAIN_CYCLE = 2;
  localparam int STUCK_CYCLES = 64;
  localparam longint WATCHDOG_CYCLES = 100000;

  typedef struct {
    int window;
    int register_id;
    moment_t moment;
  } flip_t;

  logic clk_core = 1'b0;
  logic clk_fe = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_fe_n = 1'b1;
  logic sample_valid = 1'b0, sample_ready, sample_last;
  logic [63:0] sample_data;
  logic tap_valid = 1'b0, tap_ready, tap_first;
  logic [31:0] tap_data;
  logic sts_valid = 1'b0, sts_ready, sts_last;
  logic [15:0] sts_data;
  logic result_valid, result_ready = 1'b0, result_last;
  logic [31:0] result_data;
  logic [8:0] scan_out;

  sagebrush_red dut (
    .*,
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(9'd0)
  );

  // case files
  logic [32:0] tap_entries [0:TAP_ENTRIES];
  logic [64:0] sample_entries [0:SAMPLE_ENTRIES];
  logic [16:0] sts_entries [0:STS_ENTRIES];
  logic [32:0] result_entries [0:RESULT_ENTRIES];
  int tap_edges [$];
  int sample_edges [$];
  int sts_edges [$];
  int case_windows;

  // run order, one flip a window
  flip_t order [$];
  flip_t segment [$];
  int next_entry;
  logic flip_applied [$];

  // stream queues, {flag, data}
  logic [32:0] tap_queue [$];
  logic [64:0] sample_queue [$];
  logic [16:0] sts_queue [$];
  logic streams_open = 1'b0;

  // result port and energy unit, as seen in the segment
  logic [31:0] words [RESULT_WORDS];
  int word_index;
  int packets;
  logic releasing;
  int hold_seen;
  int word_wait;
  int passes;
  int loads;
  logic compare_next;
  logic compare_seen;
  int drain_seen;
  int hold_state_seen;
  int word0_seen;
  logic [5:0] last_state;
  logic last_port_valid;
  logic stuck;
  longint cycle = 0;
  longint progress_cycle = 0;

  // figures
  int errors = 0;
  int misses = 0;
  int flips = 0;
  int applied = 0;
  int flagged_reads = 0;
  int invalid_codes = 0;
  int stalls = 0;
  int unflipped = 0;
  int matched = 0;

  string release_name;
  string case_folder;
  string case_name;
  logic verbose;

  function automatic string register_name(input int id);
    if (id == FLAG) return "u_energy.flag_q";
    if (id == FLAG_N1) return "u_energy.flag_n1_q";
    if (id == FLAG_N2) return "u_energy.flag_n2_q";
    if (id < TAG_POWER) return $sformatf("u_energy.tag_valid_q[%0d]", id - TAG_VALID);
    if (id < TAG_BIN) return $sformatf("u_energy.tag_power_q[%0d]", id - TAG_POWER);
    if (id < WORD_BIT) return $sformatf("u_energy.tag_bin_q[%0d][%0d]", (id - TAG_BIN) / 5, (id - TAG_BIN) % 5);
    return $sformatf("u_result_port.data_q[%0d]", 7 - (id - WORD_BIT));
  endfunction

  function automatic string moment_name(input moment_t moment);
    case (moment)
      AFTER: return "after the compare";
      DRAIN: return "in the drain";
      HOLD: return "in the hold state";
      default: return "while word 0 waits";
    endcase
  endfunction

  function automatic logic register_exists(input int id);
`ifdef VERDICT_CODE
    return 1'b1;
`else
    return id != FLAG_N1 && id != FLAG_N2;
`endif
  endfunction

  // each release's own rule for word 0
  function automatic logic reads_flagged(input logic [31:0] word);
`ifdef VERDICT_CODE
    return word[7:5] != CODE_CLEAN;
`else
    return word[7];
`endif
  endfunction

  function automatic string reading(input logic flagged);
    if (flagged) begin
      return "flagged";
    end
    return "clean";
  endfunction

  task automatic error(input string message);
    errors++;
    $display("VERDICT ERROR: %0.3f ns: %s", $realtime, message);
  endtask

  // one upset, kept until the register's next load
  task automatic deposit(input int id);
    int stage;
    int position;
    case (id)
      FLAG: dut.u_energy.flag_q = !dut.u_energy.flag_q;
`ifdef VERDICT_CODE
      FLAG_N1: dut.u_energy.flag_n1_q = !dut.u_energy.flag_n1_q;
      FLAG_N2: dut.u_energy.flag_n2_q = !dut.u_energy.flag_n2_q;
`endif
      default: begin
        if (id >= TAG_VALID && id < TAG_POWER) begin
          stage = id - TAG_VALID;
          dut.u_energy.tag_valid_q[stage] = !dut.u_energy.tag_valid_q[stage];
        end else if (id >= TAG_POWER && id < TAG_BIN) begin
          stage = id - TAG_POWER;
          dut.u_energy.tag_power_q[stage] = !dut.u_energy.tag_power_q[stage];
        end else if (id >= TAG_BIN && id < WORD_BIT) begin
          stage = (id - TAG_BIN) / 5;
          position = (id - TAG_BIN) % 5;
          dut.u_energy.tag_bin_q[stage][position] = !dut.u_energy.tag_bin_q[stage][position];
        end else begin
          position = 7 - (id - WORD_BIT);
          dut.u_result_port.data_q[position] = !dut.u_result_port.data_q[position];
        end
      end
    endcase
  endtask

  function automatic logic [31:0] expected_word(input int window, input int k);
    return result_entries[1 + RESULT_WORDS * window + k][31:0];
  endfunction

  function automatic logic window_flagged(input int window);
    return expected_word(window, 0)[7];
  endfunction

  function automatic int exceeding_bin(input int window);
    return int'(expected_word(window, 0)[4:0]);
  endfunction

  // Unit u of a stream spans entries edges[u] to edges[u + 1] - 1, its marker on the first entry (taps) or on
  // the last (samples, STS).
  task automatic unit_edges(input logic marks [$], input logic at_start, output int edges [$]);
    edges.delete();
    edges.push_back(1);
    foreach (marks[i]) begin
      if (marks[i] && at_start && i != 0) begin
        edges.push_back(i + 1);
      end else if (marks[i] && !at_start) begin
        edges.push_back(i + 2);
      end
    end
    if (at_start) begin
      edges.push_back(marks.size() + 1);
    end
  endtask

  task automatic load_case(output logic ok);
    string prefix;
    logic marks [$];
    prefix = {case_folder, "/", case_name};
    ok = 1'b0;
    tap_entries[0] = '1;
    sample_entries[0] = '1;
    sts_entries[0] = '1;
    result_entries[0] = '1;
    $readmemh({prefix, "_taps.hex"}, tap_entries);
    $readmemh({prefix, "_samples.hex"}, sample_entries);
    $readmemh({prefix, "_sts.hex"}, sts_entries);
    $readmemh({prefix, "_results.hex"}, result_entries);
    if (tap_entries[0] == '1 || sample_entries[0] == '1 || sts_entries[0] == '1 || result_entries[0] == '1
        || tap_entries[0] > 33'(TAP_ENTRIES) || sample_entries[0] > 65'(SAMPLE_ENTRIES)
        || sts_entries[0] > 17'(STS_ENTRIES) || result_entries[0] > 33'(RESULT_ENTRIES)) begin
      error({"the files of case ", prefix, " cannot be read or are too long"});
      return;
    end

    // RESTART, then a tap packet, a sample frame and an STS frame a window
    marks.delete();
    for (int i = 1; i <= int'(tap_entries[0]); i++) begin
      marks.push_back(tap_entries[i][32]);
    end
    unit_edges(marks, 1'b1, tap_edges);
    marks.delete();
    for (int i = 1; i <= int'(sample_entries[0]); i++) begin
      marks.push_back(sample_entries[i][64]);
    end
    unit_edges(marks, 1'b0, sample_edges);
    marks.delete();
    for (int i = 1; i <= int'(sts_entries[0]); i++) begin
      marks.push_back(sts_entries[i][16]);
    end
    unit_edges(marks, 1'b0, sts_edges);

    case_windows = tap_edges.size() - 2;
    if (case_windows < 1 || tap_entries[1] != {1'b1, COMMAND_RESTART, 24'd0} || tap_edges[1] != 2) begin
      error("the tap stream does not open with RESTART and a window");
      return;
    end
    if (sample_edges.size() - 1 != case_windows || sts_edges.size() - 1 != case_windows
        || int'(result_entries[0]) != RESULT_WORDS * case_windows) begin
      error($sformatf("%0d sample frames, %0d STS frames and %0d result words for %0d windows", sample_edges.size() - 1,
                      sts_edges.size() - 1, result_entries[0], case_windows));
      return;
    end
    ok = 1'b1;
  endtask

  // window list from a plusarg, INDEX-INDEX
  task automatic read_windows(input string name, output int list [$]);
    string text;
    int start;
    int index;
    list.delete();
    if (!$value$plusargs({name, "=%s"}, text)) begin
      return;
    end
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == "-") begin
        index = text.substr(start, i - 1).atoi();
        if (i == start || index < 0 || index >= case_windows) begin
          error({"+", name, " names a window that the case does not hold: ", text});
          return;
        end
        list.push_back(index);
        start = i + 1;
      end
    end
  endtask

  task automatic build_order(input int part, input int parts);
    int clean [$];
    int flagged [$];
    int index;
    flip_t entry;
    read_windows("clean", clean);
    read_windows("flagged", flagged);
    if (clean.size() == 0 || flagged.size() == 0) begin
      error("a clean and a flagged window are needed (+clean, +flagged)");
      return;
    end
    foreach (clean[i]) begin
      if (window_flagged(clean[i]) || expected_word(clean[i], 0)[15:8] != 0) begin
        error($sformatf("case window %0d is not a clean window", clean[i]));
      end
    end
    foreach (flagged[i]) begin
      if (!window_flagged(flagged[i]) || expected_word(flagged[i], 0)[15:8] != 0) begin
        error($sformatf("case window %0d is not a flagged window with status 0", flagged[i]));
      end
    end

    // unflipped windows, which lead every run
    foreach (clean[i]) begin
      order.push_back('{window: clean[i], register_id: -1, moment: UNFLIPPED});
    end
    foreach (flagged[i]) begin
      order.push_back('{window: flagged[i], register_id: -1, moment: UNFLIPPED});
    end

    // every flip, this run taking its share
    // The drain moment exists only when the exceeding bin left the squarer before the drain's second cycle.
    index = 0;
    foreach (flagged[i]) begin
      for (int moment = AFTER; moment <= WORD0; moment++) begin
        for (int id = 0; id < REGISTERS; id++) begin
          if (!register_exists(id) || (moment == WORD0) != (id >= WORD_BIT)) begin
            continue;
          end
          if (moment == DRAIN && exceeding_bin(flagged[i]) >= BINS - DEPTH + DRAIN_CYCLE - 2) begin
            continue;
          end
          if (index % parts == part) begin
            order.push_back('{window: flagged[i], register_id: id, moment: moment_t'(moment)});
            flips++;
          end
          index++;
        end
      end
    end
  endtask

  // clocks at the specification's periods
  initial begin
    forever #3.759 clk_core = ~clk_core;
  end

  initial begin
    #1.3;
    forever #4.006 clk_fe = ~clk_fe;
  end

  // sources
  always @(posedge clk_core) begin
    if (tap_valid && tap_ready) begin
      void'(tap_queue.pop_front());
    end
    if (sts_valid && sts_ready) begin
      void'(sts_queue.pop_front());
    end
    tap_valid <= rst_core_n && tap_queue.size() != 0;
    if (tap_queue.size() != 0) begin
      {tap_first, tap_data} <= tap_queue[0];
    end
    sts_valid <= rst_core_n && streams_open && sts_queue.size() != 0;
    if (sts_queue.size() != 0) begin
      {sts_last, sts_data} <= sts_queue[0];
    end
  end

  always @(posedge clk_fe) begin
    if (sample_valid && sample_ready) begin
      void'(sample_queue.pop_front());
    end
    sample_valid <= rst_fe_n && streams_open && sample_queue.size() != 0;
    if (sample_queue.size() != 0) begin
      {sample_last, sample_data} <= sample_queue[0];
    end
  end

  task automatic queue_window(input int window);
    for (int i = tap_edges[window + 1]; i < tap_edges[window + 2]; i++) begin
      tap_queue.push_back(tap_entries[i]);
    end
    for (int i = sample_edges[window]; i < sample_edges[window + 1]; i++) begin
      sample_queue.push_back(sample_entries[i]);
    end
    for (int i = sts_edges[window]; i < sts_edges[window + 1]; i++) begin
      sts_queue.push_back(sts_entries[i]);
    end
  endtask

  // result_ready low until the next window has waited in the hold state, or the last packet has waited
  always @(posedge clk_core) begin
    cycle++;
    if (!rst_core_n) begin
      word_index = 0;
      releasing = 1'b0;
      hold_seen = 0;
      word_wait = 0;
      result_ready <= 1'b0;
    end else begin
      hold_seen = dut.u_energy.state_q == ENERGY_HOLD ? hold_seen + 1 : 0;
      if (result_valid && result_ready) begin
        words[word_index] = result_data;
        if (result_last != (word_index == RESULT_WORDS - 1)) begin
          error($sformatf("result_last is %0d on word %0d", result_last, word_index));
        end
        if (word_index == RESULT_WORDS - 1) begin
          judge_packet();
          word_index = 0;
          releasing = 1'b0;
          word_wait = 0;
        end else begin
          word_index++;
        end
      end else if (result_valid && !releasing) begin
        word_wait++;
        if (word_wait >= WORD_CYCLES && (hold_seen >= HOLD_CYCLES || packets + 1 == segment.size() || stuck)) begin
          releasing = 1'b1;
        end
      end
      result_ready <= releasing;
    end
  end

  task automatic judge_packet();
    flip_t entry;
    logic [31:0] wanted [RESULT_WORDS];
    logic same;
    logic flagged;
    string code;
    progress_cycle = cycle;
    if (packets >= segment.size()) begin
      error($sformatf("result %08h arrived with no window owed", words[0]));
      packets++;
      return;
    end
    entry = segment[packets];
    same = 1'b1;
    for (int k = 0; k < RESULT_WORDS; k++) begin
      wanted[k] = expected_word(entry.window, k);
      if (k == 0) begin
        wanted[k][31:16] = 16'(packets);
      end
      same = same && words[k] == wanted[k];
    end
    flagged = reads_flagged(words[0]);
    code = $sformatf("%b", words[0][7:5]);
    if (words[0][31:16] != 16'(packets)) begin
      error($sformatf("result %08h carries window number %0d, expected %0d", words[0], words[0][31:16], packets));
    end else if (entry.register_id < 0) begin
      unflipped++;
      if (!same) begin
        error($sformatf("unflipped case window %0d: received %08h %08h %08h %08h, expected %08h %08h %08h %08h",
                        entry.window, words[0], words[1], words[2], words[3], wanted[0], wanted[1], wanted[2], wanted[3]));
      end else if (flagged != window_flagged(entry.window)) begin
        error($sformatf("unflipped case window %0d: word 0 %08h reads %s", entry.window, words[0], reading(flagged)));
      end else begin
        matched++;
        $display("unflipped case window %0d reads %s (bits 7:5 %s), all four words as the model", entry.window,
                 reading(flagged), code);
      end
    end else if (!flip_applied[next_entry + packets]) begin
      error($sformatf("the flip of %s %s was not applied in case window %0d", register_name(entry.register_id),
                      moment_name(entry.moment), entry.window));
    end else if (!flagged) begin
      misses++;
      $display("MISS: case window %0d (bin %0d), %s flipped %s: word 0 %08h, bits 7:5 %s, reads clean",
               entry.window, exceeding_bin(entry.window), register_name(entry.register_id), moment_name(entry.moment),
               words[0], code);
    end else begin
      flagged_reads++;
`ifdef VERDICT_CODE
      if (words[0][7:5] != CODE_FLAGGED) begin
        invalid_codes++;
      end
`endif
      if (verbose) begin
        $display("flagged: case window %0d, %s flipped %s: word 0 %08h, bits 7:5 %s", entry.window,
                 register_name(entry.register_id), moment_name(entry.moment), words[0], code);
      end
    end
    packets++;
  endtask

  // flips between clock edges
  task automatic flip_at(input int pass, input moment_t moment);
    flip_t entry;
    if (pass >= segment.size()) begin
      return;
    end
    entry = segment[pass];
    if (entry.moment != moment || flip_applied[next_entry + pass]) begin
      return;
    end
    if (moment != WORD0 && !compare_seen) begin
      error($sformatf("case window %0d: %s would come before the compare of bin %0d", entry.window,
                      moment_name(moment), exceeding_bin(entry.window)));
      return;
    end
    deposit(entry.register_id);
    flip_applied[next_entry + pass] = 1'b1;
    applied++;
  endtask

  always @(negedge clk_core) begin
    logic [5:0] state;
    if (rst_core_n && streams_open) begin
      state = dut.u_energy.state_q;

      // energy pass of the segment's next window
      if (state == ENERGY_POWER && last_state != ENERGY_POWER) begin
        passes++;
        compare_seen = 1'b0;
        compare_next = 1'b0;
        drain_seen = 0;
        hold_state_seen = 0;
      end

      if (compare_next) begin
        compare_seen = 1'b1;
        compare_next = 1'b0;
        flip_at(passes - 1, AFTER);
      end
      if (passes > 0 && passes <= segment.size() && dut.u_energy.bin_out
          && int'(dut.u_energy.tag_bin_q[DEPTH-1]) == exceeding_bin(segment[passes - 1].window)
          && (state == ENERGY_READ || state == ENERGY_DRAIN) && !compare_seen) begin
        compare_next = 1'b1;
      end

      if (state == ENERGY_DRAIN) begin
        drain_seen++;
        if (drain_seen == DRAIN_CYCLE) begin
          flip_at(passes - 1, DRAIN);
        end
        if (drain_seen > STUCK_CYCLES && !stuck) begin
          stuck = 1'b1;
        end
      end

      if (state == ENERGY_HOLD) begin
        hold_state_seen++;
        if (hold_state_seen == FLIP_CYCLE) begin
          flip_at(passes - 1, HOLD);
        end
      end
      last_state = state;

      // word 0 of the next packet, waiting with result_ready low
      if (dut.u_result_port.valid_q && !last_port_valid) begin
        loads++;
        word0_seen = 0;
      end
      if (dut.u_result_port.valid_q && dut.u_result_port.word_q == 2'd0 && !result_ready) begin
        word0_seen++;
        if (word0_seen == FLIP_CYCLE) begin
          flip_at(loads - 1, WORD0);
        end
      end
      last_port_valid = dut.u_result_port.valid_q;
    end
  end

  // one segment, from a reset and RESTART
  task automatic run_segment(input int first, output int finished);
    rst_core_n = 1'b0;
    rst_fe_n = 1'b0;
    streams_open = 1'b0;
    tap_queue.delete();
    sample_queue.delete();
    sts_queue.delete();
    segment.delete();
    packets = 0;
    passes = 0;
    loads = 0;
    compare_next = 1'b0;
    compare_seen = 1'b0;
    last_state = '0;
    last_port_valid = 1'b0;
    stuck = 1'b0;
    next_entry = first;
    for (int i = first; i < order.size(); i++) begin
      segment.push_back(order[i]);
    end
    #100.0;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_fe_n = 1'b1;
    repeat (8) @(posedge clk_core);

    // the block discards both other streams until RESTART has been taken and the FIFO cleared
    tap_queue.push_back({1'b1, COMMAND_RESTART, 24'd0});
    while (tap_queue.size() != 0) begin
      @(posedge clk_core);
    end
    repeat (64) @(posedge clk_core);
    foreach (segment[i]) begin
      queue_window(segment[i].window);
    end
    streams_open = 1'b1;
    progress_cycle = cycle;

    // after a stall, the packets ahead of the stalled window are still taken
    while (packets < segment.size() && !(stuck && packets == passes - 1)) begin
      @(posedge clk_core);
      if (cycle - progress_cycle > WATCHDOG_CYCLES) begin
        error($sformatf("watchdog: no result for %0d cycles", WATCHDOG_CYCLES));
        finished = order.size();
        return;
      end
    end
    finished = first + packets;
  endtask

  initial begin
    logic ok;
    int part;
    int parts;
    int done;
    int entry;
    flip_t stalled;
`ifdef VERDICT_CODE
    release_name = "2.1, flagged unless bits 7:5 are 3'b011";
`else
    release_name = "2.0, flagged when bit 7 is set";
`endif
    if (!$value$plusargs("cases=%s", case_folder)) begin
      case_folder = "tests/cases";
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "threshold";
    end
    part = plusarg_int("part", 0);
    parts = plusarg_int("parts", 1);
    verbose = $test$plusargs("verbose");

    load_case(ok);
    if (ok) begin
      build_order(part, parts);
    end
    foreach (order[i]) begin
      flip_applied.push_back(1'b0);
    end
    $display("release %s: case %s from %s, part %0d of %0d, %0d windows, %0d flips", release_name, case_name,
             case_folder, part, parts, order.size(), flips);

    // A flip that stalls the energy unit in its drain ends the segment. The block is reset, and the order goes on
    // after that window, led again by the clean window so that the hold state has a packet ahead of it.
    entry = 0;
    while (errors == 0 && entry < order.size()) begin
      run_segment(entry, done);
      if (stuck) begin
        stalled = order[done];
        stalls++;
        $display("stalled: case window %0d, %s flipped %s: the energy unit stays in its drain, no result",
                 stalled.window, register_name(stalled.register_id), moment_name(stalled.moment));
        if (!flip_applied[done] || stalled.register_id < 0) begin
          error("the energy unit stalled in a window whose flip was not applied");
        end
        order.insert(done + 1, order[0]);
        flip_applied.insert(done + 1, 1'b0);
        done++;
      end
      entry = done;
    end

    $display("VERDICT FIGURES windows %0d unflipped %0d matched %0d flips %0d applied %0d flagged %0d invalid %0d stalled %0d misses %0d errors %0d",
             order.size(), unflipped, matched, flips, applied, flagged_reads, invalid_codes, stalls, misses, errors);
    if (errors == 0 && (flips == 0 || applied != flips || unflipped == 0 || matched != unflipped)) begin
      error($sformatf("%0d of %0d flips applied, %0d of %0d unflipped windows as the model", applied, flips, matched, unflipped));
    end
    if (errors != 0) begin
      $display("VERDICT ERROR: %0d errors", errors);
    end else if (misses != 0) begin
      $display("VERDICT MISSES %0d", misses);
    end else begin
      $display("VERDICT PASS");
    end
    $finish;
  end

endmodule
