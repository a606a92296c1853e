`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int WINDOW = 64;
  localparam int MAXIMUM_CYCLES = 8192;
  localparam real PERIOD = 10.0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // shift at 10 ns, pclk in phase with clk
  `DUT dut (
    .clk       (clk),
`ifdef APB_CLOCK
    .pclk      (clk),
    .presetn   (1'b1),
`endif
    .rst_n     (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  int length [CHAINS];
  bit pattern [CHAINS][MAXIMUM_CYCLES];
  logic [15:0] lfsr [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int cycles;
  int failures;
  int value;
  string name;

  initial begin
    cycles = 0;
    for (int k = 0; k < CHAINS; k++) begin
      name = $sformatf("length%0d=%%d", k);
      if (!$value$plusargs(name, value) || value <= 0) begin
        $display("SCAN SHIFT FAIL: no length for chain %0d", k);
        $finish;
      end
      length[k] = value;
      if (length[k] + WINDOW > cycles) begin
        cycles = length[k] + WINDOW;
      end
      // Each chain takes 64 bits of its own LFSR sequence and zeros after
      // them. A repeating pattern such as 0011 would hide a length error of a
      // multiple of its period, and the quiet tail keeps the run short.
      lfsr[k] = 16'hace1 ^ (16'(k) << 8);
      compared[k] = 0;
      mismatches[k] = 0;
    end
    if (cycles > MAXIMUM_CYCLES) begin
      $display("SCAN SHIFT FAIL: %0d cycles exceed the testbench's %0d", cycles, MAXIMUM_CYCLES);
      $finish;
    end

    // After n rising edges, scan_out[k] holds the bit shifted in at edge
    // n - length, inverted once by each QN flop on the way.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int k = 0; k < CHAINS; k++) begin
        pattern[k][cycle] = cycle < WINDOW ? lfsr[k][0] : 1'b0;
        scan_in[k] = pattern[k][cycle];
        lfsr[k] = {lfsr[k][0] ^ lfsr[k][2] ^ lfsr[k][3] ^ lfsr[k][5], lfsr[k][15:1]};
      end
      #(PERIOD / 4);
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= length[k]) begin
          compared[k]++;
          if (scan_out[k] !== (pattern[k][cycle - length[k]] ^ length[k][0])) begin
            mismatches[k]++;
            if (mismatches[k] <= 3) begin
              $display("chain %0d, cycle %0d: scan_out %b, expected %b", k, cycle, scan_out[k], pattern[k][cycle - length[k]] ^ length[k][0]);
            end
          end
        end
      end
      #(PERIOD / 4) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
    end

    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches", k, length[k], compared[k], mismatches[k]);
      if (mismatches[k] > 0) begin
        failures++;
      end
    end
    if (failures > 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, cycles);
    end
    $finish;
  end

endmodule
