// the gate is modelled as always open. both revisions feed their root gate
// from band_ctrl's gate_enable, which the miter asserts equal, so their gated
// flops would hold in the same cycles
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule
