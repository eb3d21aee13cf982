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
  input  logic [1:0]                head,
  output logic [255:0]              head_data,
  output logic [31:0]               head_be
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

  // Head read
  always_comb begin
    head_data = '0;
    head_be   = '0;
    for (int k = 0; k < DEPTH; k++) begin
      if (head == k[1:0]) begin
        head_data = data[k];
        head_be   = be[k];
      end
    end
  end

endmodule
