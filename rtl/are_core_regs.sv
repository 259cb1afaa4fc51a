module are_core_regs
  import are_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        reg_rst,

  input  logic        apply,
  input  logic        staged_enable,
  input  logic [5:0]  staged_tile,
  input  logic [1:0]  staged_epoch,
  input  logic [8:0]  staged_lines,
  input  logic [7:0]  err_clear,

  input  logic [7:0]  ev_drop,
  input  logic [1:0]  ev_drops,
  input  logic [1:0]  ev_holds,
  input  logic        ev_accept0,
  input  logic        ev_accept1,
  input  logic        ev_park,
  input  logic [1:0]  ev_result,
  input  logic        st_idle,
  input  logic        st_barrier,
  input  logic        st_quiet,

  output logic        cfg_enable,
  output logic [5:0]  cfg_tile,
  output logic [1:0]  cfg_epoch,
  output logic [8:0]  cfg_lines,

  output logic        status_idle,
  output logic        status_barrier,
  output logic        status_quiet,
  output logic [7:0]  err_status,
  output logic [31:0] drop_count,
  output logic [31:0] accept_count0,
  output logic [31:0] accept_count1,
  output logic [31:0] park_count,
  output logic [31:0] hold_count,
  output logic [31:0] result_count
);

  localparam logic [8:0] MAX_LINES = 9'(LINES);

  logic       strobe;
  logic       strobe_seen;
  logic       first;
  logic       apply_now;
  logic [7:0] clear_now;
  logic [8:0] lines_taken;

  logic [7:0] drop_q;
  logic [1:0] drops_q;
  logic [1:0] holds_q;
  logic       accept0_q;
  logic       accept1_q;
  logic       park_q;
  logic [1:0] result_q;
  logic [32:0] drop_sum;

  // a register-side strobe lasts two core cycles, so only its first cycle acts
  // the register port leaves at least one idle reg_clk cycle between strobes
  assign strobe = apply || (err_clear != 8'd0);

  // no reset, so that a strobe standing over a core reset release is not
  // taken as a new one
  always_ff @(posedge core_clk) begin
    strobe_seen <= strobe;
  end

  assign first = strobe && !strobe_seen && !reg_rst;
  assign apply_now = apply && first;
  assign clear_now = err_clear & {8{first}};

  // applied configuration
  assign lines_taken = (staged_lines > MAX_LINES) ? MAX_LINES : staged_lines;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cfg_enable <= 1'b0;
      cfg_tile <= '0;
      cfg_epoch <= '0;
      cfg_lines <= '0;
    end else if (apply_now) begin
      cfg_enable <= staged_enable;
      cfg_tile <= staged_tile;
      cfg_epoch <= staged_epoch;
      cfg_lines <= lines_taken;
    end
  end

  // sequencer events and status
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      drop_q <= '0;
      drops_q <= '0;
      holds_q <= '0;
      accept0_q <= 1'b0;
      accept1_q <= 1'b0;
      park_q <= 1'b0;
      result_q <= '0;
      status_idle <= 1'b0;
      status_barrier <= 1'b0;
      status_quiet <= 1'b0;
    end else begin
      drop_q <= ev_drop;
      drops_q <= ev_drops;
      holds_q <= ev_holds;
      accept0_q <= ev_accept0;
      accept1_q <= ev_accept1;
      park_q <= ev_park;
      result_q <= ev_result;
      status_idle <= st_idle;
      status_barrier <= st_barrier;
      status_quiet <= st_quiet;
    end
  end

  // sticky errors; a flag raised in the cycle of its clear stays set
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      err_status <= '0;
    end else begin
      err_status <= (err_status & ~clear_now) | drop_q;
    end
  end

  // counters
  assign drop_sum = {1'b0, drop_count} + {31'd0, drops_q};

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      drop_count <= '0;
      accept_count0 <= '0;
      accept_count1 <= '0;
      park_count <= '0;
      hold_count <= '0;
      result_count <= '0;
    end else begin
      drop_count <= drop_sum[32] ? '1 : drop_sum[31:0];
      accept_count0 <= accept_count0 + {31'd0, accept0_q};
      accept_count1 <= accept_count1 + {31'd0, accept1_q};
      park_count <= park_count + {31'd0, park_q};
      hold_count <= hold_count + {30'd0, holds_q};
      result_count <= result_count + {30'd0, result_q};
    end
  end

endmodule
