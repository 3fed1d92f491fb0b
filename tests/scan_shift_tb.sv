// Scan shift check of a netlist

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int CYCLES = 4000;
  localparam int WINDOW = 64;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  wire desc_ready;
  wire result_valid;
  wire [95:0] result_data;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  logic sent [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];
  int lengths [CHAINS];
  int failures = 0;

  lfe dut (
    .clk(clk),
    .rst_n(1'b1),
    .desc_valid(1'b0),
    .desc_ready(desc_ready),
    .desc_data(240'd0),
    .result_valid(result_valid),
    .result_ready(1'b0),
    .result_data(result_data),
    .pclk(pclk),
    .presetn(1'b1),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(16'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Drive both clocks in phase at 25 MHz
  always #20 clk = ~clk;
  always #20 pclk = ~pclk;

  // Match a chain's output against its input delayed by each length
  function automatic int chain_length(int chain);
    for (int delay = 1; delay < CYCLES - WINDOW; delay++) begin
      bit match;
      match = 1'b1;
      for (int t = delay; t < CYCLES; t++) begin
        if (seen[chain][t] !== sent[chain][t - delay]) begin
          match = 1'b0;
          break;
        end
      end
      if (match)
        return delay;
    end
    return -1;
  endfunction

  initial begin
    int unsigned lfsr [CHAINS];
    int shortest;
    int longest;

    // Seed one pattern a chain
    for (int chain = 0; chain < CHAINS; chain++)
      lfsr[chain] = 32'h1234_5679 * (chain + 1);

    // Shift the patterns in and record the outputs
    $display("SCAN shifting %0d cycles through %0d chains", CYCLES, CHAINS);
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][t] = scan_out[chain];
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        sent[chain][t] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      if (t % 1000 == 999)
        $display("SCAN %0d cycles shifted", t + 1);
    end

    // Find each chain's length
    shortest = CYCLES;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain] = chain_length(chain);
      if (lengths[chain] < 0) begin
        $display("SCAN chain %0d: the output never follows the input", chain);
        failures++;
      end else begin
        $display("SCAN chain %0d: %0d cycles from scan_in to scan_out", chain, lengths[chain]);
        if (lengths[chain] < shortest)
          shortest = lengths[chain];
        if (lengths[chain] > longest)
          longest = lengths[chain];
      end
    end

    // Check the balance
    if (failures == 0 && longest - shortest > 1) begin
      $display("SCAN chains differ by %0d cycles, more than one", longest - shortest);
      failures++;
    end

    if (failures == 0)
      $display("SCAN PASS");
    else
      $error("SCAN FAIL: %0d problems", failures);
    $finish;
  end

endmodule
