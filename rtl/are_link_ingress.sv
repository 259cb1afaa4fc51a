module are_link_ingress
  import are_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst,
  input  logic                 scan_en,

  input  logic                 cfg_enable,

  input  logic                 rx_valid,
  input  logic [FLIT_BITS-1:0] rx_flit,
  output logic                 ready,
  output logic                 rx_credit,
  output logic                 rx_hold,

  output logic                 flit_valid,
  output logic [FLIT_BITS-1:0] flit,
  input  logic                 decide_credit,
  input  logic                 decide_hold
);

  localparam int GROUP_BITS = 4 * LANE_BITS;
  localparam int GROUPS = (FLIT_BITS - LANE_BITS) / GROUP_BITS;

  logic take;
  logic header_clk;
  logic [GROUPS-1:0] group_clk;

  // ready
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ready <= 1'b0;
    end else begin
      ready <= cfg_enable;
    end
  end

  // a flit presented while ready is low is ignored
  assign take = rx_valid && ready;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= take;
    end
  end

  // header register
  are_clock_gate u_header_gate (
    .clk(core_clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    flit[LANE_BITS-1:0] <= rx_flit[LANE_BITS-1:0];
  end

  // lane registers, one gate per slice group
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    are_clock_gate u_gate (
      .clk(core_clk),
      .enable(take),
      .test_enable(scan_en),
      .gated_clk(group_clk[g])
    );

    always_ff @(posedge group_clk[g]) begin
      flit[GROUP_BITS*g+LANE_BITS +: GROUP_BITS] <= rx_flit[GROUP_BITS*g+LANE_BITS +: GROUP_BITS];
    end
  end

  // response
  // the decision arrives late in the cycle, so only the synchronous reset
  // stands in front of these flops
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      rx_credit <= 1'b0;
      rx_hold <= 1'b0;
    end else begin
      rx_credit <= decide_credit;
      rx_hold <= decide_hold;
    end
  end

endmodule
