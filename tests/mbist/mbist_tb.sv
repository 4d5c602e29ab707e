`timescale 1ns/1ps

module mbist_tb;

  localparam real CORE_PERIOD = 8.4175;
  localparam real IN_QUARTER  = 20.8333 / 4.0;
  localparam real RESET_NS    = 400.0;
  localparam real RUN_LIMIT_NS  = 400000.0;
  localparam real EXIT_LIMIT_NS = 20000.0;
  localparam bit [3:0] IR_MBIST_CTRL   = 4'b1000;
  localparam bit [3:0] IR_MBIST_STATUS = 4'b1001;

  // PORTS
  logic        core_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        tck = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  wire         tdo;
  logic        in_clk = 1'b0;
  logic [11:0] in_data = 12'h000;
  wire         out_clk;
  wire  [7:0]  out_symbol;
  wire         out_valid;
  wire         out_sync;
  wire  [3:0]  scan_out;

  konya_dfe dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .tck        (tck),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .in_clk     (in_clk),
    .in_data    (in_data),
    .out_clk    (out_clk),
    .out_symbol (out_symbol),
    .out_valid  (out_valid),
    .out_sync   (out_sync),
    .scan_in    (4'h0),
    .scan_out   (scan_out)
  );

  // DELAYS FROM THE DATABASE
  // mbist_annotate.vh holds one $sdf_annotate call for each instance.
  initial begin : annotate
    int calls;
    calls = 0;
    `include "mbist_annotate.vh"
    $display("MBIST annotated %0d instances", calls);
  end

  // ANNOTATION PROBE
  // mbist_probe.vh names one flip-flop, and its measured clock-to-Q delay is
  // printed for the script to compare with the SDF.
  `include "mbist_probe.vh"
  realtime probe_edge = -1.0;
  bit probe_done = 1'b0;
  always @(posedge probe_clk)
    probe_edge = $realtime;
  always @(probe_q)
    if (!probe_done && probe_edge >= 0.0 && $realtime > 2.0 * RESET_NS && $realtime - probe_edge < CORE_PERIOD) begin
      probe_done = 1'b1;
      $display("MBIST probe %s %s %0.4f ns", probe_q ? "rise" : "fall", PROBE_NAME, $realtime - probe_edge);
    end

  // CLOCKS
  initial
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial
    forever begin
      #50 tck = 1'b1;
      #50 tck = 1'b0;
    end

  // IDLE BUS SLOTS
  // Every slot is an idle slot with an empty configuration payload, so the
  // write sides see a running bus clock and acknowledge the MBIST hold.
  initial
    forever
      for (int edge_index = 0; edge_index < 4; edge_index++) begin
        in_data = edge_index == 0 ? 12'h400 : 12'h000;
        #(IN_QUARTER);
        in_clk = ~in_clk;
        #(IN_QUARTER);
      end

  // TAP ACCESS
  // Every step is driven right after a falling edge of tck and returns at the
  // next one. The sampled tdo is kept in tdo_sampled, because Icarus does not
  // pass a task output into a bit of an automatic variable.
  logic tdo_sampled;

  task automatic tap_step(input bit mode, input bit data);
    tms = mode;
    tdi = data;
    @(posedge tck);
    tdo_sampled = tdo;
    @(negedge tck);
    #1;
  endtask

  task automatic tap_idle(input int count);
    for (int i = 0; i < count; i++)
      tap_step(1'b0, 1'b0);
  endtask

  task automatic tap_ir(input bit [3:0] code);
    logic [3:0] captured;
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i]);
      captured[i] = tdo_sampled;
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    if (captured !== 4'b0101)
      stop_fail($sformatf("Capture-IR gave %b", captured));
  endtask

  task automatic tap_dr(input int length, input bit [31:0] data, output logic [31:0] captured);
    captured = 32'h0;
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data[i]);
      captured[i] = tdo_sampled;
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  task automatic mbist_write(input bit run);
    logic [31:0] captured;
    tap_ir(IR_MBIST_CTRL);
    tap_dr(1, {31'h0, run}, captured);
  endtask

  task automatic mbist_wait(input int bit_index, input bit level, input real limit_ns, output logic [31:0] status);
    real deadline;
    deadline = $realtime + limit_ns;
    forever begin
      tap_ir(IR_MBIST_STATUS);
      tap_dr(11, 32'h0, status);
      if (status[bit_index] === level)
        break;
      if ($realtime > deadline)
        stop_fail($sformatf("MBIST_STATUS bit %0d never reached %0d (status %03h)", bit_index, level, status[10:0]));
      tap_idle(100);
    end
  endtask

  task automatic stop_fail(input string message);
    $display("MBIST FAIL at %0.1f ns: %s", $realtime, message);
    $finish;
  endtask

  // MARCH RUN
  initial begin : main
    logic [31:0] status;
    realtime started;

    #1 rst_n = 1'b0;
    #(RESET_NS);
    tms = 1'b1;
    rst_n = 1'b1;

    // the TAP reset synchronizer holds the TAP for two tck edges
    @(negedge tck);
    #1;
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);

    started = $realtime;
    mbist_write(1'b1);
    mbist_wait(0, 1'b1, RUN_LIMIT_NS, status);
    $display("MBIST status %03h after %0.0f core cycles", status[10:0], ($realtime - started) / CORE_PERIOD);
    mbist_write(1'b0);
    mbist_wait(1, 1'b0, EXIT_LIMIT_NS, status);
    $display("MBIST exit status %03h at %0.1f ns", status[10:0], $realtime);
    $display("MBIST finished");
    $finish;
  end

  initial begin
    #(RESET_NS + RUN_LIMIT_NS + 2.0 * EXIT_LIMIT_NS);
    stop_fail("watchdog");
  end

  initial
    forever begin
      #20000;
      $display("MBIST at %0.0f us", $realtime / 1000.0);
      $fflush();
    end

endmodule
