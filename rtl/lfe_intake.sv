// Descriptor intake
module lfe_intake (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [239:0] desc_data,
  input  logic         clearing,
  input  logic         slot_free,
  output logic         s0_valid,
  output logic [239:0] s0_data
);

  localparam logic [3:0] SLOTS = 4'd8;

  logic       accept;
  logic [3:0] reserved;
  logic [3:0] reserved_next;
  logic       skid_clock;

  // Take a descriptor
  assign accept = desc_valid & desc_ready;

  // Count reserved result slots
  always_comb begin
    reserved_next = reserved;
    if (accept & ~slot_free) begin
      reserved_next = reserved + 4'd1;
    end else if (slot_free & ~accept) begin
      reserved_next = reserved - 4'd1;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reserved <= 4'd0;
    end else begin
      reserved <= reserved_next;
    end
  end

  // Drop ready after an acceptance, while clearing and with every slot reserved
  // The result link frees a slot late in the cycle, so it enters last.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= ~clearing & ~accept & ((reserved != SLOTS) | slot_free);
    end
  end

  // Skid register
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= accept;
    end
  end

  lfe_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clock (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    s0_data <= desc_data;
  end

endmodule
