module are_top
  import are_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 reg_clk,
  input  logic                 core_rst_n,
  input  logic                 reg_rst_n,

  input  logic                 link0_rx_valid,
  input  logic [FLIT_BITS-1:0] link0_rx_flit,
  output logic                 link0_ready,
  output logic                 link0_rx_credit,
  output logic                 link0_rx_hold,
  output logic                 link0_tx_valid,
  output logic [FLIT_BITS-1:0] link0_tx_flit,
  input  logic                 link0_tx_credit,

  input  logic                 link1_rx_valid,
  input  logic [FLIT_BITS-1:0] link1_rx_flit,
  output logic                 link1_ready,
  output logic                 link1_rx_credit,
  output logic                 link1_rx_hold,
  output logic                 link1_tx_valid,
  output logic [FLIT_BITS-1:0] link1_tx_flit,
  input  logic                 link1_tx_credit,

  input  logic                 barrier_arrive,
  output logic                 barrier_done,

  input  logic                 axi_awvalid,
  output logic                 axi_awready,
  input  logic [11:0]          axi_awaddr,
  input  logic                 axi_wvalid,
  output logic                 axi_wready,
  input  logic [31:0]          axi_wdata,
  input  logic [3:0]           axi_wstrb,
  output logic                 axi_bvalid,
  input  logic                 axi_bready,
  output logic [1:0]           axi_bresp,
  input  logic                 axi_arvalid,
  output logic                 axi_arready,
  input  logic [11:0]          axi_araddr,
  output logic                 axi_rvalid,
  input  logic                 axi_rready,
  output logic [31:0]          axi_rdata,
  output logic [1:0]           axi_rresp,
  output logic                 irq,

  input  logic                 scan_en,
  input  logic                 test_mode,
  // chains 11 to 15 belong to the top and are stitched by the scan flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]          scan_out
);

  localparam int LANES_BITS = FLIT_BITS - LANE_BITS;

  logic core_rst;
  logic core_rst_q;
  logic reg_rst;
  logic reg_rst_q;

  logic                  rx0_valid;
  logic [FLIT_BITS-1:0]  rx0_flit;
  logic                  rx0_credit;
  logic                  rx0_hold;
  logic                  rx1_valid;
  logic [FLIT_BITS-1:0]  rx1_flit;
  logic                  rx1_credit;
  logic                  rx1_hold;
  logic                  tx0_credit;
  logic                  tx0_valid;
  logic [LANE_BITS-1:0]  tx0_hdr;
  logic [LANES_BITS-1:0] tx0_lanes;
  logic                  tx1_credit;
  logic                  tx1_valid;
  logic [LANE_BITS-1:0]  tx1_hdr;
  logic [LANES_BITS-1:0] tx1_lanes;
  logic                  arrive;
  logic                  done;

  logic                  cmd0_valid;
  logic                  cmd0_drain;
  logic [2:0]            cmd0_opsel;
  logic [LINE_BITS-1:0]  cmd0_line;
  logic                  cmd0_egress;
  logic [1:0]            cmd0_delay;
  logic                  cmd0_owed;
  logic                  cmd1_valid;
  logic                  cmd1_drain;
  logic [2:0]            cmd1_opsel;
  logic [LINE_BITS-1:0]  cmd1_line;
  logic                  cmd1_egress;
  logic [1:0]            cmd1_delay;
  logic                  cmd1_owed;
  logic                  park_valid;
  logic                  park_link;
  logic [ENTRY_BITS-1:0] park_entry;
  logic [ENTRY_BITS-1:0] drain_entry;

  logic                  cfg_enable;
  logic [5:0]            cfg_tile;
  logic [1:0]            cfg_epoch;
  logic [8:0]            cfg_lines;
  logic                  staged_enable;
  logic [5:0]            staged_tile;
  logic [1:0]            staged_epoch;
  logic [8:0]            staged_lines;
  logic                  apply;
  logic [7:0]            err_clear;

  logic [7:0]            ev_drop;
  logic [1:0]            ev_drops;
  logic [1:0]            ev_holds;
  logic                  ev_accept0;
  logic                  ev_accept1;
  logic                  ev_park;
  logic [1:0]            ev_result;
  logic                  st_idle;
  logic                  st_barrier;
  logic                  st_quiet;
  logic                  status_idle;
  logic                  status_barrier;
  logic                  status_quiet;
  logic [7:0]            err_status;
  logic [31:0]           drop_count;
  logic [31:0]           accept_count0;
  logic [31:0]           accept_count1;
  logic [31:0]           park_count;
  logic [31:0]           hold_count;
  logic [31:0]           result_count;

  // resets
  are_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .test_mode(test_mode),
    .reset_n(core_rst_n),
    .reset(core_rst)
  );

  are_reset_sync u_reg_reset_sync (
    .clk(reg_clk),
    .test_mode(test_mode),
    .reset_n(reg_rst_n),
    .reset(reg_rst)
  );

  // registered once more, as in the partitions, so every level resets on one edge
  always_ff @(posedge core_clk) begin
    core_rst_q <= core_rst;
  end

  always_ff @(posedge reg_clk) begin
    reg_rst_q <= reg_rst;
  end

  // links
  are_link_ingress u_link0_ingress (
    .core_clk(core_clk),
    .core_rst(core_rst_q),
    .scan_en(scan_en),
    .cfg_enable(cfg_enable),
    .rx_valid(link0_rx_valid),
    .rx_flit(link0_rx_flit),
    .ready(link0_ready),
    .rx_credit(link0_rx_credit),
    .rx_hold(link0_rx_hold),
    .flit_valid(rx0_valid),
    .flit(rx0_flit),
    .decide_credit(rx0_credit),
    .decide_hold(rx0_hold)
  );

  are_link_egress u_link0_egress (
    .core_clk(core_clk),
    .core_rst(core_rst_q),
    .tx_credit(link0_tx_credit),
    .tx_valid(link0_tx_valid),
    .tx_flit(link0_tx_flit),
    .credit(tx0_credit),
    .valid(tx0_valid),
    .header(tx0_hdr),
    .lanes(tx0_lanes)
  );

  are_link_ingress u_link1_ingress (
    .core_clk(core_clk),
    .core_rst(core_rst_q),
    .scan_en(scan_en),
    .cfg_enable(cfg_enable),
    .rx_valid(link1_rx_valid),
    .rx_flit(link1_rx_flit),
    .ready(link1_ready),
    .rx_credit(link1_rx_credit),
    .rx_hold(link1_rx_hold),
    .flit_valid(rx1_valid),
    .flit(rx1_flit),
    .decide_credit(rx1_credit),
    .decide_hold(rx1_hold)
  );

  are_link_egress u_link1_egress (
    .core_clk(core_clk),
    .core_rst(core_rst_q),
    .tx_credit(link1_tx_credit),
    .tx_valid(link1_tx_valid),
    .tx_flit(link1_tx_flit),
    .credit(tx1_credit),
    .valid(tx1_valid),
    .header(tx1_hdr),
    .lanes(tx1_lanes)
  );

  // barrier sideband
  always_ff @(posedge core_clk) begin
    if (core_rst_q) begin
      arrive <= 1'b0;
      barrier_done <= 1'b0;
    end else begin
      arrive <= barrier_arrive;
      barrier_done <= done;
    end
  end

  // partitions
  are_sequencer u_sequencer (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[2:0]),
    .scan_out(scan_out[2:0]),
    .rx0_valid(rx0_valid),
    .rx0_hdr(rx0_flit[LANE_BITS-1:0]),
    .rx1_valid(rx1_valid),
    .rx1_hdr(rx1_flit[LANE_BITS-1:0]),
    .rx0_credit(rx0_credit),
    .rx0_hold(rx0_hold),
    .rx1_credit(rx1_credit),
    .rx1_hold(rx1_hold),
    .cfg_enable(cfg_enable),
    .cfg_tile(cfg_tile),
    .cfg_epoch(cfg_epoch),
    .cfg_lines(cfg_lines),
    .tx0_credit(tx0_credit),
    .tx1_credit(tx1_credit),
    .barrier_arrive(arrive),
    .barrier_done(done),
    .cmd0_valid(cmd0_valid),
    .cmd0_drain(cmd0_drain),
    .cmd0_opsel(cmd0_opsel),
    .cmd0_line(cmd0_line),
    .cmd0_egress(cmd0_egress),
    .cmd0_delay(cmd0_delay),
    .cmd0_owed(cmd0_owed),
    .cmd1_valid(cmd1_valid),
    .cmd1_drain(cmd1_drain),
    .cmd1_opsel(cmd1_opsel),
    .cmd1_line(cmd1_line),
    .cmd1_egress(cmd1_egress),
    .cmd1_delay(cmd1_delay),
    .cmd1_owed(cmd1_owed),
    .park_valid(park_valid),
    .park_link(park_link),
    .park_entry(park_entry),
    .drain_entry(drain_entry),
    .tx0_valid(tx0_valid),
    .tx0_hdr(tx0_hdr),
    .tx1_valid(tx1_valid),
    .tx1_hdr(tx1_hdr),
    .ev_drop(ev_drop),
    .ev_drops(ev_drops),
    .ev_holds(ev_holds),
    .ev_accept0(ev_accept0),
    .ev_accept1(ev_accept1),
    .ev_park(ev_park),
    .ev_result(ev_result),
    .st_idle(st_idle),
    .st_barrier(st_barrier),
    .st_quiet(st_quiet)
  );

  are_slice u_slice0 (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[4:3]),
    .scan_out(scan_out[4:3]),
    .rx0_lanes(rx0_flit[159:32]),
    .rx1_lanes(rx1_flit[159:32]),
    .cmd0_valid(cmd0_valid),
    .cmd0_drain(cmd0_drain),
    .cmd0_opsel(cmd0_opsel),
    .cmd0_line(cmd0_line),
    .cmd0_egress(cmd0_egress),
    .cmd0_delay(cmd0_delay),
    .cmd0_owed(cmd0_owed),
    .cmd1_valid(cmd1_valid),
    .cmd1_drain(cmd1_drain),
    .cmd1_opsel(cmd1_opsel),
    .cmd1_line(cmd1_line),
    .cmd1_egress(cmd1_egress),
    .cmd1_delay(cmd1_delay),
    .cmd1_owed(cmd1_owed),
    .park_valid(park_valid),
    .park_link(park_link),
    .park_entry(park_entry),
    .drain_entry(drain_entry),
    .tx0_lanes(tx0_lanes[127:0]),
    .tx1_lanes(tx1_lanes[127:0])
  );

  are_slice u_slice1 (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[6:5]),
    .scan_out(scan_out[6:5]),
    .rx0_lanes(rx0_flit[287:160]),
    .rx1_lanes(rx1_flit[287:160]),
    .cmd0_valid(cmd0_valid),
    .cmd0_drain(cmd0_drain),
    .cmd0_opsel(cmd0_opsel),
    .cmd0_line(cmd0_line),
    .cmd0_egress(cmd0_egress),
    .cmd0_delay(cmd0_delay),
    .cmd0_owed(cmd0_owed),
    .cmd1_valid(cmd1_valid),
    .cmd1_drain(cmd1_drain),
    .cmd1_opsel(cmd1_opsel),
    .cmd1_line(cmd1_line),
    .cmd1_egress(cmd1_egress),
    .cmd1_delay(cmd1_delay),
    .cmd1_owed(cmd1_owed),
    .park_valid(park_valid),
    .park_link(park_link),
    .park_entry(park_entry),
    .drain_entry(drain_entry),
    .tx0_lanes(tx0_lanes[255:128]),
    .tx1_lanes(tx1_lanes[255:128])
  );

  are_slice u_slice2 (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[8:7]),
    .scan_out(scan_out[8:7]),
    .rx0_lanes(rx0_flit[415:288]),
    .rx1_lanes(rx1_flit[415:288]),
    .cmd0_valid(cmd0_valid),
    .cmd0_drain(cmd0_drain),
    .cmd0_opsel(cmd0_opsel),
    .cmd0_line(cmd0_line),
    .cmd0_egress(cmd0_egress),
    .cmd0_delay(cmd0_delay),
    .cmd0_owed(cmd0_owed),
    .cmd1_valid(cmd1_valid),
    .cmd1_drain(cmd1_drain),
    .cmd1_opsel(cmd1_opsel),
    .cmd1_line(cmd1_line),
    .cmd1_egress(cmd1_egress),
    .cmd1_delay(cmd1_delay),
    .cmd1_owed(cmd1_owed),
    .park_valid(park_valid),
    .park_link(park_link),
    .park_entry(park_entry),
    .drain_entry(drain_entry),
    .tx0_lanes(tx0_lanes[383:256]),
    .tx1_lanes(tx1_lanes[383:256])
  );

  are_slice u_slice3 (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[10:9]),
    .scan_out(scan_out[10:9]),
    .rx0_lanes(rx0_flit[543:416]),
    .rx1_lanes(rx1_flit[543:416]),
    .cmd0_valid(cmd0_valid),
    .cmd0_drain(cmd0_drain),
    .cmd0_opsel(cmd0_opsel),
    .cmd0_line(cmd0_line),
    .cmd0_egress(cmd0_egress),
    .cmd0_delay(cmd0_delay),
    .cmd0_owed(cmd0_owed),
    .cmd1_valid(cmd1_valid),
    .cmd1_drain(cmd1_drain),
    .cmd1_opsel(cmd1_opsel),
    .cmd1_line(cmd1_line),
    .cmd1_egress(cmd1_egress),
    .cmd1_delay(cmd1_delay),
    .cmd1_owed(cmd1_owed),
    .park_valid(park_valid),
    .park_link(park_link),
    .park_entry(park_entry),
    .drain_entry(drain_entry),
    .tx0_lanes(tx0_lanes[511:384]),
    .tx1_lanes(tx1_lanes[511:384])
  );

  assign scan_out[15:11] = 5'd0;

  // register port
  are_axi_regs u_axi_regs (
    .reg_clk(reg_clk),
    .reg_rst(reg_rst_q),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .irq(irq),
    .staged_enable(staged_enable),
    .staged_tile(staged_tile),
    .staged_epoch(staged_epoch),
    .staged_lines(staged_lines),
    .apply(apply),
    .err_clear(err_clear),
    .cfg_enable(cfg_enable),
    .cfg_tile(cfg_tile),
    .cfg_epoch(cfg_epoch),
    .cfg_lines(cfg_lines),
    .status_idle(status_idle),
    .status_barrier(status_barrier),
    .status_quiet(status_quiet),
    .link0_ready(link0_ready),
    .link1_ready(link1_ready),
    .err_status(err_status),
    .drop_count(drop_count),
    .accept_count0(accept_count0),
    .accept_count1(accept_count1),
    .park_count(park_count),
    .hold_count(hold_count),
    .result_count(result_count)
  );

  are_core_regs u_core_regs (
    .core_clk(core_clk),
    .core_rst(core_rst_q),
    .reg_rst(reg_rst_q),
    .apply(apply),
    .staged_enable(staged_enable),
    .staged_tile(staged_tile),
    .staged_epoch(staged_epoch),
    .staged_lines(staged_lines),
    .err_clear(err_clear),
    .ev_drop(ev_drop),
    .ev_drops(ev_drops),
    .ev_holds(ev_holds),
    .ev_accept0(ev_accept0),
    .ev_accept1(ev_accept1),
    .ev_park(ev_park),
    .ev_result(ev_result),
    .st_idle(st_idle),
    .st_barrier(st_barrier),
    .st_quiet(st_quiet),
    .cfg_enable(cfg_enable),
    .cfg_tile(cfg_tile),
    .cfg_epoch(cfg_epoch),
    .cfg_lines(cfg_lines),
    .status_idle(status_idle),
    .status_barrier(status_barrier),
    .status_quiet(status_quiet),
    .err_status(err_status),
    .drop_count(drop_count),
    .accept_count0(accept_count0),
    .accept_count1(accept_count1),
    .park_count(park_count),
    .hold_count(hold_count),
    .result_count(result_count)
  );

endmodule
