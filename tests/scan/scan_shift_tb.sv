// Scan shift testbench for the laid-out netlist of ackee_dir
`timescale 1ns/1ps

module scan_shift_tb;
  import ackee_pkg::*;

  // Chain lengths, polarities and shift clocks, traced from the netlist
  `include "chains.svh"

  localparam int CHECK_BITS = 128;
  localparam real CLK_NS = 5.0;
  localparam real CLK_REG_NS = 5.0;

  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Shift clocks at 200 MHz from separate tester channels
  always #(CLK_NS / 2) clk = ~clk;
  initial begin
    #1.3;
    forever #(CLK_REG_NS / 2) clk_reg = ~clk_reg;
  end

  ackee_dir dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .clk_reg         (clk_reg),
    .rst_reg_n       (1'b1),
    .host_req_valid  (1'b0),
    .host_req_hdr    ('0),
    .host_req_ready  (),
    .host_rwd_ready  (),
    .dram_req_valid  (),
    .dram_req_hdr    (),
    .dram_req_ready  (1'b0),
    .dev_req_valid   (1'b0),
    .dev_req_hdr     ('0),
    .dev_req_ready   (),
    .dev_gnt_valid   (),
    .dev_gnt_tag     (),
    .snp0_valid      (),
    .snp0_msg        (),
    .snp0_credit     (1'b0),
    .snp1_valid      (),
    .snp1_msg        (),
    .snp1_credit     (1'b0),
    .snp2_valid      (),
    .snp2_msg        (),
    .snp2_credit     (1'b0),
    .snp3_valid      (),
    .snp3_msg        (),
    .snp3_credit     (1'b0),
    .rsp0_valid      (1'b0),
    .rsp0_msg        ('0),
    .rsp1_valid      (1'b0),
    .rsp1_msg        ('0),
    .rsp2_valid      (1'b0),
    .rsp2_msg        ('0),
    .rsp3_valid      (1'b0),
    .rsp3_msg        ('0),
    .reg_req         (1'b0),
    .reg_we          (1'b0),
    .reg_addr        ('0),
    .reg_wdata       ('0),
    .reg_ack         (),
    .reg_rdata       (),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  bit pattern [CHAINS][CHECK_BITS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];

  // Shift every chain of one clock. scan_in changes at the falling edge, and
  // scan_out is compared there too, after the rising edge has shifted. After
  // rising edge n a chain of length L shows bit n - L + 1 of its pattern.
  task automatic shift(input bit on_clk_reg);
    int cycles = 0;
    foreach (LENGTH[chain]) begin
      if (ON_CLK_REG[chain] == on_clk_reg && LENGTH[chain] + CHECK_BITS > cycles)
        cycles = LENGTH[chain] + CHECK_BITS;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (on_clk_reg) @(negedge clk_reg);
      else @(negedge clk);
      foreach (LENGTH[chain]) begin
        int bit_index;
        logic expected;
        if (ON_CLK_REG[chain] != on_clk_reg) continue;
        bit_index = cycle - LENGTH[chain] + 1;
        if (bit_index >= 0 && bit_index < CHECK_BITS) begin
          expected = pattern[chain][bit_index] ^ INVERTED[chain];
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] == 0) first_wrong[chain] = bit_index;
            wrong[chain]++;
          end
        end
        scan_in[chain] = cycle + 1 < CHECK_BITS ? pattern[chain][cycle + 1] : 1'b0;
      end
    end
  endtask

  initial begin
    automatic int passed = 0;
    automatic int failed = 0;

    foreach (pattern[chain, position]) pattern[chain][position] = $urandom_range(1);
    foreach (LENGTH[chain]) scan_in[chain] = pattern[chain][0];

    fork
      shift(1'b0);
      shift(1'b1);
    join

    foreach (LENGTH[chain]) begin
      automatic string clock = ON_CLK_REG[chain] ? "clk_reg" : "clk";
      if (wrong[chain] == 0) begin
        $display("chain %0d %s length %0d inverted %0d: PASS", chain, clock, LENGTH[chain],
                 INVERTED[chain]);
        passed++;
      end else begin
        $display("chain %0d %s length %0d inverted %0d: FAIL, %0d of %0d bits wrong from bit %0d",
                 chain, clock, LENGTH[chain], INVERTED[chain], wrong[chain], CHECK_BITS,
                 first_wrong[chain]);
        failed++;
      end
    end
    $display("scan shift: %0d passed, %0d failed", passed, failed);
    if (failed == 0) $display("SCAN SHIFT PASS");
    else $error("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
