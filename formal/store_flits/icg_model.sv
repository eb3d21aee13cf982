// =============================================================================
// icg_model.sv : model of the kit's integrated clock gate for the proofs
// =============================================================================
// The enable (ENA or SE) is caught by a latch that is open while CLK is low,
// and GCLK is CLK and-ed with it, as the cell's Liberty function gives.

module ICGx2_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_q;

  always_latch begin
    if (!CLK) begin
      open_q = ENA || SE;
    end
  end

  assign GCLK = CLK && open_q;

endmodule
