`timescale 1ns/1ps

module sagebrush_red_xcheck;

  localparam logic [31:0] HEADER_RESTART = 32'h3C00_0000;
  localparam logic [31:0] HEADER_WINDOW = 32'hA510_0040;
  localparam int REPORT_LIMIT = 10;
  localparam int HANDSHAKE_LIMIT = 2000;

  // clocks and resets
  logic clk_core;
  logic clk_fe;
  logic rst_core_n;
  logic rst_fe_n;

  // ports
  logic sample_valid;
  logic sample_ready;
  logic [63:0] sample_data;
  logic sample_last;
  logic tap_valid;
  logic tap_ready;
  logic [31:0] tap_data;
  logic tap_first;
  logic sts_valid;
  logic sts_ready;
  logic [15:0] sts_data;
  logic sts_last;
  logic result_valid;
  logic result_ready;
  logic [31:0] result_data;
  logic result_last;
  logic scan_en;
  logic test_mode;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  // run state
  string reset_kind;
  real reset_ns;
  int failures;
  int result_words;
  logic checking;

  sagebrush_red dut (.*);

  initial begin
    clk_core = 1'b0;
    forever begin
      #3.759;
      clk_core = ~clk_core;
    end
  end

  initial begin
    clk_fe = 1'b0;
    #1.3;
    forever begin
      #4.006;
      clk_fe = ~clk_fe;
    end
  end

  task automatic fail(input string message);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("XCHECK FAIL: %0.3f ns: %s", $realtime, message);
    end
  endtask

  task automatic judge(input logic [31:0] value, input string name);
    if ($isunknown(value)) begin
      fail({name, " is unknown"});
    end
  endtask

  // outputs, judged at both edges of their own clock
  always @(clk_core) begin
    if (checking) begin
      judge(tap_ready, "tap_ready");
      judge(sts_ready, "sts_ready");
      judge(result_valid, "result_valid");
      judge(result_last, "result_last");
      judge(scan_out, "scan_out");
      if (result_valid === 1'b1) begin
        judge(result_data, "result_data (result_valid high)");
      end
    end
  end

  always @(clk_fe) begin
    if (checking) begin
      judge(sample_ready, "sample_ready");
    end
  end

  always @(posedge clk_core) begin
    if (result_valid === 1'b1 && result_ready === 1'b1) begin
      result_words++;
    end
  end

  // one tap stream word, offered between edges and held until it is taken
  task automatic send_tap(input logic [31:0] word, input string name);
    int waited;
    @(negedge clk_core);
    tap_valid = 1'b1;
    tap_first = 1'b1;
    tap_data = word;
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
    end while (tap_ready !== 1'b1 && waited < HANDSHAKE_LIMIT);
    if (tap_ready !== 1'b1) begin
      fail({name, " header was not taken"});
    end
    @(negedge clk_core);
    tap_valid = 1'b0;
    tap_first = 1'bx;
    tap_data = 'x;
  endtask

  initial begin
    failures = 0;
    result_words = 0;
    checking = 1'b0;
    if (!$value$plusargs("reset=%s", reset_kind)) begin
      reset_kind = "both";
    end
    if (reset_kind != "both" && reset_kind != "core") begin
      fail({"unknown reset kind ", reset_kind});
      $finish;
    end

    // shortest low time of each reset
    if (!$value$plusargs("reset_ns=%f", reset_ns)) begin
      reset_ns = reset_kind == "both" ? 24.1 : 8.1;
    end

    // data inputs stay unknown outside transfers
    rst_core_n = 1'b1;
    rst_fe_n = 1'b1;
    sample_valid = 1'b0;
    sample_data = 'x;
    sample_last = 1'bx;
    tap_valid = 1'b0;
    tap_data = 'x;
    tap_first = 1'bx;
    sts_valid = 1'b0;
    sts_data = 'x;
    sts_last = 1'bx;
    result_ready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 'x;

    // a simulator that starts its registers at zero would pass without proving anything
    repeat (4) begin
      @(posedge clk_core);
    end
    if (!$isunknown({tap_ready, sts_ready, result_valid, result_last, sample_ready})) begin
      fail("every output is known before the reset, so registers did not start unknown");
    end

    // reset asserted and released between edges
    @(negedge clk_core);
    #0.9;
    rst_core_n = 1'b0;
    if (reset_kind == "both") begin
      rst_fe_n = 1'b0;
    end
    fork
      begin
        #1.0;
        checking = 1'b1;
      end
      begin
        #(reset_ns);
      end
    join
    rst_core_n = 1'b1;
    rst_fe_n = 1'b1;
    repeat (200) begin
      @(posedge clk_core);
    end

    // RESTART, then a window header cut short by a second RESTART, which returns one flushed result
    send_tap(HEADER_RESTART, "first RESTART");
    repeat (50) begin
      @(posedge clk_core);
    end
    send_tap(HEADER_WINDOW, "WINDOW");
    repeat (20) begin
      @(posedge clk_core);
    end
    send_tap(HEADER_RESTART, "second RESTART");
    repeat (400) begin
      @(posedge clk_core);
    end
    if (result_words != 4) begin
      fail($sformatf("%0d result words arrived, expected the four of one flushed window", result_words));
    end

    checking = 1'b0;
    if (failures == 0) begin
      $display("XCHECK PASS: reset %s", reset_kind);
    end else begin
      $display("XCHECK FAIL: reset %s, %0d failures", reset_kind, failures);
    end
    $finish;
  end

  // watchdog
  initial begin
    #200000;
    fail("watchdog: the run did not end");
    $display("XCHECK FAIL: reset %s, %0d failures", reset_kind, failures);
    $finish;
  end

endmodule
