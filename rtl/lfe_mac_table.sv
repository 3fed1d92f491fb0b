// MAC bucket memories

module lfe_mac_table (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         lookup_enable,
  input  logic [8:0]   lookup_bucket,
  output logic [255:0] lookup_data,
  input  logic         port0_enable,
  input  logic         port0_write,
  input  logic [3:0]   port0_way_mask,
  input  logic [8:0]   port0_bucket,
  input  logic [255:0] port0_write_data,
  output logic [255:0] port0_read_data
);

  logic same_bucket_write;
  logic lookup_pending;

  // Detect a write to the bucket being looked up
  assign same_bucket_write = port0_enable && port0_write && lookup_enable && port0_bucket == lookup_bucket;

  // Mark a lookup in flight
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      lookup_pending <= 1'b0;
    end else begin
      lookup_pending <= lookup_enable;
    end
  end

  // Connect each macro
  for (genvar m = 0; m < 8; m++) begin : g_macro
    logic        macro_port0_enable;
    logic        bypass_next;
    logic        bypass;
    logic        read_pending;
    logic [31:0] port0_raw;
    logic [31:0] port1_raw;
    logic [31:0] write_copy;
    logic [31:0] lookup_word;
    logic [31:0] port0_word;
    logic        copy_clock;
    logic        lookup_clock;
    logic        port0_clock;

    assign macro_port0_enable = port0_enable && port0_way_mask[m / 2];
    assign bypass_next = same_bucket_write && port0_way_mask[m / 2];

    lfe_sram_512x32 u_ram (
      .clk              (clk),
      .scan_en          (scan_en),
      .port0_enable     (macro_port0_enable),
      .port0_write      (port0_write),
      .port0_address    (port0_bucket),
      .port0_write_data (port0_write_data[32 * m +: 32]),
      .port0_read_data  (port0_raw),
      .port1_enable     (lookup_enable),
      .port1_address    (lookup_bucket),
      .port1_read_data  (port1_raw)
    );

    // Track this macro's reads
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        bypass <= 1'b0;
        read_pending <= 1'b0;
      end else begin
        bypass <= bypass_next;
        read_pending <= macro_port0_enable && !port0_write;
      end
    end

    // Keep the write data for the bypass
    lfe_clock_gate u_copy_gate (
      .clk         (clk),
      .enable      (bypass_next),
      .test_enable (scan_en),
      .gated_clock (copy_clock)
    );

    always_ff @(posedge copy_clock) begin
      write_copy <= port0_write_data[32 * m +: 32];
    end

    // Register lookup data next to the macro
    // The macro's read data is undefined when port 0 writes the same word at the same edge, so the register takes the written word instead.
    lfe_clock_gate u_lookup_gate (
      .clk         (clk),
      .enable      (lookup_pending),
      .test_enable (scan_en),
      .gated_clock (lookup_clock)
    );

    always_ff @(posedge lookup_clock) begin
      lookup_word <= bypass ? write_copy : port1_raw;
    end

    assign lookup_data[32 * m +: 32] = lookup_word;

    // Register port 0 read data
    lfe_clock_gate u_port0_gate (
      .clk         (clk),
      .enable      (read_pending),
      .test_enable (scan_en),
      .gated_clock (port0_clock)
    );

    always_ff @(posedge port0_clock) begin
      port0_word <= port0_raw;
    end

    assign port0_read_data[32 * m +: 32] = port0_word;
  end

endmodule
