// Learn and aging engine

module lfe_learn #(
  parameter int CAM_DEPTH = 64
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // Learn requests
  input  logic         learn_valid,
  input  logic [57:0]  learn_key,
  input  logic [8:0]   learn_destination,
  input  logic [1:0]   learn_location,
  input  logic [6:0]   learn_cam_index,
  input  logic [8:0]   learn_bucket,

  // Aging settings
  input  logic         age_enable,
  input  logic [15:0]  sweep_step,
  input  logic [3:0]   age_max,

  // MAC table port 0
  output logic         port0_enable,
  output logic         port0_write,
  output logic [3:0]   port0_way_mask,
  output logic [8:0]   port0_bucket,
  output logic [255:0] port0_write_data,
  input  logic [255:0] port0_read_data,

  // CAM access
  output logic         cam_write_enable,
  output logic [6:0]   cam_write_index,
  output logic [72:0]  cam_write_entry,
  output logic [6:0]   cam_read_index,
  input  logic [72:0]  cam_read_entry,
  input  logic         cam_free_found,
  input  logic [6:0]   cam_free_index,

  // Table clear
  output logic         clearing,
  output logic         clear_write,
  output logic [8:0]   clear_address,

  // Table commands
  input  logic         command_start,
  input  logic [2:0]   command_op,
  input  logic [1:0]   command_way,
  input  logic [8:0]   command_index,
  input  logic [57:0]  hold_key,
  input  logic [8:0]   hold_destination,
  input  logic [3:0]   hold_age,
  input  logic         hold_static,
  input  logic         hold_valid,
  output logic         command_done,
  output logic [1:0]   command_outcome,
  output logic         command_in_cam,
  output logic [1:0]   command_found_way,
  output logic [8:0]   command_found_index,
  output logic         command_load,
  output logic [57:0]  read_key,
  output logic [8:0]   read_destination,
  output logic [3:0]   read_age,
  output logic         read_static,
  output logic         read_valid,

  // Status and events
  output logic         idle,
  output logic         event_learn,
  output logic         event_move,
  output logic         event_learn_drop,
  output logic [3:0]   duplicate_count,
  output logic [2:0]   aged_count
);

  localparam logic [2:0] OP_READ_WAY = 3'd1;
  localparam logic [2:0] OP_WRITE_WAY = 3'd2;
  localparam logic [2:0] OP_READ_CAM = 3'd3;
  localparam logic [2:0] OP_WRITE_CAM = 3'd4;
  localparam logic [2:0] OP_INSERT = 3'd5;
  localparam logic [2:0] OP_DELETE = 3'd6;

  localparam logic [1:0] OUTCOME_DONE = 2'd0;
  localparam logic [1:0] OUTCOME_NOT_FOUND = 2'd1;
  localparam logic [1:0] OUTCOME_NO_ROOM = 2'd2;
  localparam logic [1:0] OUTCOME_BEYOND_CAM = 2'd3;

  localparam logic [9:0] SWEEP_LAST = 10'(512 + CAM_DEPTH - 1);
  localparam logic [6:0] CAM_LAST = 7'(CAM_DEPTH - 1);

  typedef enum logic [3:0] {
    COMMAND_IDLE,
    COMMAND_DRAIN,
    COMMAND_READ,
    COMMAND_READ_WAIT,
    COMMAND_DATA_WAIT,
    COMMAND_CAPTURE,
    COMMAND_SCAN,
    COMMAND_DECIDE,
    COMMAND_WRITE,
    COMMAND_DONE
  } command_state_t;

  // Return the lowest way set in a mask
  function automatic logic [1:0] lowest_way(input logic [3:0] ways);
    casez (ways)
      4'b???1: return 2'd0;
      4'b??10: return 2'd1;
      4'b?100: return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  // Return the mask of one way
  function automatic logic [3:0] way_mask(input logic [1:0] way);
    return 4'b0001 << way;
  endfunction

  // Slot phase
  logic         issue_cycle;

  // Clear
  logic         clear_active;
  logic [8:0]   clear_count;

  // Sweep
  logic [15:0]  sweep_timer;
  logic [15:0]  sweep_interval;
  logic         sweep_tick;
  logic [1:0]   sweep_due;
  logic [9:0]   sweep_pointer;
  logic         sweep_waiting;
  logic         sweep_overdue;
  logic         sweep_in_cam;
  logic         sweep_hazard;

  // Queue head
  logic         head_ready;
  logic [57:0]  head_key;
  logic [8:0]   head_destination;
  logic         head_in_cam;
  logic [6:0]   head_cam_index;
  logic [8:0]   head_bucket;
  logic         head_hazard;
  logic         queue_empty;
  logic [1:0]   queue_duplicates;
  logic         queue_drop;

  // Issue
  logic         engine_open;
  logic         issue_learn;
  logic         issue_sweep;
  logic         issue_any;
  logic         new_in_cam;
  logic [6:0]   new_cam_index;
  logic [8:0]   new_bucket;

  // Slot 1, bucket being read
  logic         slot1_valid;
  logic         slot1_learn;
  logic         slot1_in_cam;
  logic [6:0]   slot1_cam_index;
  logic [8:0]   slot1_bucket;
  logic [57:0]  slot1_key;
  logic [8:0]   slot1_destination;
  logic         slot1_clock;
  logic         slot1_load;

  // Slot 2, decided and written
  logic         slot2_valid;
  logic         slot2_learn;
  logic         slot2_in_cam;
  logic [6:0]   slot2_cam_index;
  logic [8:0]   slot2_bucket;
  logic [57:0]  slot2_key;
  logic [8:0]   slot2_destination;
  logic         slot2_clock;
  logic         slot2_load;

  // Bucket and CAM entry compares
  logic [57:0]  compare_key;
  logic [63:0]  way_word [4];
  logic [3:0]   way_valid;
  logic [3:0]   way_static;
  logic [3:0]   way_hit;
  logic [3:0]   way_aging;
  logic [3:0]   way_expired;
  logic [3:0]   way_removed;
  logic [3:0]   way_new_age [4];
  logic [63:0]  aged_word [4];
  logic         hit_found;
  logic [1:0]   hit_way;
  logic         hit_static;
  logic [8:0]   hit_destination;
  logic         free_way_found;
  logic [1:0]   free_way;
  logic         cam_match;
  logic         cam_static;
  logic [8:0]   cam_destination;
  logic         cam_aging;
  logic [3:0]   cam_new_age;
  logic         cam_expired;
  logic [72:0]  aged_entry;
  logic [63:0]  learned_word;
  logic [72:0]  learned_entry;

  // Slot 2 decision
  logic         decide_cycle;
  logic         result_port0_write;
  logic [3:0]   result_way_mask;
  logic         result_cam_write;
  logic [6:0]   result_cam_index;
  logic [72:0]  result_cam_entry;
  logic         result_learn;
  logic         result_move;
  logic         result_drop;
  logic [2:0]   result_aged;
  logic         result_wrote;
  logic         result_in_cam;
  logic [6:0]   result_written_index;

  // Command state
  command_state_t command_state;
  command_state_t command_state_next;
  logic [2:0]   active_op;
  logic [1:0]   active_way;
  logic [8:0]   active_index;
  logic         command_busy;
  logic         command_search;
  logic         command_index_in_cam;
  logic [8:0]   command_bucket;
  logic [63:0]  hold_word;
  logic [72:0]  hold_entry;
  logic         command_way_hit;
  logic [1:0]   command_hit_way;
  logic         command_way_free;
  logic [1:0]   command_free_way;
  logic         command_cam_hit;
  logic [6:0]   command_cam_hit_index;
  logic [72:0]  command_entry;
  logic [72:0]  command_entry_next;
  logic         command_entry_load;
  logic         command_entry_clock;
  logic [1:0]   capture_way;
  logic [63:0]  capture_word;
  logic [8:0]   capture_bucket;
  logic [8:0]   capture_low_key;
  logic         command_port0_write;
  logic [3:0]   command_way_mask;
  logic [8:0]   command_write_bucket;
  logic [63:0]  command_write_word;
  logic         command_cam_write;
  logic [6:0]   command_cam_index;
  logic [72:0]  command_cam_entry;
  logic [1:0]   decide_outcome;
  logic         decide_in_cam;
  logic [1:0]   decide_way;
  logic [8:0]   decide_index;
  logic         decide_load;
  logic         command_loaded;
  logic         command_changes;
  logic         command_cam_written;
  logic         cancel_now;

  // Port 0 and CAM write registers
  logic         port0_enable_next;
  logic         port0_write_next;
  logic [3:0]   port0_way_mask_next;
  logic [8:0]   port0_bucket_next;
  logic         write_data_load;
  logic [63:0]  write_word_next [4];
  logic         write_data_clock;
  logic         cam_write_next;
  logic [6:0]   cam_write_index_next;
  logic [72:0]  cam_write_entry_next;
  logic         cam_write_clock;

  // Events
  logic [1:0]   drop_backlog;
  logic [2:0]   drop_total;

  // Alternate issue and write edges
  // Operations enter the engine only at the edge that ends a cycle with issue_cycle high. Port 0 then reads at
  // the next edge, the read data is registered at the edge after, and the write follows one edge later, so the
  // port alternates read and write and two operations of different buckets overlap.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      issue_cycle <= 1'b0;
    end else begin
      issue_cycle <= ~issue_cycle;
    end
  end

  assign decide_cycle = ~issue_cycle;

  // Clear every word after reset
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      clear_active <= 1'b1;
      clear_count <= 9'd0;
      clear_write <= 1'b0;
      clear_address <= 9'd0;
    end else begin
      clear_write <= clear_active;
      clear_address <= clear_count;
      if (clear_active) begin
        clear_count <= clear_count + 9'd1;
        clear_active <= (clear_count != 9'd511);
      end
    end
  end

  assign clearing = clear_active | clear_write;

  // Time the sweep steps
  // The engine runs at most one step every two cycles, so steps come no closer than four cycles apart, which
  // leaves learning every other port-0 slot.
  assign sweep_interval = (sweep_step < 16'd3) ? 16'd3 : sweep_step;
  assign sweep_tick = age_enable & ~clear_active & (sweep_timer >= sweep_interval);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sweep_timer <= 16'd0;
    end else if (!age_enable | clear_active | sweep_tick) begin
      sweep_timer <= 16'd0;
    end else begin
      sweep_timer <= sweep_timer + 16'd1;
    end
  end

  // Count the steps that are due
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sweep_due <= 2'd0;
    end else if (!age_enable) begin
      sweep_due <= 2'd0;
    end else if (sweep_tick & ~issue_sweep & (sweep_due != 2'd3)) begin
      sweep_due <= sweep_due + 2'd1;
    end else if (issue_sweep & ~sweep_tick) begin
      sweep_due <= sweep_due - 2'd1;
    end
  end

  assign sweep_waiting = (sweep_due != 2'd0);
  assign sweep_overdue = sweep_due[1];

  // Walk buckets then CAM entries
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sweep_pointer <= 10'd0;
    end else if (issue_sweep) begin
      sweep_pointer <= (sweep_pointer == SWEEP_LAST) ? 10'd0 : sweep_pointer + 10'd1;
    end
  end

  assign sweep_in_cam = sweep_pointer[9];

  // Learn queue
  lfe_learn_queue u_queue (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .learn_valid       (learn_valid),
    .learn_key         (learn_key),
    .learn_destination (learn_destination),
    .learn_location    (learn_location),
    .learn_cam_index   (learn_cam_index),
    .learn_bucket      (learn_bucket),
    .issue_cycle       (issue_cycle),
    .slot1_learn       (slot1_valid & slot1_learn),
    .slot1_key         (slot1_key),
    .slot1_destination (slot1_destination),
    .slot2_learn       (slot2_valid & slot2_learn),
    .slot2_key         (slot2_key),
    .slot2_destination (slot2_destination),
    .result_wrote      (result_wrote),
    .result_in_cam     (result_in_cam),
    .result_cam_index  (result_written_index),
    .cancel_now        (cancel_now),
    .cancel_in_cam     (command_cam_written),
    .cancel_key        (hold_key),
    .head_take         (issue_learn),
    .head_ready        (head_ready),
    .head_key          (head_key),
    .head_destination  (head_destination),
    .head_in_cam       (head_in_cam),
    .head_cam_index    (head_cam_index),
    .head_bucket       (head_bucket),
    .queue_empty       (queue_empty),
    .duplicate_count   (queue_duplicates),
    .drop_full         (queue_drop)
  );

  // Hold back a bucket that is still being changed
  // The operation in slot 1 writes its bucket one edge after the next operation would read it.
  assign head_hazard = ~head_in_cam & slot1_valid & ~slot1_in_cam & (slot1_bucket == head_bucket);
  assign sweep_hazard = ~sweep_in_cam & slot1_valid & ~slot1_in_cam & (slot1_bucket == sweep_pointer[8:0]);

  // Arbitrate port 0
  assign engine_open = issue_cycle & ~clear_active & (command_state == COMMAND_IDLE);

  always_comb begin
    issue_learn = 1'b0;
    issue_sweep = 1'b0;
    if (engine_open) begin
      if (sweep_overdue & ~sweep_hazard) begin
        issue_sweep = 1'b1;
      end else if (head_ready & ~head_hazard) begin
        issue_learn = 1'b1;
      end else if (sweep_waiting & ~sweep_hazard) begin
        issue_sweep = 1'b1;
      end
    end
  end

  assign issue_any = issue_learn | issue_sweep;
  assign new_in_cam = issue_learn ? head_in_cam : sweep_in_cam;
  assign new_cam_index = issue_learn ? head_cam_index : sweep_pointer[6:0];
  assign new_bucket = issue_learn ? head_bucket : sweep_pointer[8:0];

  // Move operations through the slots
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      slot1_valid <= 1'b0;
      slot1_learn <= 1'b0;
      slot1_in_cam <= 1'b0;
      slot2_valid <= 1'b0;
      slot2_learn <= 1'b0;
      slot2_in_cam <= 1'b0;
    end else if (issue_cycle) begin
      slot1_valid <= issue_any;
      slot1_learn <= issue_learn;
      slot1_in_cam <= new_in_cam;
      slot2_valid <= slot1_valid;
      slot2_learn <= slot1_learn;
      slot2_in_cam <= slot1_in_cam;
    end
  end

  assign slot1_load = issue_cycle & issue_any;
  assign slot2_load = issue_cycle & slot1_valid;

  lfe_clock_gate u_slot1_gate (
    .clk         (clk),
    .enable      (slot1_load),
    .test_enable (scan_en),
    .gated_clock (slot1_clock)
  );

  always_ff @(posedge slot1_clock) begin
    slot1_cam_index <= new_cam_index;
    slot1_bucket <= new_bucket;
    slot1_key <= head_key;
    slot1_destination <= head_destination;
  end

  lfe_clock_gate u_slot2_gate (
    .clk         (clk),
    .enable      (slot2_load),
    .test_enable (scan_en),
    .gated_clock (slot2_clock)
  );

  always_ff @(posedge slot2_clock) begin
    slot2_cam_index <= slot1_cam_index;
    slot2_bucket <= slot1_bucket;
    slot2_key <= slot1_key;
    slot2_destination <= slot1_destination;
  end

  // Compare the held key while a command searches, else the key of slot 2
  assign command_busy = (command_state != COMMAND_IDLE);
  assign command_search = (command_state == COMMAND_CAPTURE) | (command_state == COMMAND_SCAN);
  assign compare_key = command_search ? hold_key : slot2_key;

  // Split the bucket into ways
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_word[w] = port0_read_data[64*w +: 64];
      way_valid[w] = way_word[w][63];
      way_static[w] = way_word[w][62];
      way_hit[w] = way_valid[w] & (way_word[w][48:0] == compare_key[57:9]);
    end
  end

  // Find the way that holds the key and the lowest free way
  assign hit_found = |way_hit;
  assign hit_way = lowest_way(way_hit);
  assign hit_static = way_static[hit_way];
  assign hit_destination = way_word[hit_way][57:49];
  assign free_way_found = ~&way_valid;
  assign free_way = lowest_way(~way_valid);

  // Check the CAM entry again
  assign cam_match = cam_read_entry[72] & (cam_read_entry[57:0] == compare_key);
  assign cam_static = cam_read_entry[71];
  assign cam_destination = cam_read_entry[66:58];

  // Age the ways
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_aging[w] = way_valid[w] & ~way_static[w];
      way_new_age[w] = way_word[w][61:58] + 4'd1;
      way_expired[w] = (way_new_age[w] == age_max);
      aged_word[w] = {~way_expired[w], way_word[w][62], way_new_age[w], way_word[w][57:0]};
    end
  end

  assign way_removed = way_aging & way_expired;

  // Age the CAM entry
  assign cam_aging = cam_read_entry[72] & ~cam_static;
  assign cam_new_age = cam_read_entry[70:67] + 4'd1;
  assign cam_expired = (cam_new_age == age_max);
  assign aged_entry = {~cam_expired, cam_static, cam_new_age, cam_read_entry[66:0]};

  // Build the learned entry
  assign learned_word = {1'b1, 1'b0, 4'd0, slot2_destination, slot2_key[57:9]};
  assign learned_entry = {1'b1, 1'b0, 4'd0, slot2_destination, slot2_key};

  // Decide the operation in slot 2
  always_comb begin
    result_port0_write = 1'b0;
    result_way_mask = 4'b0000;
    result_cam_write = 1'b0;
    result_cam_index = slot2_cam_index;
    result_cam_entry = learned_entry;
    result_learn = 1'b0;
    result_move = 1'b0;
    result_drop = 1'b0;
    result_aged = 3'd0;
    if (slot2_valid & slot2_learn & slot2_in_cam) begin
      if (!cam_match) begin
        result_drop = 1'b1;
      end else if (!cam_static) begin
        result_cam_write = 1'b1;
        result_move = (cam_destination != slot2_destination);
      end
    end else if (slot2_valid & slot2_learn) begin
      if (hit_found) begin
        result_port0_write = ~hit_static;
        result_way_mask = way_mask(hit_way);
        result_move = ~hit_static & (hit_destination != slot2_destination);
      end else if (free_way_found) begin
        result_port0_write = 1'b1;
        result_way_mask = way_mask(free_way);
        result_learn = 1'b1;
      end else if (cam_free_found) begin
        result_cam_write = 1'b1;
        result_cam_index = cam_free_index;
        result_learn = 1'b1;
      end else begin
        result_drop = 1'b1;
      end
    end else if (slot2_valid & slot2_in_cam) begin
      result_cam_write = cam_aging;
      result_cam_entry = aged_entry;
      result_aged = 3'(cam_aging & cam_expired);
    end else if (slot2_valid) begin
      result_port0_write = |way_aging;
      result_way_mask = way_aging;
      result_aged = 3'(way_removed[0]) + 3'(way_removed[1]) + 3'(way_removed[2]) + 3'(way_removed[3]);
    end
  end

  // Keep the outcome of slot 2 for the queue until it completes
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      result_wrote <= 1'b0;
      result_in_cam <= 1'b0;
      result_written_index <= 7'd0;
    end else if (decide_cycle) begin
      result_wrote <= slot2_learn & (result_port0_write | result_cam_write);
      result_in_cam <= result_cam_write;
      result_written_index <= result_cam_index;
    end
  end

  // Latch the command
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      active_op <= 3'd0;
      active_way <= 2'd0;
      active_index <= 9'd0;
    end else if ((command_state == COMMAND_IDLE) & command_start) begin
      active_op <= command_op;
      active_way <= command_way;
      active_index <= command_index;
    end
  end

  // Find the bucket of the held key
  lfe_hash u_command_hash (
    .key    (hold_key),
    .bucket (command_bucket)
  );

  assign command_index_in_cam = (active_index < 9'(CAM_DEPTH));
  assign hold_word = {hold_valid, hold_static, hold_age, hold_destination, hold_key[57:9]};
  assign hold_entry = {hold_valid, hold_static, hold_age, hold_destination, hold_key};

  // Step through the command
  always_comb begin
    command_state_next = command_state;
    case (command_state)
      COMMAND_IDLE: begin
        if (command_start) begin
          command_state_next = COMMAND_DRAIN;
        end
      end
      COMMAND_DRAIN: begin
        if (!slot1_valid & !slot2_valid & !clear_active) begin
          if ((active_op == OP_READ_WAY) | (active_op == OP_INSERT) | (active_op == OP_DELETE)) begin
            command_state_next = COMMAND_READ;
          end else if ((active_op == OP_WRITE_WAY) | (active_op == OP_READ_CAM) | (active_op == OP_WRITE_CAM)) begin
            command_state_next = COMMAND_DECIDE;
          end else begin
            command_state_next = COMMAND_DONE;
          end
        end
      end
      COMMAND_READ: begin
        command_state_next = COMMAND_READ_WAIT;
      end
      COMMAND_READ_WAIT: begin
        command_state_next = COMMAND_DATA_WAIT;
      end
      COMMAND_DATA_WAIT: begin
        command_state_next = COMMAND_CAPTURE;
      end
      COMMAND_CAPTURE: begin
        command_state_next = (active_op == OP_READ_WAY) ? COMMAND_DONE : COMMAND_SCAN;
      end
      COMMAND_SCAN: begin
        if (cam_read_index == CAM_LAST) begin
          command_state_next = COMMAND_DECIDE;
        end
      end
      COMMAND_DECIDE: begin
        command_state_next = COMMAND_WRITE;
      end
      COMMAND_WRITE: begin
        command_state_next = COMMAND_DONE;
      end
      default: begin
        command_state_next = COMMAND_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      command_state <= COMMAND_IDLE;
    end else begin
      command_state <= command_state_next;
    end
  end

  // Record where the key is in the bucket
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      command_way_hit <= 1'b0;
      command_hit_way <= 2'd0;
      command_way_free <= 1'b0;
      command_free_way <= 2'd0;
    end else if (command_state == COMMAND_CAPTURE) begin
      command_way_hit <= hit_found;
      command_hit_way <= hit_way;
      command_way_free <= free_way_found;
      command_free_way <= free_way;
    end
  end

  // Record the lowest CAM entry that holds the key
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      command_cam_hit <= 1'b0;
      command_cam_hit_index <= 7'd0;
    end else if (command_state == COMMAND_CAPTURE) begin
      command_cam_hit <= 1'b0;
    end else if ((command_state == COMMAND_SCAN) & cam_match & ~command_cam_hit) begin
      command_cam_hit <= 1'b1;
      command_cam_hit_index <= cam_read_index;
    end
  end

  // Rebuild the key from the tag
  assign capture_way = (active_op == OP_READ_WAY) ? active_way : hit_way;
  assign capture_word = way_word[capture_way];

  assign capture_bucket = (active_op == OP_READ_WAY) ? active_index : command_bucket;

  lfe_hash u_rebuild_hash (
    .key    ({capture_word[48:0], capture_bucket}),
    .bucket (capture_low_key)
  );

  // Capture the entry that a command reads or deletes
  always_comb begin
    command_entry_load = 1'b0;
    command_entry_next = cam_read_entry;
    if (command_state == COMMAND_CAPTURE) begin
      command_entry_load = (active_op == OP_READ_WAY) | hit_found;
      command_entry_next = {capture_word[63:49], capture_word[48:0], capture_low_key};
    end else if (command_state == COMMAND_SCAN) begin
      command_entry_load = cam_match & ~command_cam_hit & ~command_way_hit;
    end else if (command_state == COMMAND_DECIDE) begin
      command_entry_load = (active_op == OP_READ_CAM) & command_index_in_cam;
    end
  end

  lfe_clock_gate u_command_entry_gate (
    .clk         (clk),
    .enable      (command_entry_load),
    .test_enable (scan_en),
    .gated_clock (command_entry_clock)
  );

  always_ff @(posedge command_entry_clock) begin
    command_entry <= command_entry_next;
  end

  assign read_valid = command_entry[72];
  assign read_static = command_entry[71];
  assign read_age = command_entry[70:67];
  assign read_destination = command_entry[66:58];
  assign read_key = command_entry[57:0];

  // Decide the command's write and outcome
  always_comb begin
    command_port0_write = 1'b0;
    command_way_mask = way_mask(active_way);
    command_write_bucket = active_index;
    command_write_word = hold_word;
    command_cam_write = 1'b0;
    command_cam_index = active_index[6:0];
    command_cam_entry = hold_entry;
    decide_outcome = OUTCOME_DONE;
    decide_in_cam = 1'b0;
    decide_way = active_way;
    decide_index = active_index;
    decide_load = 1'b0;
    case (active_op)
      OP_WRITE_WAY: begin
        command_port0_write = 1'b1;
      end
      OP_READ_CAM: begin
        decide_in_cam = 1'b1;
        decide_load = command_index_in_cam;
        if (!command_index_in_cam) begin
          decide_outcome = OUTCOME_BEYOND_CAM;
        end
      end
      OP_WRITE_CAM: begin
        decide_in_cam = 1'b1;
        command_cam_write = command_index_in_cam;
        if (!command_index_in_cam) begin
          decide_outcome = OUTCOME_BEYOND_CAM;
        end
      end
      OP_INSERT: begin
        command_write_bucket = command_bucket;
        command_write_word = {1'b1, hold_word[62:0]};
        command_cam_entry = {1'b1, hold_entry[71:0]};
        decide_index = command_bucket;
        if (command_way_hit) begin
          command_port0_write = 1'b1;
          command_way_mask = way_mask(command_hit_way);
          decide_way = command_hit_way;
        end else if (command_cam_hit) begin
          command_cam_write = 1'b1;
          command_cam_index = command_cam_hit_index;
          decide_in_cam = 1'b1;
          decide_way = 2'd0;
          decide_index = {2'b00, command_cam_hit_index};
        end else if (command_way_free) begin
          command_port0_write = 1'b1;
          command_way_mask = way_mask(command_free_way);
          decide_way = command_free_way;
        end else if (cam_free_found) begin
          command_cam_write = 1'b1;
          command_cam_index = cam_free_index;
          decide_in_cam = 1'b1;
          decide_way = 2'd0;
          decide_index = {2'b00, cam_free_index};
        end else begin
          decide_outcome = OUTCOME_NO_ROOM;
        end
      end
      OP_DELETE: begin
        command_write_bucket = command_bucket;
        command_write_word = {1'b0, command_entry[71:58], command_entry[57:9]};
        command_cam_entry = {1'b0, command_entry[71:0]};
        decide_index = command_bucket;
        if (command_way_hit) begin
          command_port0_write = 1'b1;
          command_way_mask = way_mask(command_hit_way);
          decide_way = command_hit_way;
        end else if (command_cam_hit) begin
          command_cam_write = 1'b1;
          command_cam_index = command_cam_hit_index;
          decide_in_cam = 1'b1;
          decide_way = 2'd0;
          decide_index = {2'b00, command_cam_hit_index};
        end else begin
          decide_outcome = OUTCOME_NOT_FOUND;
        end
      end
      default: begin
      end
    endcase
  end

  // Report the command
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      command_outcome <= OUTCOME_DONE;
      command_in_cam <= 1'b0;
      command_found_way <= 2'd0;
      command_found_index <= 9'd0;
      command_loaded <= 1'b0;
      command_cam_written <= 1'b0;
    end else if ((command_state == COMMAND_CAPTURE) & (active_op == OP_READ_WAY)) begin
      command_outcome <= OUTCOME_DONE;
      command_in_cam <= 1'b0;
      command_found_way <= active_way;
      command_found_index <= active_index;
      command_loaded <= 1'b1;
      command_cam_written <= 1'b0;
    end else if (command_state == COMMAND_DECIDE) begin
      command_outcome <= decide_outcome;
      command_in_cam <= decide_in_cam;
      command_found_way <= decide_way;
      command_found_index <= decide_index;
      command_loaded <= decide_load;
      command_cam_written <= command_cam_write;
    end else if (command_state == COMMAND_DRAIN) begin
      command_outcome <= OUTCOME_DONE;
      command_loaded <= 1'b0;
    end
  end

  assign command_done = (command_state == COMMAND_DONE);
  assign command_load = command_done & command_loaded;

  // Discard learn requests that the command overtakes
  // A command that can change an entry discards the queued requests for the held key while its write is
  // presented, and requests whose lookup read before the write for a few cycles after it.
  assign command_changes = (active_op == OP_WRITE_WAY) | (active_op == OP_WRITE_CAM) | (active_op == OP_INSERT)
                         | (active_op == OP_DELETE);
  assign cancel_now = (command_state == COMMAND_WRITE) & command_changes;

  // Load port 0
  always_comb begin
    port0_enable_next = 1'b0;
    port0_write_next = 1'b0;
    port0_way_mask_next = 4'b1111;
    port0_bucket_next = port0_bucket;
    write_data_load = 1'b0;
    for (int w = 0; w < 4; w++) begin
      write_word_next[w] = slot2_learn ? learned_word : aged_word[w];
    end
    if (clear_active) begin
      port0_enable_next = 1'b1;
      port0_write_next = 1'b1;
      port0_bucket_next = clear_count;
      write_data_load = 1'b1;
      for (int w = 0; w < 4; w++) begin
        write_word_next[w] = 64'd0;
      end
    end else if (command_state == COMMAND_READ) begin
      port0_enable_next = 1'b1;
      port0_bucket_next = (active_op == OP_READ_WAY) ? active_index : command_bucket;
    end else if (command_state == COMMAND_DECIDE) begin
      port0_enable_next = command_port0_write;
      port0_write_next = command_port0_write;
      port0_way_mask_next = command_way_mask;
      port0_bucket_next = command_write_bucket;
      write_data_load = command_port0_write;
      for (int w = 0; w < 4; w++) begin
        write_word_next[w] = command_write_word;
      end
    end else if (issue_cycle & issue_any & ~new_in_cam) begin
      port0_enable_next = 1'b1;
      port0_bucket_next = new_bucket;
    end else if (decide_cycle & result_port0_write) begin
      port0_enable_next = 1'b1;
      port0_write_next = 1'b1;
      port0_way_mask_next = result_way_mask;
      port0_bucket_next = slot2_bucket;
      write_data_load = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      port0_enable <= 1'b0;
      port0_write <= 1'b0;
      port0_way_mask <= 4'b1111;
      port0_bucket <= 9'd0;
    end else begin
      port0_enable <= port0_enable_next;
      port0_write <= port0_write_next;
      port0_way_mask <= port0_way_mask_next;
      port0_bucket <= port0_bucket_next;
    end
  end

  lfe_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (write_data_load),
    .test_enable (scan_en),
    .gated_clock (write_data_clock)
  );

  always_ff @(posedge write_data_clock) begin
    for (int w = 0; w < 4; w++) begin
      port0_write_data[64*w +: 64] <= write_word_next[w];
    end
  end

  // Load the CAM write
  always_comb begin
    cam_write_next = 1'b0;
    cam_write_index_next = result_cam_index;
    cam_write_entry_next = result_cam_entry;
    if (clear_active) begin
      cam_write_next = ({23'd0, clear_count} < CAM_DEPTH);
      cam_write_index_next = clear_count[6:0];
      cam_write_entry_next = '0;
    end else if (command_state == COMMAND_DECIDE) begin
      cam_write_next = command_cam_write;
      cam_write_index_next = command_cam_index;
      cam_write_entry_next = command_cam_entry;
    end else if (decide_cycle) begin
      cam_write_next = result_cam_write;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cam_write_enable <= 1'b0;
    end else begin
      cam_write_enable <= cam_write_next;
    end
  end

  lfe_clock_gate u_cam_write_gate (
    .clk         (clk),
    .enable      (cam_write_next),
    .test_enable (scan_en),
    .gated_clock (cam_write_clock)
  );

  always_ff @(posedge cam_write_clock) begin
    cam_write_index <= cam_write_index_next;
    cam_write_entry <= cam_write_entry_next;
  end

  // Point the CAM read port
  // The engine reads the CAM entry of slot 2 in its decide cycle. A command walks the entries one a cycle.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cam_read_index <= 7'd0;
    end else if (command_state == COMMAND_CAPTURE) begin
      cam_read_index <= 7'd0;
    end else if ((command_state == COMMAND_SCAN) & (cam_read_index != CAM_LAST)) begin
      cam_read_index <= cam_read_index + 7'd1;
    end else if ((command_state_next == COMMAND_DECIDE) & (active_op == OP_READ_CAM) & command_index_in_cam) begin
      cam_read_index <= active_index[6:0];
    end else if (issue_cycle & slot1_valid & slot1_in_cam) begin
      cam_read_index <= slot1_cam_index;
    end
  end

  // Register the events
  assign drop_total = 3'(drop_backlog) + 3'(decide_cycle & result_drop) + 3'(queue_drop);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      event_learn <= 1'b0;
      event_move <= 1'b0;
      event_learn_drop <= 1'b0;
      drop_backlog <= 2'd0;
      duplicate_count <= 4'd0;
      aged_count <= 3'd0;
    end else begin
      event_learn <= decide_cycle & result_learn;
      event_move <= decide_cycle & result_move;
      event_learn_drop <= (drop_total != 3'd0);
      drop_backlog <= 2'(drop_total - 3'(drop_total != 3'd0));
      duplicate_count <= 4'(queue_duplicates);
      aged_count <= decide_cycle ? result_aged : 3'd0;
    end
  end

  // Report idle
  assign idle = queue_empty & ~slot1_valid & ~slot2_valid & ~command_busy & ~clearing;

endmodule
