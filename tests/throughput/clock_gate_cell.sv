// Behavioural model of the kit's ICGx1 clock gate for the bench builds
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enable;

  always_latch begin
    if (!CLK)
      enable <= ENA | SE;
  end

  assign GCLK = CLK & enable;

endmodule
