// Shift through every scan chain of an iocu netlist

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 24;
  localparam int MAX_CYCLES = 4096;
  localparam real PERIOD = 10.0;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        scan_clk = 1'b0;
  logic        scan_en = 1'b1;
  logic [23:0] scan_in = '0;
  wire  [23:0] scan_out;

  iocu dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD / 2) scan_clk = ~scan_clk;

  // chain lengths, one "chain length" pair a line
  int lengths [CHAINS];
  int longest;

  initial begin
    string file_name;
    int file;
    int chain;
    int length;
    if (!$value$plusargs("chains=%s", file_name)) begin
      $fatal(1, "no +chains=FILE");
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", file_name);
    end
    foreach (lengths[i]) begin
      lengths[i] = -1;
    end
    while ($fscanf(file, "%d %d", chain, length) == 2) begin
      lengths[chain] = length;
    end
    $fclose(file);
    longest = 0;
    foreach (lengths[i]) begin
      if (lengths[i] < 1) begin
        $fatal(1, "no length for chain %0d", i);
      end
      if (lengths[i] > longest) begin
        longest = lengths[i];
      end
    end
  end

  // pattern: one 24-bit LFSR step a cycle, so every chain sees its own
  // pseudo-random sequence with both values and long and short runs
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];

  function automatic logic [CHAINS-1:0] next_pattern(logic [CHAINS-1:0] value);
    return {value[CHAINS-2:0], value[23] ^ value[22] ^ value[21] ^ value[16]};
  endfunction

  int cycles;
  int errors [CHAINS];
  int first_error [CHAINS];
  int checked [CHAINS];
  bit failed;

  // scan_en through the whole shift
  // The shift constraints declare the paths between group clocks false for
  // hold and leave the functional inputs of the scan flops untimed, which is
  // safe only while scan_en stays 1 for the whole shift.
  bit shifting = 1'b1;

  always @(scan_en or scan_clk) begin
    if (shifting) begin
      assert (scan_en === 1'b1)
      else $error("scan_en is %b during the shift; it must stay 1 until the clocks stop", scan_en);
    end
  end

  // failing input of that assertion
  // With +drop_scan_en, scan_en is low for the one scan_clk period that holds
  // the middle rising edge of the shift.
  bit drop_scan_en;

  initial begin
    logic [CHAINS-1:0] pattern;
    #1;
    cycles = 2 * longest + 16;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "chains of %0d flops need more than %0d cycles", longest, MAX_CYCLES);
    end
    pattern = 24'h9e3779;
    drop_scan_en = $test$plusargs("drop_scan_en");

    // The tester launches scan_in just after the rising edge and reads
    // scan_out just before the next one.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge scan_clk);
      #1;
      if (drop_scan_en) begin
        scan_en = (cycle != cycles / 2);
      end
      sent[cycle] = pattern;
      scan_in = pattern;
      pattern = next_pattern(pattern);
      #(PERIOD - 2);
      seen[cycle + 1] = scan_out;
    end
    @(posedge scan_clk);
    #1;
    shifting = 1'b0;

    // A bit launched in cycle t passes the lock-up latch at the falling edge,
    // enters the first flop at edge t + 1 and leaves the last at edge t + L,
    // so it is read before edge t + L + 1. Every SDFH inverts.
    failed = 0;
    foreach (lengths[chain]) begin
      errors[chain] = 0;
      first_error[chain] = -1;
      checked[chain] = 0;
      for (int cycle = lengths[chain] + 1; cycle < cycles; cycle++) begin
        logic expected;
        expected = sent[cycle - lengths[chain] - 1][chain] ^ lengths[chain][0];
        checked[chain]++;
        if (seen[cycle][chain] !== expected) begin
          errors[chain]++;
          if (first_error[chain] < 0) begin
            first_error[chain] = cycle;
          end
        end
      end
      if (errors[chain] == 0) begin
        $display("CHAIN %0d length %0d PASS (%0d bits)", chain, lengths[chain], checked[chain]);
      end else begin
        $display("CHAIN %0d length %0d FAIL (%0d of %0d bits wrong, first in cycle %0d)",
                 chain, lengths[chain], errors[chain], checked[chain], first_error[chain]);
        failed = 1;
      end
    end
    if (failed) begin
      $error("SHIFT FAIL");
    end else begin
      $display("SHIFT PASS");
    end
    $finish;
  end

endmodule
