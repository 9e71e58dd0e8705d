// simulation model of the ASAP7 integrated clock gate, for Verilator benches
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

// the SLVT gates that the clock stage puts in place of the one above
module ICGx2_ASAP7_75t_SL (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  ICGx1_ASAP7_75t_L u_gate (.CLK, .ENA, .SE, .GCLK);

endmodule

module ICGx5_ASAP7_75t_SL (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  ICGx1_ASAP7_75t_L u_gate (.CLK, .ENA, .SE, .GCLK);

endmodule
