// =============================================================================
// ldu_request_data.sv : bank write data select
// =============================================================================

module ldu_request_data (
  input  logic [3:0]          store,
  input  logic [255:0]        store_data,
  input  logic [31:0]         store_be,
  input  logic [3:0][255:0]   inst_data,
  output logic [3:0][255:0]   req_wdata,
  output logic [3:0][31:0]    req_be
);

  // Stores take their bytes from the store queue, installs write every byte
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      req_wdata[b] = store[b] ? store_data : inst_data[b];
      req_be[b]    = store[b] ? store_be   : 32'hFFFF_FFFF;
    end
  end

endmodule
