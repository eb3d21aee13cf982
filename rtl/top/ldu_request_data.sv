// =============================================================================
// ldu_request_data.sv : A1 write data and byte enables per bank
// =============================================================================

module ldu_request_data (
  input  logic                clk,
  input  logic                scan_en,
  input  logic [3:0]          load,
  input  logic [3:0]          from_store,
  input  logic [255:0]        store_data,
  input  logic [31:0]         store_be,
  input  logic [3:0][255:0]   inst_data,
  output logic [3:0][255:0]   req_wdata,
  output logic [3:0][31:0]    req_be
);

  logic [3:0] gclk;

  // Loaded only when a read half is granted, from the store queue head or
  // from the install word; an install enables every byte.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    ldu_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[b]),
      .test_enable (scan_en),
      .gated_clk   (gclk[b])
    );

    logic [255:0] bank_wdata;
    logic [31:0]  bank_be;

    always_ff @(posedge gclk[b]) begin
      bank_wdata <= from_store[b] ? store_data : inst_data[b];
      bank_be    <= from_store[b] ? store_be   : 32'hFFFF_FFFF;
    end

    assign req_wdata[b] = bank_wdata;
    assign req_be[b]    = bank_be;
  end

endmodule
