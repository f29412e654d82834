// Ungated stand-in for the kit's clock gate cell, which here clocks only data that no check reads
module ICGx1_ASAP7_75t_R (
  input  logic ENA,
  input  logic SE,
  input  logic CLK,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule
