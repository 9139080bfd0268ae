// Behavioural model of the thermal sensor. A change of sel starts a conversion
// of the new channel, and every CONVERT_CYCLES clocks valid is high for one
// cycle with the channel's code, 1536 + 33 * channel.
module thermal_sensor (
  input             clk,
  input      [3:0]  sel,
  output reg [11:0] code,
  output reg        valid
);

  localparam [4:0] CONVERT_CYCLES = 5'd24;

  reg [3:0] channel;
  reg [4:0] count;

  // The case inequality also restarts from an unknown channel, so the model
  // leaves an unknown start state without a reset pin.
  always @(posedge clk) begin
    valid <= 1'b0;
    if (sel !== channel) begin
      channel <= sel;
      count <= CONVERT_CYCLES - 5'd1;
    end else if (count == 5'd0) begin
      valid <= 1'b1;
      code <= 12'd1536 + 12'd33 * {8'd0, channel};
      count <= CONVERT_CYCLES - 5'd1;
    end else begin
      count <= count - 5'd1;
    end
  end

endmodule
