// Scan shift through every chain of a stitched netlist, with scan_en held at 1
`timescale 1ns / 1ps

module hos_scan_tb;

  `include "scan_level.svh"

  localparam int EXTRA = 64;
  localparam int SNAPSHOTS = 8;

  int longest;
  int shifts;
  bit pattern[CHAINS][];
  int stage_failures = 0;
  int output_failures = 0;
  int stages_checked = 0;
  int outputs_checked = 0;
  int snapshot_cycle;

  // Stage p holds the bit shifted in p + 1 edges earlier, inverted once per stage before it, and drives its
  // inverse on QN. A lockup latch behind stage p is open while the clock is low, so it shows the same value.
  task automatic check_stage(int chain, int position, logic value, string pin = "QN");
    logic expected = pattern[chain][snapshot_cycle - 1 - position] ^ ((position + 1) % 2 == 1);
    stages_checked++;
    if (value !== expected) begin
      stage_failures++;
      if (stage_failures <= 20)
        $error("scan: after %0d shifts: chain %0d stage %0d %s is %b, expected %b", snapshot_cycle, chain, position, pin,
               value, expected);
    end
  endtask

  task automatic check_stages();
    `include "scan_stages.svh"
  endtask

  initial begin
    longest = 0;
    foreach (LENGTHS[chain])
      if (LENGTHS[chain] > longest)
        longest = LENGTHS[chain];
    shifts = longest + EXTRA;
    foreach (pattern[chain]) begin
      pattern[chain] = new[shifts];
      for (int k = 0; k < shifts; k++)
        pattern[chain][k] = $urandom_range(1);
    end

    // Input k goes in before edge k + 1. Output k is read before that input is applied, after k edges, and
    // equals input k - L through L inverting stages.
    for (int k = 0; k < shifts; k++) begin
      #5.0;
      for (int chain = 0; chain < CHAINS; chain++)
        if (k >= LENGTHS[chain]) begin
          automatic logic expected = pattern[chain][k - LENGTHS[chain]] ^ (LENGTHS[chain] % 2 == 1);
          outputs_checked++;
          if (chain_out[chain] !== expected) begin
            output_failures++;
            if (output_failures <= 20)
              $error("scan: shift %0d: chain %0d of %0d stages gives %b, expected %b", k, chain, LENGTHS[chain],
                     chain_out[chain], expected);
          end
        end
      if (k >= shifts - SNAPSHOTS) begin
        snapshot_cycle = k;
        check_stages();
      end
      for (int chain = 0; chain < CHAINS; chain++)
        chain_in[chain] = pattern[chain][k];
      #5.0 shift_clock = 1'b1;
      #5.0 shift_clock = 1'b0;
    end

    $display("RESULT scan: %0d chains, longest %0d stages, %0d shifts: %0d output bits and %0d stage values checked, %0d and %0d wrong",
             CHAINS, longest, shifts, outputs_checked, stages_checked, output_failures, stage_failures);
    if (output_failures != 0 || stage_failures != 0)
      $fatal(1, "SCAN FAIL");
    $display("SCAN PASS");
    $finish;
  end

endmodule
