// Netlist for the sensor view check: flops drive sel and capture code and valid
module sensor_probe (
  input         clk,
  input  [3:0]  sel_in,
  output [11:0] code_q,
  output        valid_q
);
  wire [3:0]  sel;
  wire [11:0] code;
  wire        valid;

  DFFHQNx1_ASAP7_75t_R u_sel0 (.CLK(clk), .D(sel_in[0]), .QN(sel[0]));
  DFFHQNx1_ASAP7_75t_R u_sel1 (.CLK(clk), .D(sel_in[1]), .QN(sel[1]));
  DFFHQNx1_ASAP7_75t_R u_sel2 (.CLK(clk), .D(sel_in[2]), .QN(sel[2]));
  DFFHQNx1_ASAP7_75t_R u_sel3 (.CLK(clk), .D(sel_in[3]), .QN(sel[3]));

  thermal_sensor u_sensor (.clk(clk), .sel(sel), .code(code), .valid(valid));

  DFFHQNx1_ASAP7_75t_R u_code0 (.CLK(clk), .D(code[0]), .QN(code_q[0]));
  DFFHQNx1_ASAP7_75t_R u_code1 (.CLK(clk), .D(code[1]), .QN(code_q[1]));
  DFFHQNx1_ASAP7_75t_R u_code2 (.CLK(clk), .D(code[2]), .QN(code_q[2]));
  DFFHQNx1_ASAP7_75t_R u_code3 (.CLK(clk), .D(code[3]), .QN(code_q[3]));
  DFFHQNx1_ASAP7_75t_R u_code4 (.CLK(clk), .D(code[4]), .QN(code_q[4]));
  DFFHQNx1_ASAP7_75t_R u_code5 (.CLK(clk), .D(code[5]), .QN(code_q[5]));
  DFFHQNx1_ASAP7_75t_R u_code6 (.CLK(clk), .D(code[6]), .QN(code_q[6]));
  DFFHQNx1_ASAP7_75t_R u_code7 (.CLK(clk), .D(code[7]), .QN(code_q[7]));
  DFFHQNx1_ASAP7_75t_R u_code8 (.CLK(clk), .D(code[8]), .QN(code_q[8]));
  DFFHQNx1_ASAP7_75t_R u_code9 (.CLK(clk), .D(code[9]), .QN(code_q[9]));
  DFFHQNx1_ASAP7_75t_R u_code10 (.CLK(clk), .D(code[10]), .QN(code_q[10]));
  DFFHQNx1_ASAP7_75t_R u_code11 (.CLK(clk), .D(code[11]), .QN(code_q[11]));
  DFFHQNx1_ASAP7_75t_R u_valid (.CLK(clk), .D(valid), .QN(valid_q));
endmodule
