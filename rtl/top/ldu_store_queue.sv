// =============================================================================
// ldu_store_queue.sv : store data and byte enables awaiting a bank
// =============================================================================

module ldu_store_queue #(
  parameter int DEPTH = 3
) (
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic                      write,
  input  logic [1:0]                tail,
  input  logic [255:0]              data_in,
  input  logic [31:0]               be_in,
  input  logic [1:0]                slot,
  output logic [255:0]              slot_data,
  output logic [31:0]               slot_be
);

  logic [DEPTH-1:0][255:0] data;
  logic [DEPTH-1:0][31:0]  be;
  logic [DEPTH-1:0]        gclk;

  // Entries, each written through its own gate
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    ldu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && (tail == k[1:0])),
      .test_enable (scan_en),
      .gated_clk   (gclk[k])
    );

    logic [255:0] entry_data;
    logic [31:0]  entry_be;

    always_ff @(posedge gclk[k]) begin
      entry_data <= data_in;
      entry_be   <= be_in;
    end

    assign data[k] = entry_data;
    assign be[k]   = entry_be;
  end

  // Read of the store granted in the last cycle
  always_comb begin
    slot_data = '0;
    slot_be   = '0;
    for (int k = 0; k < DEPTH; k++) begin
      if (slot == k[1:0]) begin
        slot_data = data[k];
        slot_be   = be[k];
      end
    end
  end

endmodule
