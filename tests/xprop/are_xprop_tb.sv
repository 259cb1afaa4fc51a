`timescale 1ns/1ps

module are_xprop_tb;

  logic core_clk = 0;
  logic reg_clk = 0;
  logic core_rst_n = 0;
  logic reg_rst_n = 0;
  logic link0_rx_valid = 0;
  logic link1_rx_valid = 0;
  logic [543:0] link0_rx_flit = '0;
  logic [543:0] link1_rx_flit = '0;
  logic link0_ready;
  logic link1_ready;
  logic link0_rx_credit;
  logic link1_rx_credit;
  logic link0_rx_hold;
  logic link1_rx_hold;
  logic link0_tx_valid;
  logic link1_tx_valid;
  logic [543:0] link0_tx_flit;
  logic [543:0] link1_tx_flit;
  logic link0_tx_credit = 0;
  logic link1_tx_credit = 0;
  logic barrier_arrive = 0;
  logic barrier_done;
  logic axi_awvalid = 0;
  logic axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic axi_wvalid = 0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 1;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 0;
  logic axi_arready;
  logic [11:0] axi_araddr = '0;
  logic axi_rvalid;
  logic axi_rready = 1;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic irq;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  are_top dut (.*);

  // handshake and status outputs, known in every cycle after reset
  wire [20:0] control = {link0_ready, link1_ready, link0_rx_credit, link1_rx_credit, link0_rx_hold,
                         link1_rx_hold, link0_tx_valid, link1_tx_valid, barrier_done, axi_awready, axi_wready,
                         axi_bvalid, axi_arready, axi_rvalid, irq, 6'b0};
  string control_name [21] = '{"link0_ready", "link1_ready", "link0_rx_credit", "link1_rx_credit",
                               "link0_rx_hold", "link1_rx_hold", "link0_tx_valid", "link1_tx_valid",
                               "barrier_done", "axi_awready", "axi_wready", "axi_bvalid", "axi_arready",
                               "axi_rvalid", "irq", "", "", "", "", "", ""};

  int errors = 0;
  int checked = 0;
  int qualified = 0;
  bit checking = 0;

  always #0.533333 core_clk = ~core_clk;

  always @(posedge core_clk) begin
    reg_clk <= ~reg_clk;
  end

  function automatic void report(input string what);
    errors++;
    if (errors < 8) begin
      $display("XPROP FAIL at %0t: %s", $time, what);
    end
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      checked++;
      for (int i = 0; i < 15; i++) begin
        if (control[20 - i] !== 1'b0 && control[20 - i] !== 1'b1) begin
          report($sformatf("%s is %b", control_name[i], control[20 - i]));
        end
      end
      // data is checked only while its valid is high
      if (link0_tx_valid === 1'b1) begin
        qualified++;
        if ($isunknown(link0_tx_flit)) begin
          report("link0_tx_flit unknown with link0_tx_valid high");
        end
      end
      if (link1_tx_valid === 1'b1) begin
        qualified++;
        if ($isunknown(link1_tx_flit)) begin
          report("link1_tx_flit unknown with link1_tx_valid high");
        end
      end
      if (axi_bvalid === 1'b1) begin
        qualified++;
        if ($isunknown(axi_bresp)) begin
          report("axi_bresp unknown with axi_bvalid high");
        end
      end
      if (axi_rvalid === 1'b1) begin
        qualified++;
        // Icarus 13 reports a concatenation of known values as unknown, so each
        // part is tested alone
        if ($isunknown(axi_rresp) || $isunknown(axi_rdata)) begin
          report("axi_rdata or axi_rresp unknown with axi_rvalid high");
        end
      end
    end
  end

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data);
    @(posedge reg_clk);
    axi_awaddr <= addr;
    axi_wdata <= data;
    axi_wstrb <= 4'hf;
    axi_awvalid <= 1;
    axi_wvalid <= 1;
    repeat (30) begin
      @(posedge reg_clk);
      if (axi_awready === 1'b1) begin
        break;
      end
    end
    axi_awvalid <= 0;
    axi_wvalid <= 0;
    repeat (4) @(posedge reg_clk);
  endtask

  // outputs are defined from the fifth edge of each domain's clock in reset
  initial begin
    repeat (11) @(posedge core_clk);
    checking = 1;
    repeat (3) @(posedge core_clk);
    #0.3;
    core_rst_n = 1;
    reg_rst_n = 1;
    repeat (48) @(posedge core_clk);

    // bring the links up, then one load
    axi_write(12'h004, 32'd45);
    axi_write(12'h008, 32'd1);
    axi_write(12'h00c, 32'd64);
    axi_write(12'h000, 32'd1);
    axi_write(12'h010, 32'd1);
    repeat (40) @(posedge core_clk);
    if (link0_ready !== 1'b1) begin
      errors++;
      $display("XPROP FAIL: link 0 not ready after APPLY");
    end
    @(posedge core_clk);
    link0_rx_valid <= 1;
    link0_rx_flit <= {512'h3f800000, 1'b0, 2'd1, 6'd45, 6'd45, 8'd3, 1'b0, 3'd0, 3'd1};
    if ($test$plusargs("plant_x")) begin
      link1_rx_valid <= 1'bx;
    end
    @(posedge core_clk);
    link0_rx_valid <= 0;
    link1_rx_valid <= 0;
    repeat (30) @(posedge core_clk);
    axi_araddr <= 12'h018;
    axi_arvalid <= 1;
    repeat (4) @(posedge reg_clk);
    axi_arvalid <= 0;
    repeat (20) @(posedge core_clk);

    if (errors == 0 && checked > 100 && qualified > 3) begin
      $display("XPROP PASS: %0d cycles, %0d valid data beats, 0 unknown values", checked, qualified);
    end else begin
      $display("XPROP FAIL: %0d cycles checked, %0d valid data beats, %0d unknown values", checked, qualified,
               errors);
    end
    $finish;
  end

endmodule
