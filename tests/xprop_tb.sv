// Four-state check of the control outputs after reset

`timescale 1ns/1ps

module xprop_tb;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic desc_valid = 1'b0;
  logic [239:0] desc_data = '0;
  logic result_ready = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;

  wire desc_ready;
  wire result_valid;
  wire [95:0] result_data;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [7:0] scan_out;

  int unsigned checked_cycles = 0;
  int unsigned unknown_cycles = 0;
  bit skip_reset = 1'b0;

  lfe dut (
    .clk(clk),
    .rst_n(rst_n),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #6.4 clk = ~clk;
  always #10.0 pclk = ~pclk;

  // count unknown control outputs once the reset has acted
  task automatic check_controls(input string where);
    logic [3:0] controls;
    controls = {desc_ready, result_valid, apb_pready, apb_pslverr};
    checked_cycles++;
    if ($isunknown(controls)) begin
      unknown_cycles++;
      if (unknown_cycles <= 5)
        $display("XPROP unknown control output at %0t (%s): desc_ready=%b result_valid=%b apb_pready=%b apb_pslverr=%b",
                 $time, where, desc_ready, result_valid, apb_pready, apb_pslverr);
    end
  endtask

  task automatic apb_read(input logic [15:0] address);
    @(posedge pclk);
    apb_paddr <= address;
    apb_pwrite <= 1'b0;
    apb_psel <= 1'b1;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do @(posedge pclk); while (apb_pready !== 1'b1 && checked_cycles < 20000);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    $display("XPROP read 0x%04h gave 0x%08h, pslverr %b", address, apb_prdata, apb_pslverr);
  endtask

  // stop a run that hangs
  initial begin
    #200us;
    $error("XPROP FAIL watchdog expired at %0t", $time);
    $finish;
  end

  initial begin
    skip_reset = $test$plusargs("skip_reset");

    // hold or skip both resets
    if (skip_reset) begin
      $display("XPROP starting without a reset");
      rst_n = 1'b1;
      presetn = 1'b1;
    end
    repeat (8) @(posedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("XPROP resets released at %0t", $time);

    // check every core cycle through the table clear
    fork
      begin
        repeat (800) begin
          @(posedge clk);
          #1 check_controls("clear");
        end
      end
    join

    // check through one APB read and one descriptor
    fork
      apb_read(16'h0000);
      begin
        repeat (200) begin
          @(posedge clk);
          #1 check_controls("traffic");
        end
      end
      begin
        @(posedge clk);
        desc_data <= {32'h00000100, 32'h0, 48'h0000_0000_0001, 48'h0000_0000_0002, 16'h0005, 16'h0, 48'h1};
        desc_valid <= 1'b1;
        do @(posedge clk); while (desc_ready !== 1'b1 && checked_cycles < 2000);
        desc_valid <= 1'b0;
      end
    join

    $display("XPROP checked %0d cycles, %0d with an unknown control output", checked_cycles, unknown_cycles);
    if (unknown_cycles == 0 && checked_cycles >= 1000)
      $display("XPROP PASS");
    else
      $error("XPROP FAIL");
    $finish;
  end

endmodule
