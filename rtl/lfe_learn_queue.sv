// Learn request queue

module lfe_learn_queue (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // Requests from the lookup
  input  logic        learn_valid,
  input  logic [57:0] learn_key,
  input  logic [8:0]  learn_destination,
  input  logic [1:0]  learn_location,
  input  logic [6:0]  learn_cam_index,
  input  logic [8:0]  learn_bucket,

  // Requests in execution
  input  logic        issue_cycle,
  input  logic        slot1_learn,
  input  logic [57:0] slot1_key,
  input  logic [8:0]  slot1_destination,
  input  logic        slot2_learn,
  input  logic [57:0] slot2_key,
  input  logic [8:0]  slot2_destination,
  input  logic        result_wrote,
  input  logic        result_in_cam,
  input  logic [6:0]  result_cam_index,

  // Table command
  input  logic        cancel_now,
  input  logic        cancel_in_cam,
  input  logic [57:0] cancel_key,

  // Queue head
  input  logic        head_take,
  output logic        head_ready,
  output logic [57:0] head_key,
  output logic [8:0]  head_destination,
  output logic        head_in_cam,
  output logic [6:0]  head_cam_index,
  output logic [8:0]  head_bucket,

  // Status and events
  output logic        queue_empty,
  output logic [1:0]  duplicate_count,
  output logic        drop_full
);

  localparam int ENTRIES = 8;

  localparam logic [1:0] LOCATION_CAM = 2'd2;

  localparam logic [1:0] FOLLOW_NONE = 2'd0;
  localparam logic [1:0] FOLLOW_SLOT2 = 2'd1;
  localparam logic [1:0] FOLLOW_SLOT1 = 2'd2;

  // Entries
  logic [ENTRIES-1:0] entry_valid;
  logic [1:0]         entry_follow [ENTRIES];
  logic [57:0]        entry_key [ENTRIES];
  logic [8:0]         entry_destination [ENTRIES];
  logic [8:0]         entry_bucket [ENTRIES];
  logic               entry_in_cam [ENTRIES];
  logic [6:0]         entry_cam_index [ENTRIES];

  logic [2:0]         head;
  logic [2:0]         tail;
  logic [3:0]         count;

  // Requests completed at the last two issue edges
  logic [1:0]         recent_valid;
  logic [57:0]        recent_key [2];
  logic [8:0]         recent_destination [2];
  logic               recent_in_cam [2];
  logic [6:0]         recent_cam_index [2];
  logic               recent_clock;

  logic [1:0]         cancel_timer;

  // Matches
  logic [ENTRIES-1:0] arrival_match;
  logic [ENTRIES-1:0] cancel_match;
  logic               queue_hit;
  logic               slot1_match;
  logic               slot2_match;
  logic               recent0_match;
  logic               recent1_match;
  logic               recent1_in_window;
  logic               cancel_window;
  logic               cancel_hit;
  logic               cancel_drop;

  // Arrival outcome
  logic               earlier_match;
  logic [8:0]         earlier_destination;
  logic               earlier_same;
  logic [1:0]         new_follow;
  logic               new_in_cam;
  logic [6:0]         new_cam_index;
  logic               arrival_duplicate;
  logic               arrival_new;
  logic               merge;
  logic               queue_full;
  logic               enqueue;
  logic               skip;
  logic               pop;

  logic [ENTRIES-1:0] entry_load;
  logic [ENTRIES-1:0] entry_merge;
  logic [ENTRIES-1:0] entry_resolve;
  logic [ENTRIES-1:0] entry_take;
  logic [ENTRIES-1:0] entry_cancel;

  // Compare keys with every entry
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      arrival_match[i] = entry_valid[i] & (entry_key[i] == learn_key);
      cancel_match[i] = entry_valid[i] & (entry_key[i] == cancel_key);
    end
  end

  assign queue_hit = |arrival_match;

  // Compare keys with requests in execution and recently completed
  assign slot1_match = slot1_learn & (slot1_key == learn_key);
  assign slot2_match = slot2_learn & (slot2_key == learn_key);
  assign recent0_match = recent_valid[0] & (recent_key[0] == learn_key);

  // Use the older record only after an issue edge, when it completed two edges earlier. That write came after
  // the request's bucket read, but the request's CAM search saw it, so only a bucket write counts.
  assign recent1_in_window = ~issue_cycle & ~recent_in_cam[1];
  assign recent1_match = recent_valid[1] & recent1_in_window & (recent_key[1] == learn_key);

  // Check the command window
  assign cancel_window = cancel_now | (cancel_timer != 2'd0);
  assign cancel_hit = cancel_window & (cancel_key == learn_key);

  // Take the newest earlier request for the key
  always_comb begin
    earlier_match = slot1_match | slot2_match | recent0_match | recent1_match;
    earlier_destination = slot1_destination;
    new_follow = FOLLOW_NONE;
    new_in_cam = (learn_location == LOCATION_CAM);
    new_cam_index = learn_cam_index;
    if (slot1_match) begin
      earlier_destination = slot1_destination;
      new_follow = issue_cycle ? FOLLOW_SLOT2 : FOLLOW_SLOT1;
    end else if (slot2_match) begin
      earlier_destination = slot2_destination;
      if (!issue_cycle) begin
        new_follow = FOLLOW_SLOT2;
      end else if (result_wrote) begin
        new_in_cam = result_in_cam;
        new_cam_index = result_cam_index;
      end
    end else if (recent0_match) begin
      earlier_destination = recent_destination[0];
      new_in_cam = recent_in_cam[0];
      new_cam_index = recent_cam_index[0];
    end else if (recent1_match) begin
      earlier_destination = recent_destination[1];
      new_in_cam = recent_in_cam[1];
      new_cam_index = recent_cam_index[1];
    end
  end

  assign earlier_same = earlier_match & (earlier_destination == learn_destination);

  // Decide what happens to the arriving request
  assign arrival_duplicate = learn_valid & (cancel_hit | queue_hit | earlier_same);
  assign arrival_new = learn_valid & ~cancel_hit & ~queue_hit & ~earlier_same;
  assign merge = learn_valid & ~cancel_hit & queue_hit;
  assign queue_full = (count == 4'(ENTRIES));
  assign enqueue = arrival_new & ~queue_full;
  assign drop_full = arrival_new & queue_full;

  // Step over entries that a command removed
  assign skip = (count != 4'd0) & ~entry_valid[head];
  assign pop = head_take | skip;

  // Select the entries that change
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_load[i] = enqueue & (tail == 3'(i));
      entry_merge[i] = merge & arrival_match[i];
      entry_resolve[i] = issue_cycle & entry_valid[i] & (entry_follow[i] == FOLLOW_SLOT2) & result_wrote;
      entry_take[i] = head_take & (head == 3'(i));
      entry_cancel[i] = cancel_now & cancel_match[i];
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        key_clock;
    logic        destination_clock;
    logic        location_clock;
    logic [57:0] key;
    logic [8:0]  destination;
    logic [8:0]  bucket;
    logic        in_cam;
    logic [6:0]  cam_index;

    lfe_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gated_clock (key_clock)
    );

    lfe_clock_gate u_destination_gate (
      .clk         (clk),
      .enable      (entry_load[i] | entry_merge[i]),
      .test_enable (scan_en),
      .gated_clock (destination_clock)
    );

    lfe_clock_gate u_location_gate (
      .clk         (clk),
      .enable      (entry_load[i] | entry_resolve[i]),
      .test_enable (scan_en),
      .gated_clock (location_clock)
    );

    // Track the entry state
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        entry_valid[i] <= 1'b0;
      end else if (entry_load[i]) begin
        entry_valid[i] <= 1'b1;
      end else if (entry_take[i] | entry_cancel[i]) begin
        entry_valid[i] <= 1'b0;
      end
    end

    // Follow the earlier request down the engine
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        entry_follow[i] <= FOLLOW_NONE;
      end else if (entry_load[i]) begin
        entry_follow[i] <= new_follow;
      end else if (issue_cycle & (entry_follow[i] == FOLLOW_SLOT1)) begin
        entry_follow[i] <= FOLLOW_SLOT2;
      end else if (issue_cycle) begin
        entry_follow[i] <= FOLLOW_NONE;
      end
    end

    // Store the request
    always_ff @(posedge key_clock) begin
      key <= learn_key;
      bucket <= learn_bucket;
    end

    always_ff @(posedge destination_clock) begin
      destination <= learn_destination;
    end

    always_ff @(posedge location_clock) begin
      in_cam <= entry_load[i] ? new_in_cam : result_in_cam;
      cam_index <= entry_load[i] ? new_cam_index : result_cam_index;
    end

    assign entry_key[i] = key;
    assign entry_destination[i] = destination;
    assign entry_bucket[i] = bucket;
    assign entry_in_cam[i] = in_cam;
    assign entry_cam_index[i] = cam_index;

  end

  // Move the pointers
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      head <= 3'd0;
      tail <= 3'd0;
      count <= 4'd0;
    end else begin
      head <= head + 3'(pop);
      tail <= tail + 3'(enqueue);
      count <= count + 4'(enqueue) - 4'(pop);
    end
  end

  // Present the head
  // The head is held while an arriving request changes its destination, so that the new destination is not
  // lost. An arrival with the same destination is a plain duplicate and never holds it, because a station that
  // sends at full rate would otherwise hold its own request back until it stops.
  assign head_ready = (count != 4'd0) & entry_valid[head] & (entry_follow[head] == FOLLOW_NONE)
                    & ~(learn_valid & arrival_match[head] & (entry_destination[head] != learn_destination));
  assign head_key = entry_key[head];
  assign head_destination = entry_destination[head];
  assign head_in_cam = entry_in_cam[head];
  assign head_cam_index = entry_cam_index[head];
  assign head_bucket = entry_bucket[head];
  assign queue_empty = (count == 4'd0);

  // Record completed requests
  lfe_clock_gate u_recent_gate (
    .clk         (clk),
    .enable      (issue_cycle),
    .test_enable (scan_en),
    .gated_clock (recent_clock)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      recent_valid <= 2'b00;
    end else if (issue_cycle) begin
      recent_valid <= {recent_valid[0], slot2_learn & result_wrote};
    end
  end

  always_ff @(posedge recent_clock) begin
    recent_key[0] <= slot2_key;
    recent_destination[0] <= slot2_destination;
    recent_in_cam[0] <= result_in_cam;
    recent_cam_index[0] <= result_cam_index;
    recent_key[1] <= recent_key[0];
    recent_destination[1] <= recent_destination[0];
    recent_in_cam[1] <= recent_in_cam[0];
    recent_cam_index[1] <= recent_cam_index[0];
  end

  // Hold the command window open
  // Requests whose lookup read the bucket before the command wrote arrive up to three cycles after the write,
  // two after a CAM write, because the search samples its key one edge after the bucket read.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cancel_timer <= 2'd0;
    end else if (cancel_now) begin
      cancel_timer <= cancel_in_cam ? 2'd2 : 2'd3;
    end else if (cancel_timer != 2'd0) begin
      cancel_timer <= cancel_timer - 2'd1;
    end
  end

  // Count duplicates
  assign cancel_drop = cancel_now & (|cancel_match);
  assign duplicate_count = 2'(arrival_duplicate) + 2'(cancel_drop);

endmodule
