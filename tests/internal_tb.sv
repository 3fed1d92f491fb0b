// Internal checks under the top-level testbench

`timescale 1ns/1ps

// Release of one reset synchronizer
module reset_release_check #(
  parameter string NAME = "reset synchronizer"
) (
  input logic clk,
  input logic reset_in_n,
  input logic scan_mode,
  input logic reset_out_n
);

  bit waiting = 1'b0;
  int edges = 0;
  int releases = 0;
  int faults = 0;

  function void fault(string text);
    faults++;
    $display("INTERNAL FAIL %0.1f ns %s: %s", $realtime, NAME, text);
  endfunction

  // Count rising clock edges from the rise of the reset input
  always @(posedge reset_in_n) begin
    waiting = (scan_mode === 1'b0);
    edges = 0;
  end

  always @(posedge clk) begin
    if (waiting) edges++;
  end

  // Check that an assertion reaches the output at once
  always @(negedge reset_in_n) begin
    waiting = 1'b0;
    #(0.1);
    if (scan_mode === 1'b0 && reset_in_n === 1'b0 && reset_out_n !== 1'b0)
      fault("the output is not low 0.1 ns after the reset input fell");
  end

  // Check that the output rises on the second edge, and at no other time
  // The rise follows the flops' update at the edge, after the edge has been counted.
  always @(posedge reset_out_n) begin
    if (scan_mode === 1'b0) begin
      if (waiting && edges == 2) releases++;
      else if (waiting) fault($sformatf("the output rose on rising clock edge %0d after the reset input", edges));
      else fault("the output rose with no release of the reset input");
      waiting = 1'b0;
    end
  end

  // Check that the output is high half a cycle after the second edge
  always @(negedge clk) begin
    if (waiting && edges >= 2) begin
      fault($sformatf("the output is still low %0d rising clock edges after the reset input", edges));
      waiting = 1'b0;
    end
  end

endmodule

// Learn queue record of the request that completed last
module learn_record_check (
  input logic        clk,
  input logic        issue_cycle,
  input logic        slot2_learn,
  input logic        result_wrote,
  input logic [57:0] slot2_key,
  input logic [8:0]  slot2_destination,
  input logic [57:0] record_key,
  input logic [8:0]  record_destination
);

  bit due = 1'b0;
  logic [57:0] key;
  logic [8:0] destination;
  int completions = 0;
  int faults = 0;

  // Take the request that completes at this edge, as the queue's inputs give it
  always @(posedge clk) begin
    due = (issue_cycle === 1'b1) && (slot2_learn === 1'b1) && (result_wrote === 1'b1);
    key = slot2_key;
    destination = slot2_destination;
  end

  // Compare the newest record half a cycle later
  always @(negedge clk) begin
    if (due) begin
      completions++;
      if (record_key !== key || record_destination !== destination) begin
        faults++;
        $display("INTERNAL FAIL %0.1f ns learn record: request %015h to %0d completed, record holds %015h to %0d",
                 $realtime, key, destination, record_key, record_destination);
      end
      due = 1'b0;
    end
  end

endmodule

module internal_tb;

  lfe_tb testbench ();

  // Every reset synchronizer of the design
  reset_release_check #(.NAME("u_core_reset_sync")) core_reset (
    .clk         (testbench.dut.u_core_reset_sync.clk),
    .reset_in_n  (testbench.dut.u_core_reset_sync.reset_in_n),
    .scan_mode   (testbench.dut.u_core_reset_sync.scan_mode),
    .reset_out_n (testbench.dut.u_core_reset_sync.reset_out_n)
  );

  reset_release_check #(.NAME("u_apb.u_apb_reset_sync")) apb_reset (
    .clk         (testbench.dut.u_apb.u_apb_reset_sync.clk),
    .reset_in_n  (testbench.dut.u_apb.u_apb_reset_sync.reset_in_n),
    .scan_mode   (testbench.dut.u_apb.u_apb_reset_sync.scan_mode),
    .reset_out_n (testbench.dut.u_apb.u_apb_reset_sync.reset_out_n)
  );

  reset_release_check #(.NAME("u_apb.u_core_reset_sync")) apb_core_reset (
    .clk         (testbench.dut.u_apb.u_core_reset_sync.clk),
    .reset_in_n  (testbench.dut.u_apb.u_core_reset_sync.reset_in_n),
    .scan_mode   (testbench.dut.u_apb.u_core_reset_sync.scan_mode),
    .reset_out_n (testbench.dut.u_apb.u_core_reset_sync.reset_out_n)
  );

  // Newest record of the learn queue
  learn_record_check learn_record (
    .clk                (testbench.dut.u_learn.u_queue.clk),
    .issue_cycle        (testbench.dut.u_learn.u_queue.issue_cycle),
    .slot2_learn        (testbench.dut.u_learn.u_queue.slot2_learn),
    .result_wrote       (testbench.dut.u_learn.u_queue.result_wrote),
    .slot2_key          (testbench.dut.u_learn.u_queue.slot2_key),
    .slot2_destination  (testbench.dut.u_learn.u_queue.slot2_destination),
    .record_key         (testbench.dut.u_learn.u_queue.recent_key[0]),
    .record_destination (testbench.dut.u_learn.u_queue.recent_destination[0])
  );

  // Report when the bench finishes
  // A check that saw nothing to judge fails, so that a run without resets or learning cannot pass it.
  final begin
    int faults;
    faults = core_reset.faults + apb_reset.faults + apb_core_reset.faults + learn_record.faults;
    $display("INTERNAL reset synchronizer u_core_reset_sync: %0d releases", core_reset.releases);
    $display("INTERNAL reset synchronizer u_apb.u_apb_reset_sync: %0d releases", apb_reset.releases);
    $display("INTERNAL reset synchronizer u_apb.u_core_reset_sync: %0d releases", apb_core_reset.releases);
    $display("INTERNAL learn record: %0d completed requests", learn_record.completions);
    if (core_reset.releases == 0 || apb_reset.releases == 0 || apb_core_reset.releases == 0) begin
      faults++;
      $display("INTERNAL FAIL a reset synchronizer was never seen to release");
    end
    if (learn_record.completions == 0) begin
      faults++;
      $display("INTERNAL FAIL no learn request completed");
    end
    if (faults == 0) $display("INTERNAL PASS");
    else $display("INTERNAL FAIL %0d faults", faults);
  end

endmodule
