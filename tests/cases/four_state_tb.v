// Four-state reset bench
`timescale 1ns/10ps

module four_state_tb;

  reg          clk;
  reg          rst_n;
  reg          in_valid;
  reg  [127:0] in_data;
  reg          out_ready;
  reg          rbus_in_valid;
  reg  [191:0] rbus_in_data;
  reg          scan_en;
  reg          test_mode;
  reg  [7:0]   scan_in;
  wire         in_ready;
  wire         out_valid;
  wire [274:0] out_data;
  wire         rbus_out_valid;
  wire [191:0] rbus_out_data;
  wire [7:0]   scan_out;

  witham_bts dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .in_ready       (in_ready),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_ready      (out_ready),
    .rbus_in_valid  (rbus_in_valid),
    .rbus_in_data   (rbus_in_data),
    .rbus_out_valid (rbus_out_valid),
    .rbus_out_data  (rbus_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clock, 10 ns, rising at 5 ns
  initial clk = 1'b0;
  always #5 clk = ~clk;

  // Count rising edges from the first one at which rst_n is sampled low
  integer cycle;
  initial cycle = -3;
  always @(posedge clk) cycle <= cycle + 1;

  // Report an unknown output, the first few times for each
  integer errors;
  integer reported;
  initial begin
    errors = 0;
    reported = 0;
  end

  task unknown;
    input [8*16-1:0] name;
    begin
      errors = errors + 1;
      if (reported < 10) begin
        $display("four-state: FAIL %0s is unknown after edge A%0d", name, cycle);
        reported = reported + 1;
      end
    end
  endtask

  // Sample the outputs between edges
  reg check_control;
  reg check_rbus;
  reg check_scan;
  integer samples;
  initial begin
    check_control = 1'b0;
    check_rbus = 1'b0;
    check_scan = 1'b0;
    samples = 0;
  end

  always @(negedge clk) begin
    if (check_control) begin
      samples = samples + 1;
      if (^in_ready === 1'bx) unknown("in_ready");
      if (^out_valid === 1'bx) unknown("out_valid");
    end
    if (check_rbus) begin
      if (^rbus_out_valid === 1'bx) unknown("rbus_out_valid");
    end
    if (check_scan) begin
      if (^scan_out === 1'bx) unknown("scan_out");
    end
  end

  // Wait for a rising edge and drive inputs 2 ns after it
  task step;
    begin
      @(posedge clk);
      #2;
    end
  endtask

  integer shift_cycles;
  integer ready_cycle;
  integer reply_cycle;
  integer i;

  initial begin
    if (!$value$plusargs("shift_cycles=%d", shift_cycles)) shift_cycles = 1;
    rst_n = 1'bx;
    in_valid = 1'bx;
    in_data = {128{1'bx}};
    out_ready = 1'bx;
    rbus_in_valid = 1'bx;
    rbus_in_data = {192{1'bx}};
    scan_en = 1'bx;
    test_mode = 1'bx;
    scan_in = 8'bx;

    // Run two cycles from an unknown state
    $display("four-state: two cycles with every input and register unknown");
    step;
    step;

    // Assert reset for three cycles and drive every input but the return bus
    $display("four-state: reset low for three cycles, A0 to A2");
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = 128'd0;
    out_ready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'd0;
    step;
    step;
    check_control = 1'b1;
    step;
    rst_n = 1'b1;

    // Make the return bus known five cycles after release
    repeat (5) step;
    $display("four-state: rbus_in_valid known before E5");
    rbus_in_valid = 1'b0;
    rbus_in_data = 192'd0;
    step;
    step;
    check_rbus = 1'b1;

    // Wait out the clearing sweep with return bus traffic
    ready_cycle = -1;
    for (i = 0; i < 600 && ready_cycle < 0; i = i + 1) begin
      if (in_ready === 1'b1) ready_cycle = cycle;
      rbus_in_valid = $random;
      rbus_in_data = {6{$random}};
      step;
    end
    if (ready_cycle < 0) $display("four-state: note in_ready did not rise within 600 cycles");
    else $display("four-state: in_ready high after edge E%0d", ready_cycle - 3);

    // Send a STATUS packet and take its reply under random ready
    in_valid = 1'b1;
    in_data = {1'b1, 3'd2, 124'd0};
    for (i = 0; i < 20 && in_valid; i = i + 1) begin
      @(posedge clk);
      if (in_ready === 1'b1) begin
        #2;
        in_valid = 1'b0;
      end else begin
        #2;
      end
    end
    reply_cycle = -1;
    for (i = 0; i < 100; i = i + 1) begin
      if (out_valid === 1'b1 && out_ready === 1'b1 && reply_cycle < 0) reply_cycle = cycle;
      out_ready = $random;
      rbus_in_valid = $random;
      step;
    end
    if (reply_cycle < 0) $display("four-state: note no status reply within 100 cycles");
    else $display("four-state: status reply transferred at A%0d", reply_cycle + 1);

    // Shift known bits through every chain
    check_control = 1'b0;
    check_rbus = 1'b0;
    out_ready = 1'b1;
    scan_en = 1'b1;
    $display("four-state: shifting for %0d cycles", shift_cycles);
    repeat (shift_cycles) step;
    check_scan = 1'b1;
    repeat (16) step;

    if (errors == 0 && samples > 0) $display("four-state: PASS, %0d samples of the control outputs", samples);
    else $display("four-state: FAIL, %0d unknown samples", errors);
    $finish;
  end

endmodule
