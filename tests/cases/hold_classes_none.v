// Two scan flops and a buffer on the scan link, with no hold-repair cell.
module hold_classes_none (clk, scan_en, scan_in, d, scan_out);
 input clk;
 input scan_en;
 input scan_in;
 input d;
 output scan_out;

 wire q0;
 wire q0_buffered;
 wire q1;

 SDFHx1_ASAP7_75t_R first (.CLK(clk),
    .QN(q0),
    .D(d),
    .SE(scan_en),
    .SI(scan_in));
 BUFx2_ASAP7_75t_R link (.A(q0),
    .Y(q0_buffered));
 SDFHx1_ASAP7_75t_R second (.CLK(clk),
    .QN(q1),
    .D(q0),
    .SE(scan_en),
    .SI(q0_buffered));
 assign scan_out = q1;
endmodule
