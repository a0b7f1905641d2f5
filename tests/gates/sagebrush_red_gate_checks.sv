package sagebrush_red_gate_pkg;

  // times at which a kit clock gate passed a rising clock edge
  realtime open_times [$];

endpackage

module sagebrush_red_gate_monitor (
  input logic GCLK
);

  always @(posedge GCLK) begin
    sagebrush_red_gate_pkg::open_times.push_back($realtime);
  end

endmodule

// Every FIFO entry gate opens only at the clk_fe edge that writes a beat into its entry, and every clk_core gate
// stays closed from a core reset until the first window header after it. The FIFO writes follow the bench's
// model of the clear after RESTART (fifo_clearing).
module sagebrush_red_gate_checker (
  input logic clk_core,
  input logic clk_fe,
  input logic rst_core_n,
  input logic rst_fe_n,
  input logic sample_valid,
  input logic sample_ready,
  input logic fifo_clearing,
  input int   header_count
);

  localparam int MAX_REPORTS = 20;

  realtime core_rise;
  realtime fe_rise;
  int core_opens;
  int fe_opens;
  int stray_opens;
  int errors;
  logic core_idle;
  realtime core_idle_since;
  logic core_fell;
  logic fe_fell;
  logic reset_fell;
  logic accepted;
  logic write_reset;
  logic write_due;
  logic write_expected;

  initial begin
    core_rise = 0.0;
    fe_rise = 0.0;
    core_opens = 0;
    fe_opens = 0;
    stray_opens = 0;
    errors = 0;
    core_idle = 1'b0;
    core_idle_since = 0.0;
    core_fell = 1'b0;
    fe_fell = 1'b0;
    reset_fell = 1'b0;
    accepted = 1'b0;
    write_reset = 1'b0;
    write_due = 1'b0;
    write_expected = 1'b0;
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("BENCH FAIL: %0.3f ns: gate check: %s", $realtime, message);
    end
  endfunction

  // each opening belongs to the last rising edge of one of the clocks, which never coincide
  function automatic void sort_openings();
    realtime at;
    while (sagebrush_red_gate_pkg::open_times.size() != 0) begin
      at = sagebrush_red_gate_pkg::open_times.pop_front();
      if (at == core_rise) begin
        core_opens++;
      end else if (at == fe_rise) begin
        fe_opens++;
      end else begin
        stray_opens++;
      end
    end
    if (stray_opens != 0) begin
      fail($sformatf("%0d clock gates opened away from the rising edges of clk_core and clk_fe", stray_opens));
      stray_opens = 0;
    end
  endfunction

  always @(negedge rst_fe_n or negedge rst_core_n) begin
    reset_fell = 1'b1;
  end

  always @(negedge rst_core_n) begin
    core_idle = 1'b1;
    core_idle_since = $realtime;
  end

  always @(posedge clk_core) begin
    core_rise = $realtime;
  end

  always @(posedge clk_fe) begin
    fe_rise = $realtime;
    accepted = sample_valid && sample_ready;
    write_reset = !rst_fe_n || !rst_core_n || reset_fell;
    reset_fell = 1'b0;
  end

  // A gate's latch holds its power-up value until its clock first falls, so the first rising edge of each clock
  // is not judged.
  always @(negedge clk_fe) begin
    sort_openings();
    write_expected = write_due && !write_reset;
    if (fe_fell && fe_opens != 0 && !write_expected) begin
      fail($sformatf("%0d clk_fe clock gates opened at an edge that writes no beat into the FIFO", fe_opens));
    end else if (fe_fell && fe_opens == 0 && write_expected) begin
      fail("no FIFO entry clock gate opened for the beat taken at the previous clk_fe edge");
    end
    fe_opens = 0;
    write_due = accepted && !fifo_clearing && !write_reset;
    fe_fell = 1'b1;
  end

  always @(negedge clk_core) begin
    sort_openings();
    if (core_idle && core_fell && core_rise - core_idle_since > 0.005 && core_opens != 0) begin
      fail($sformatf("%0d clk_core clock gates opened after a core reset and before the first window header", core_opens));
    end
    core_opens = 0;
    if (header_count != 0) begin
      core_idle = 1'b0;
    end
    core_fell = 1'b1;
  end

endmodule

bind sg13g2_slgcp_1 sagebrush_red_gate_monitor u_gate_monitor (.GCLK(GCLK));

bind sagebrush_red_tb sagebrush_red_gate_checker u_gate_checker (
  .clk_core(clk_core),
  .clk_fe(clk_fe),
  .rst_core_n(rst_core_n),
  .rst_fe_n(rst_fe_n),
  .sample_valid(sample_valid),
  .sample_ready(sample_ready),
  .fifo_clearing(fifo_clearing),
  .header_count(header_count)
);
