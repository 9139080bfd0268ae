// Four-state reset testbench: control outputs known after the minimum resets
`timescale 1ns/1ps

module reset_x_tb;
  import ackee_pkg::*;

  localparam real CLK_NS = 1.0;
  localparam real CLK_REG_NS = 10.0;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int REG_RESET_CYCLES = 4;

  // Checked from the end of both resets for longer than the initialization
  // walk (about 260 clk cycles), so the readies are seen to rise as well
  localparam int CHECK_CYCLES = 600;

  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_n = 1'b0;
  logic rst_reg_n = 1'b0;

  always #(CLK_NS / 2) clk = ~clk;
  initial begin
    #0.37;
    forever #(CLK_REG_NS / 2) clk_reg = ~clk_reg;
  end

  logic host_req_ready;
  logic host_rwd_ready;
  logic dram_req_valid;
  logic dev_req_ready;
  logic dev_gnt_valid;
  logic snp0_valid;
  logic snp1_valid;
  logic snp2_valid;
  logic snp3_valid;
  logic reg_ack;
  logic [16:0] scan_out;

  // Idle inputs: no request, no response, no credit, mission mode
  ackee_dir dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .clk_reg         (clk_reg),
    .rst_reg_n       (rst_reg_n),
    .host_req_valid  (1'b0),
    .host_req_hdr    ('0),
    .host_req_ready  (host_req_ready),
    .host_rwd_ready  (host_rwd_ready),
    .dram_req_valid  (dram_req_valid),
    .dram_req_hdr    (),
    .dram_req_ready  (1'b0),
    .dev_req_valid   (1'b0),
    .dev_req_hdr     ('0),
    .dev_req_ready   (dev_req_ready),
    .dev_gnt_valid   (dev_gnt_valid),
    .dev_gnt_tag     (),
    .snp0_valid      (snp0_valid),
    .snp0_msg        (),
    .snp0_credit     (1'b0),
    .snp1_valid      (snp1_valid),
    .snp1_msg        (),
    .snp1_credit     (1'b0),
    .snp2_valid      (snp2_valid),
    .snp2_msg        (),
    .snp2_credit     (1'b0),
    .snp3_valid      (snp3_valid),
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
    .reg_ack         (reg_ack),
    .reg_rdata       (),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  // Control outputs under check
  localparam int CONTROLS = 10;
  localparam string NAMES [CONTROLS] = '{"host_req_ready", "host_rwd_ready", "dram_req_valid",
    "dev_req_ready", "dev_gnt_valid", "snp0_valid", "snp1_valid", "snp2_valid", "snp3_valid",
    "reg_ack"};
  wire [CONTROLS-1:0] controls = {reg_ack, snp3_valid, snp2_valid, snp1_valid, snp0_valid,
    dev_gnt_valid, dev_req_ready, dram_req_valid, host_rwd_ready, host_req_ready};

  // Both resets from time zero, each for its minimum length
  realtime core_release;
  realtime reg_release;
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #0.1 rst_n = 1'b1;
    core_release = $realtime;
  end
  initial begin
    repeat (REG_RESET_CYCLES) @(posedge clk_reg);
    #0.1 rst_reg_n = 1'b1;
    reg_release = $realtime;
  end

  // A two-state run would pass without proving anything, so the registers
  // behind the outputs must be seen unknown before the first clock edge.
  int start_unknown;
  initial begin
    #0.1 start_unknown = $countbits(controls, 'x);
  end

  int unknown [CONTROLS];
  int first_unknown [CONTROLS];
  int ready_cycle = -1;

  initial begin
    automatic int failed = 0;

    wait (rst_n && rst_reg_n);
    $display("resets released: rst_n at %0.2f ns, rst_reg_n at %0.2f ns", core_release, reg_release);
    if (start_unknown == 0) begin
      $display("no control output was unknown at the start, so the run is not four-state: FAIL");
      failed++;
    end else begin
      $display("%0d of %0d control outputs unknown at the start", start_unknown, CONTROLS);
    end
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index])) begin
          if (unknown[index] == 0) first_unknown[index] = cycle;
          unknown[index]++;
        end
      end
      if (ready_cycle < 0 && host_req_ready === 1'b1) ready_cycle = cycle;
    end

    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown[index] == 0) begin
        $display("%s known for %0d cycles: PASS", NAMES[index], CHECK_CYCLES);
      end else begin
        $display("%s X or Z in %0d of %0d cycles from cycle %0d: FAIL", NAMES[index],
                 unknown[index], CHECK_CYCLES, first_unknown[index]);
        failed++;
      end
    end
    $display("scan_out not checked, %0d of 17 bits unknown (no mission-mode function)",
             $countbits(scan_out, 'x, 'z));
    if (ready_cycle < 0) begin
      $display("host_req_ready never 1 in the window, so the core did not come up: FAIL");
      failed++;
    end else begin
      $display("host_req_ready first high %0d cycles after both resets", ready_cycle);
    end
    $display("reset x: %0d passed, %0d failed", CONTROLS + 2 - failed, failed);
    if (failed == 0) $display("RESET X PASS");
    else $error("RESET X FAIL");
    $finish;
  end

endmodule
