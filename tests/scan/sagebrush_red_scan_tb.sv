`timescale 1ns/1ps

module sagebrush_red_scan_tb;

  localparam int CHAINS = 9;
  localparam int DEPTH = 8192;

  logic clk_core = 1'b0;
  logic clk_fe = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_fe_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic sample_valid = 1'b0;
  wire sample_ready;
  logic [63:0] sample_data = '0;
  logic sample_last = 1'b0;
  logic tap_valid = 1'b0;
  wire tap_ready;
  logic [31:0] tap_data = '0;
  logic tap_first = 1'b0;
  logic sts_valid = 1'b0;
  wire sts_ready;
  logic [15:0] sts_data = '0;
  logic sts_last = 1'b0;
  wire result_valid;
  logic result_ready = 1'b1;
  wire [31:0] result_data;
  wire result_last;

  sagebrush_red dut (.*);

  // shift at 40 ns on both clocks, functional periods after test mode
  real core_half = 20.0;
  real fe_half = 20.0;

  always begin
    #(core_half);
    clk_core = ~clk_core;
  end

  always begin
    #(fe_half);
    clk_fe = ~clk_fe;
  end

  int seed = 1;

  function automatic logic [31:0] random_word();
    return $random(seed);
  endfunction

  // chains
  int length [CHAINS];
  logic invert [CHAINS];
  logic sent [CHAINS][DEPTH];
  logic seen [CHAINS][DEPTH];
  int longest = 0;
  int shifts = 0;

  // a bit shifted in must leave the chain exactly its traced length of clocks later
  task automatic judge_chain(input int chain);
    int errors;
    int unknown;
    int first;
    int measured;
    bit aligned;
    errors = 0;
    unknown = 0;
    first = -1;
    for (int t = length[chain]; t <= shifts; t++) begin
      if (seen[chain][t] !== 1'b0 && seen[chain][t] !== 1'b1) begin
        unknown++;
      end else if (seen[chain][t] !== (sent[chain][t - length[chain]] ^ invert[chain])) begin
        errors++;
        if (first < 0) begin
          first = t;
        end
      end
    end

    // the delay that the chain really shows, compared from the random tail back
    measured = -1;
    for (int delay = 1; delay <= shifts - 64 && measured < 0; delay++) begin
      aligned = 1'b1;
      for (int t = shifts; t >= delay && aligned; t--) begin
        if (seen[chain][t] !== (sent[chain][t - delay] ^ invert[chain])) begin
          aligned = 1'b0;
        end
      end
      if (aligned) begin
        measured = delay;
      end
    end

    if (errors == 0 && unknown == 0 && measured == length[chain]) begin
      $display("PASS shift chain %0d: %0d bits through %0d flops", chain, shifts - length[chain] + 1, length[chain]);
    end else begin
      $display("FAIL shift chain %0d: traced %0d flops, shifts as %0d, %0d mismatches (first at clock %0d), %0d unknown after the flush",
               chain, length[chain], measured, errors, first, unknown);
    end
  endtask

  // leaving test mode
  localparam int CHECKS = 4;
  string check_names [CHECKS] = '{"result_valid", "tap_ready", "sts_ready", "sample_ready"};
  int misses [CHECKS] = '{0, 0, 0, 0};
  int first_miss [CHECKS] = '{0, 0, 0, 0};
  int first_high [CHECKS] = '{0, 0, 0, 0};
  logic exited = 1'b0;
  real exit_time = 0.0;
  int cycles = 0;
  int core_edges = 0;
  int fe_after_release = 0;

  task automatic miss(input int check);
    if (misses[check] == 0) begin
      first_miss[check] = core_edges;
    end
    misses[check]++;
  endtask

  // count is in the edges that the port's limits are given in
  task automatic judge_ready(input int check, input logic ready, input int count, input int low_until, input int high_from);
    if (ready === 1'b1 && first_high[check] == 0) begin
      first_high[check] = count;
    end
    if ((count < low_until && ready !== 1'b0) || (count >= high_from && ready !== 1'b1)) begin
      miss(check);
    end
  endtask

  // a transfer is an edge with valid and ready, so the ports are judged at their clock edges
  always @(posedge clk_core) begin
    if (exited) begin
      core_edges++;
      if (result_valid !== 1'b0) begin
        miss(0);
      end
      judge_ready(1, tap_ready, core_edges, 4, 5);
      judge_ready(2, sts_ready, core_edges, 4, 5);
    end
  end

  always @(posedge clk_fe) begin
    if (exited) begin
      if (core_edges >= 3) begin
        fe_after_release++;
      end
      judge_ready(3, sample_ready, fe_after_release, 4, 6);
    end
  end

  // nothing may report a result, not even between edges
  always @(result_valid) begin
    if (exited && $realtime > exit_time + 0.1 && result_valid !== 1'b0) begin
      miss(0);
    end
  end

  // streams keep offering words, none of them a RESTART
  logic [31:0] word;

  always @(posedge clk_core) begin
    if (exited) begin
      if (tap_ready === 1'b1) begin
        tap_first <= random_word() & 1;
        word = random_word();
        tap_data <= word[31:24] == 8'h3C ? {8'hA5, word[23:0]} : word;
      end
      if (sts_ready === 1'b1) begin
        word = random_word();
        sts_data <= word[15:0];
        sts_last <= word[16];
      end
    end
  end

  always @(posedge clk_fe) begin
    if (exited && sample_ready === 1'b1) begin
      sample_data <= {random_word(), random_word()};
      sample_last <= random_word() & 1;
    end
  end

  string name;
  int value;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      invert[chain] = 1'b0;
      name = $sformatf("length%0d=%%d", chain);
      if ($value$plusargs(name, value)) begin
        length[chain] = value;
      end
      name = $sformatf("invert%0d=%%d", chain);
      if ($value$plusargs(name, value)) begin
        invert[chain] = value[0];
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    if ($value$plusargs("seed=%d", value)) begin
      seed = value;
    end
    if ($value$plusargs("cycles=%d", value)) begin
      cycles = value;
    end

    // alternating bits flush every chain, random bits follow and stay in the chains
    shifts = 3 * longest + 16;
    if (longest == 0 || shifts >= DEPTH) begin
      $display("FAIL shift chain 0: chain lengths up to %0d leave no room in the bench", longest);
      $display("SCAN DONE");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int t = 0; t < shifts; t++) begin
        sent[chain][t] = t <= longest + 8 ? t % 2 : random_word() & 1;
      end
    end

    // shift
    for (int t = 0; t <= shifts; t++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][t] = scan_out[chain];
        if (t < shifts) begin
          scan_in[chain] = sent[chain][t];
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > 0) begin
        judge_chain(chain);
      end
    end

    // both test inputs fall together between edges, with the reset pins high
    scan_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    exit_time = $realtime;
    exited = 1'b1;
    core_half = 3.759;
    fe_half = 4.006;
    tap_valid = 1'b1;
    tap_first = 1'b1;
    tap_data = 32'hA5_40_00_40;
    sts_valid = 1'b1;
    sample_valid = 1'b1;
    result_ready = 1'b1;

    wait (core_edges == cycles);
    @(negedge clk_core);
    for (int check = 0; check < CHECKS; check++) begin
      name = check_names[check];
      if (misses[check] > 0) begin
        $display("FAIL exit %s: %0d edges outside the allowed state, first at clk_core edge %0d", name, misses[check], first_miss[check]);
      end else if (check == 0) begin
        $display("PASS exit %s: low for %0d clk_core cycles without a RESTART", name, cycles);
      end else if (check == 3) begin
        $display("PASS exit %s: first high at clk_fe edge %0d after the 3rd clk_core edge (allowed 4 to 6)", name, first_high[check]);
      end else begin
        $display("PASS exit %s: first high at clk_core edge %0d (allowed 4 or 5), then high while discarding", name, first_high[check]);
      end
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
