module are_axi_regs (
  input  logic        reg_clk,
  input  logic        reg_rst,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  // only the low two bytes hold writable fields
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        irq,

  output logic        staged_enable,
  output logic [5:0]  staged_tile,
  output logic [1:0]  staged_epoch,
  output logic [8:0]  staged_lines,
  output logic        apply,
  output logic [7:0]  err_clear,

  input  logic        cfg_enable,
  input  logic [5:0]  cfg_tile,
  input  logic [1:0]  cfg_epoch,
  input  logic [8:0]  cfg_lines,
  input  logic        status_idle,
  input  logic        status_barrier,
  input  logic        status_quiet,
  input  logic        link0_ready,
  input  logic        link1_ready,
  input  logic [7:0]  err_status,
  input  logic [31:0] drop_count,
  input  logic [31:0] accept_count0,
  input  logic [31:0] accept_count1,
  input  logic [31:0] park_count,
  input  logic [31:0] hold_count,
  input  logic [31:0] result_count
);

  // register offsets, in words
  localparam logic [3:0] REG_CTRL = 4'h0;
  localparam logic [3:0] REG_TILE = 4'h1;
  localparam logic [3:0] REG_EPOCH = 4'h2;
  localparam logic [3:0] REG_LINES = 4'h3;
  localparam logic [3:0] REG_APPLY = 4'h4;
  localparam logic [3:0] REG_APPLIED = 4'h5;
  localparam logic [3:0] REG_STATUS = 4'h6;
  localparam logic [3:0] REG_ERR_STATUS = 4'h7;
  localparam logic [3:0] REG_IRQ_ENABLE = 4'h8;
  localparam logic [3:0] REG_DROP_COUNT = 4'h9;
  localparam logic [3:0] REG_ACCEPT_COUNT0 = 4'hA;
  localparam logic [3:0] REG_ACCEPT_COUNT1 = 4'hB;
  localparam logic [3:0] REG_PARK_COUNT = 4'hC;
  localparam logic [3:0] REG_HOLD_COUNT = 4'hD;
  localparam logic [3:0] REG_RESULT_COUNT = 4'hE;

  logic        write_ready;
  logic        write_taken;
  logic        read_ready;
  logic        read_taken;
  logic [11:0] write_address;
  logic [8:0]  write_data;
  logic [1:0]  write_strobe;
  logic [11:0] read_address;
  logic [7:0]  irq_enable;

  logic [3:0]  write_index;
  logic        write_error;
  logic        write_byte0;
  logic        write_byte1;
  logic [3:0]  read_index;
  logic        read_error;
  logic [31:0] read_value;

  // handshake
  // the valid and ready inputs go straight into the output registers,
  // because a slave with registered outputs must see them on the handshake edge
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      write_ready <= 1'b0;
      write_taken <= 1'b0;
      axi_bvalid <= 1'b0;
      read_ready <= 1'b0;
      read_taken <= 1'b0;
      axi_rvalid <= 1'b0;
    end else begin
      write_ready <= axi_awvalid && axi_wvalid && !write_ready && !write_taken && !axi_bvalid;
      write_taken <= axi_awvalid && axi_wvalid && write_ready;
      axi_bvalid <= write_taken || (axi_bvalid && !axi_bready);
      read_ready <= axi_arvalid && !read_ready && !read_taken && !axi_rvalid;
      read_taken <= axi_arvalid && read_ready;
      axi_rvalid <= read_taken || (axi_rvalid && !axi_rready);
    end
  end

  assign axi_awready = write_ready;
  assign axi_wready = write_ready;
  assign axi_arready = read_ready;

  // address and data pin registers
  always_ff @(posedge reg_clk) begin
    write_address <= axi_awaddr;
    write_data <= axi_wdata[8:0];
    write_strobe <= axi_wstrb[1:0];
    read_address <= axi_araddr;
  end

  // write decode
  assign write_index = write_address[5:2];
  assign write_error = (write_address[11:6] != 6'd0) || (write_address[1:0] != 2'd0) || (write_index == 4'hF);
  assign write_byte0 = write_taken && !write_error && write_strobe[0];
  assign write_byte1 = write_taken && !write_error && write_strobe[1];

  always_ff @(posedge reg_clk) begin
    if (write_taken) begin
      axi_bresp <= {write_error, 1'b0};
    end
  end

  // staged configuration
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      staged_enable <= 1'b0;
      staged_tile <= '0;
      staged_epoch <= '0;
      staged_lines <= '0;
      irq_enable <= '0;
    end else begin
      if (write_byte0 && write_index == REG_CTRL) begin
        staged_enable <= write_data[0];
      end
      if (write_byte0 && write_index == REG_TILE) begin
        staged_tile <= write_data[5:0];
      end
      if (write_byte0 && write_index == REG_EPOCH) begin
        staged_epoch <= write_data[1:0];
      end
      if (write_byte0 && write_index == REG_LINES) begin
        staged_lines[7:0] <= write_data[7:0];
      end
      if (write_byte1 && write_index == REG_LINES) begin
        staged_lines[8] <= write_data[8];
      end
      if (write_byte0 && write_index == REG_IRQ_ENABLE) begin
        irq_enable <= write_data[7:0];
      end
    end
  end

  // strobes to the core domain, one reg_clk cycle long
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      apply <= 1'b0;
      err_clear <= '0;
    end else begin
      apply <= write_byte0 && write_index == REG_APPLY && write_data[0];
      err_clear <= (write_byte0 && write_index == REG_ERR_STATUS) ? write_data[7:0] : 8'd0;
    end
  end

  // read mux
  assign read_index = read_address[5:2];
  assign read_error = (read_address[11:6] != 6'd0) || (read_address[1:0] != 2'd0) || (read_index == 4'hF);

  always_comb begin
    read_value = '0;
    case (read_index)
      REG_CTRL: read_value[0] = staged_enable;
      REG_TILE: read_value[5:0] = staged_tile;
      REG_EPOCH: read_value[1:0] = staged_epoch;
      REG_LINES: read_value[8:0] = staged_lines;
      REG_APPLIED: read_value = {cfg_enable, 6'd0, cfg_lines, 6'd0, cfg_epoch, 2'd0, cfg_tile};
      REG_STATUS: read_value[4:0] = {status_quiet, link1_ready, link0_ready, status_barrier, status_idle};
      REG_ERR_STATUS: read_value[7:0] = err_status;
      REG_IRQ_ENABLE: read_value[7:0] = irq_enable;
      REG_DROP_COUNT: read_value = drop_count;
      REG_ACCEPT_COUNT0: read_value = accept_count0;
      REG_ACCEPT_COUNT1: read_value = accept_count1;
      REG_PARK_COUNT: read_value = park_count;
      REG_HOLD_COUNT: read_value = hold_count;
      REG_RESULT_COUNT: read_value = result_count;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (read_taken) begin
      axi_rdata <= read_error ? 32'd0 : read_value;
      axi_rresp <= {read_error, 1'b0};
    end
  end

  // interrupt
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      irq <= 1'b0;
    end else begin
      irq <= (err_status & irq_enable) != 8'd0;
    end
  end

endmodule
