// Scan shift bench
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int HISTORY = 16384;

  logic         clk;
  logic         rst_n;
  logic         in_valid;
  logic [127:0] in_data;
  logic         out_ready;
  logic         rbus_in_valid;
  logic [191:0] rbus_in_data;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  wire          in_ready;
  wire          out_valid;
  wire  [274:0] out_data;
  wire          rbus_out_valid;
  wire  [191:0] rbus_out_data;
  wire  [7:0]   scan_out;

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

  // Shift clock, 25 MHz
  initial clk = 1'b0;
  always #20 clk = ~clk;

  // Bits driven into the chains, by cycle
  logic [CHAINS-1:0] driven [0:HISTORY-1];
  logic [CHAINS-1:0] seen;
  int cycle;

  // Sample scan_out and drive the next bits half a period before the rising
  // edge, so the bit driven in cycle k leaves a chain of n flops in cycle k + n
  task automatic shift(input logic [CHAINS-1:0] bits);
    @(negedge clk);
    seen = scan_out;
    scan_in = bits;
    driven[cycle] = bits;
    cycle = cycle + 1;
    if (cycle % 500 == 0) $display("scan shift: cycle %0d", cycle);
  endtask

  int scan_flops;
  int seed;
  int expected_length;
  int limit;
  int length [CHAINS];
  bit failed [CHAINS];
  int total;
  int shortest;
  int longest;
  int found;
  int pattern_start;
  int pattern_bits;
  int pattern_end;
  int compared [CHAINS];
  int differ [CHAINS];
  int unknown [CHAINS];
  int first_error [CHAINS];
  int errors;
  logic [CHAINS-1:0] bits;
  logic expected;
  int i;
  int k;

  initial begin
    if (!$value$plusargs("scan_flops=%d", scan_flops)) scan_flops = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (scan_flops < CHAINS) begin
      $display("scan shift: FAIL, %0d scan flops given, fewer than %0d chains", scan_flops, CHAINS);
      $finish;
    end
    expected_length = (scan_flops + CHAINS - 1) / CHAINS;
    limit = 2 * expected_length;
    if (4 * limit + 66 > HISTORY) begin
      $display("scan shift: FAIL, %0d scan flops exceed the bench's history of %0d cycles", scan_flops, HISTORY);
      $finish;
    end
    cycle = 0;
    errors = 0;

    // Enter shift mode and reset the block directly for three cycles
    $display("scan shift: %0d scan flops, %0d chains of up to %0d flops expected", scan_flops, CHAINS, expected_length);
    scan_en = 1'b1;
    test_mode = 1'b1;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = 128'd0;
    out_ready = 1'b1;
    rbus_in_valid = 1'b0;
    rbus_in_data = 192'd0;
    scan_in = 8'd0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // Flush zeros through chains of up to twice the expected length
    $display("scan shift: flushing zeros for %0d cycles", limit);
    repeat (limit) shift('0);

    // Shift a single one into every chain and time its arrival
    $display("scan shift: shifting a marker, at most %0d cycles", limit);
    for (i = 0; i < CHAINS; i++) begin
      length[i] = 0;
      failed[i] = 1'b0;
    end
    shift('1);
    found = 0;
    for (k = 1; k <= limit && found < CHAINS; k++) begin
      shift('0);
      for (i = 0; i < CHAINS; i++) begin
        if (length[i] == 0 && !failed[i]) begin
          if (seen[i] === 1'b1) begin
            length[i] = k;
            found++;
            $display("scan shift: chain %0d marker out after %0d cycles", i, k);
          end else if (seen[i] !== 1'b0) begin
            failed[i] = 1'b1;
            found++;
            $display("scan shift: FAIL, scan_out[%0d] is %b after %0d marker cycles", i, seen[i], k);
          end
        end
      end
    end
    for (i = 0; i < CHAINS; i++) begin
      if (length[i] == 0 && !failed[i]) begin
        failed[i] = 1'b1;
        $display("scan shift: FAIL, no marker at scan_out[%0d] within %0d cycles", i, limit);
      end
    end

    // Hold the lengths to the netlist's flop count, balanced within one flop
    total = 0;
    shortest = limit;
    longest = 0;
    for (i = 0; i < CHAINS; i++) begin
      if (!failed[i]) begin
        total += length[i];
        if (length[i] < shortest) shortest = length[i];
        if (length[i] > longest) longest = length[i];
      end
    end
    $display("scan shift: lengths %0d %0d %0d %0d %0d %0d %0d %0d, %0d flops in all",
      length[0], length[1], length[2], length[3], length[4], length[5], length[6], length[7], total);
    if (total != scan_flops) begin
      errors++;
      $display("scan shift: FAIL, chains hold %0d flops, the netlist %0d scan flops", total, scan_flops);
    end
    if (longest - shortest > 1) begin
      errors++;
      $display("scan shift: FAIL, chains are not balanced, %0d to %0d flops", shortest, longest);
    end

    // Shift a random pattern longer than any chain and flush it out
    pattern_bits = (longest > 0 ? longest : expected_length) + 64;
    $display("scan shift: shifting %0d random bits into each chain, seed %0d", pattern_bits, seed);
    pattern_start = cycle;
    pattern_end = pattern_start + pattern_bits + (longest > 0 ? longest : limit);
    for (i = 0; i < CHAINS; i++) begin
      compared[i] = 0;
      differ[i] = 0;
      unknown[i] = 0;
      first_error[i] = -1;
    end
    while (cycle < pattern_end) begin
      bits = $random(seed);
      shift(bits);
      for (i = 0; i < CHAINS; i++) begin
        k = cycle - 1 - length[i];
        if (!failed[i] && k >= pattern_start && k < pattern_start + pattern_bits) begin
          expected = driven[k][i];
          compared[i]++;
          if (seen[i] !== expected) begin
            if (seen[i] === 1'b0 || seen[i] === 1'b1) differ[i]++;
            else unknown[i]++;
            if (first_error[i] < 0) first_error[i] = k - pattern_start;
          end
        end
      end
    end

    // Report each chain
    for (i = 0; i < CHAINS; i++) begin
      if (failed[i]) begin
        errors++;
        $display("scan shift: chain %0d FAIL, length unknown", i);
      end else if (compared[i] != pattern_bits) begin
        errors++;
        $display("scan shift: chain %0d FAIL, %0d flops, %0d of %0d bits compared", i, length[i], compared[i], pattern_bits);
      end else if (differ[i] > 0 || unknown[i] > 0) begin
        errors++;
        $display("scan shift: chain %0d FAIL, %0d flops, %0d of %0d bits differ and %0d unknown, first at bit %0d",
          i, length[i], differ[i], pattern_bits, unknown[i], first_error[i]);
      end else begin
        $display("scan shift: chain %0d PASS, %0d flops, %0d of %0d bits match", i, length[i], compared[i], pattern_bits);
      end
    end

    // Report the result
    if (errors == 0) $display("scan shift: PASS, %0d chains, %0d flops, %0d shift cycles", CHAINS, total, cycle);
    else $display("scan shift: FAIL, %0d errors in %0d shift cycles", errors, cycle);
    $finish;
  end

endmodule
