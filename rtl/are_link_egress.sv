module are_link_egress
  import are_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst,

  input  logic                 tx_credit,
  output logic                 tx_valid,
  output logic [FLIT_BITS-1:0] tx_flit,

  output logic                 credit,
  input  logic                 valid,
  input  logic [LANE_BITS-1:0] header,
  input  logic [FLIT_BITS-LANE_BITS-1:0] lanes
);

  // credit and valid
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      credit <= 1'b0;
      tx_valid <= 1'b0;
    end else begin
      credit <= tx_credit;
      tx_valid <= valid;
    end
  end

  // merged flit
  // the slices drive zero lanes in a slot without a sum, so no mask is needed
  always_ff @(posedge core_clk) begin
    tx_flit <= {lanes, header};
  end

endmodule
