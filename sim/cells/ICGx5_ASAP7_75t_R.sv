// Behavioural model of the kit's integrated clock gate ICGx5 for simulation: the
// same latch_posedge_precontrol function as ICGx1, with a stronger output
module ICGx5_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
