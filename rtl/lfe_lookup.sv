// MAC lookup pipeline

module lfe_lookup (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         learn_enable,
  input  logic         s2_valid,
  input  logic [47:0]  s2_handle,
  input  logic [47:0]  s2_da,
  input  logic [47:0]  s2_sa,
  input  logic         s2_kind,
  input  logic [8:0]   s2_context,
  input  logic [2:0]   s2_reason,
  input  logic [31:0]  s2_word,
  output logic         lookup_enable,
  output logic [8:0]   lookup_bucket,
  input  logic [255:0] lookup_data,
  output logic         search_valid,
  output logic [57:0]  search_key,
  input  logic         search_hit,
  input  logic [6:0]   search_index,
  input  logic [8:0]   search_destination,
  input  logic [3:0]   search_age,
  input  logic         search_static,
  input  logic         search_multiple,
  input  logic         search_full,
  output logic         egress_read,
  output logic [8:0]   egress_context,
  output logic         s7_valid,
  output logic [47:0]  s7_handle,
  output logic [8:0]   s7_context,
  output logic         s7_kind,
  output logic [2:0]   s7_reason,
  output logic [1:0]   s7_group,
  output logic         s7_control_word,
  output logic [9:0]   s7_vsi,
  output logic         s7_da_group,
  output logic         s7_da_hit,
  output logic [8:0]   s7_da_destination,
  output logic         learn_valid,
  output logic [57:0]  learn_key,
  output logic [8:0]   learn_destination,
  output logic [1:0]   learn_location,
  output logic [1:0]   learn_way,
  output logic [6:0]   learn_cam_index,
  output logic [8:0]   learn_bucket,
  output logic         event_learn_drop_full,
  output logic         event_multiple_hit
);

  typedef struct packed {
    logic [47:0] handle;
    logic [8:0]  ingress_context;
    logic        kind;
    logic [2:0]  reason;
    logic [1:0]  group;
    logic        control_word;
    logic [9:0]  vsi;
    logic        da_group;
    logic [47:0] sa;
    logic [8:0]  sa_bucket;
  } frame_t;

  localparam logic [1:0] LOCATION_MISS = 2'd0;
  localparam logic [1:0] LOCATION_WAY = 2'd1;
  localparam logic [1:0] LOCATION_CAM = 2'd2;

  logic        s3_valid;
  logic        s4_valid;
  logic        s5_valid;
  logic        s6_valid;
  logic [2:0]  frame_reason;
  logic        context_read;
  logic [9:0]  frame_vsi;
  frame_t      frame_next;
  frame_t      s4_frame;
  logic        s4_looked_up;
  frame_t      s6_frame;
  logic        s6_looked_up;
  frame_t      s7_frame;
  logic [57:0] lookup_key;
  logic [48:0] compare_tag;
  logic        compare_pending;
  logic [3:0]  way_valid;
  logic [3:0]  way_hit;
  logic [1:0]  chosen_way;
  logic        way_hit_any;
  logic [1:0]  way_index;
  logic [8:0]  way_destination;
  logic [3:0]  way_age;
  logic        way_static;
  logic        way_multiple;
  logic        ways_full;
  logic        da_hit;
  logic        da_multiple;
  logic        s6_da_hit;
  logic [8:0]  s6_da_destination;
  logic        sa_hit;
  logic        hit_static;
  logic [3:0]  hit_age;
  logic [8:0]  hit_destination;
  logic        sa_multiple;
  logic        learning;
  logic        learn_request;
  logic        learn_drop_full;
  logic [1:0]  hit_location;
  logic        frame4_clock;
  logic        tag_clock;
  logic        way_clock;
  logic        frame6_clock;
  logic        frame7_clock;

  // Advance frame valid bits
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      s7_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
      s7_valid <= s6_valid;
    end
  end

  // Find the drop reason
  assign frame_reason = s2_reason != 3'd0 ? s2_reason :
                        !s2_word[31] ? 3'd3 :
                        s2_word[30] != s2_kind ? 3'd4 :
                        s2_sa[40] ? 3'd5 :
                        3'd0;

  // Clear the context fields of a frame whose context was not read
  assign context_read = s2_reason == 3'd0;
  assign frame_vsi = context_read ? s2_word[9:0] : 10'd0;

  // Look up the DA bucket, then the SA bucket
  // Context holds the s2 fields for two cycles, so the SA lookup in the second cycle reads them too.
  assign lookup_key = {frame_vsi, s3_valid ? s2_sa : s2_da};
  assign lookup_enable = (s2_valid || s3_valid) && frame_reason == 3'd0;

  lfe_hash u_hash (
    .key    (lookup_key),
    .bucket (lookup_bucket)
  );

  // Collect the frame fields
  always_comb begin
    frame_next.handle = s2_handle;
    frame_next.ingress_context = context_read ? s2_context : 9'd0;
    frame_next.kind = s2_kind;
    frame_next.reason = frame_reason;
    frame_next.group = context_read ? s2_word[11:10] : 2'd0;
    frame_next.control_word = context_read && s2_word[29];
    frame_next.vsi = frame_vsi;
    frame_next.da_group = s2_da[40];
    frame_next.sa = s2_sa;
    frame_next.sa_bucket = lookup_bucket;
  end

  lfe_clock_gate u_frame4_gate (
    .clk         (clk),
    .enable      (s3_valid),
    .test_enable (scan_en),
    .gated_clock (frame4_clock)
  );

  always_ff @(posedge frame4_clock) begin
    s4_frame <= frame_next;
    s4_looked_up <= frame_reason == 3'd0;
  end

  // Search the CAM one cycle after each bucket read
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      search_valid <= 1'b0;
      compare_pending <= 1'b0;
    end else begin
      search_valid <= lookup_enable;
      compare_pending <= search_valid;
    end
  end

  assign search_key = s3_valid ? {frame_vsi, s2_da} : {s4_frame.vsi, s4_frame.sa};

  // Keep the tag for the way compare
  lfe_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (search_valid),
    .test_enable (scan_en),
    .gated_clock (tag_clock)
  );

  always_ff @(posedge tag_clock) begin
    compare_tag <= search_key[57:9];
  end

  // Compare the four ways
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_valid[w] = lookup_data[64 * w + 63];
      way_hit[w] = way_valid[w] && {lookup_data[64 * w + 32 +: 17], lookup_data[64 * w +: 32]} == compare_tag;
    end
  end

  // Choose the lowest hit way
  always_comb begin
    chosen_way = 2'd3;
    for (int w = 3; w >= 0; w--) begin
      if (way_hit[w]) begin
        chosen_way = 2'(w);
      end
    end
  end

  // Register the way result
  lfe_clock_gate u_way_gate (
    .clk         (clk),
    .enable      (compare_pending),
    .test_enable (scan_en),
    .gated_clock (way_clock)
  );

  always_ff @(posedge way_clock or negedge reset_n) begin
    if (!reset_n) begin
      way_hit_any <= 1'b0;
      way_index <= 2'd0;
      way_destination <= 9'd0;
      way_age <= 4'd0;
      way_static <= 1'b0;
      way_multiple <= 1'b0;
      ways_full <= 1'b0;
    end else begin
      way_hit_any <= |way_hit;
      way_index <= chosen_way;
      way_destination <= lookup_data[64 * chosen_way + 49 +: 9];
      way_age <= lookup_data[64 * chosen_way + 58 +: 4];
      way_static <= lookup_data[64 * chosen_way + 62];
      way_multiple <= (way_hit & (way_hit - 4'd1)) != 4'd0;
      ways_full <= &way_valid;
    end
  end

  // Choose the DA destination, a way ahead of the CAM
  assign egress_context = way_hit_any ? way_destination : search_destination;
  assign egress_read = s5_valid;
  assign da_hit = s4_looked_up && (way_hit_any || search_hit);
  assign da_multiple = s4_looked_up && (way_multiple || search_multiple || (way_hit_any && search_hit));

  lfe_clock_gate u_frame6_gate (
    .clk         (clk),
    .enable      (s5_valid),
    .test_enable (scan_en),
    .gated_clock (frame6_clock)
  );

  always_ff @(posedge frame6_clock) begin
    s6_frame <= s4_frame;
    s6_looked_up <= s4_looked_up;
    s6_da_hit <= da_hit;
    s6_da_destination <= egress_context;
  end

  // Merge the SA result, a way ahead of the CAM
  assign sa_hit = way_hit_any || search_hit;
  assign hit_static = way_hit_any ? way_static : search_static;
  assign hit_age = way_hit_any ? way_age : search_age;
  assign hit_destination = way_hit_any ? way_destination : search_destination;
  assign hit_location = !sa_hit ? LOCATION_MISS : way_hit_any ? LOCATION_WAY : LOCATION_CAM;
  assign sa_multiple = s6_looked_up && (way_multiple || search_multiple || (way_hit_any && search_hit));

  // Request a learn, move or refresh
  assign learning = s6_valid && s6_looked_up && learn_enable;
  assign learn_request = learning && (sa_hit ? !hit_static && (hit_destination != s6_frame.ingress_context || hit_age != 4'd0) :
                                               !(ways_full && search_full));
  assign learn_drop_full = learning && !sa_hit && ways_full && search_full;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      learn_valid <= 1'b0;
      event_learn_drop_full <= 1'b0;
      event_multiple_hit <= 1'b0;
    end else begin
      learn_valid <= learn_request;
      event_learn_drop_full <= learn_drop_full;
      event_multiple_hit <= (s5_valid && da_multiple) || (s6_valid && sa_multiple);
    end
  end

  // Hand the frame to the decision and the learn unit
  lfe_clock_gate u_frame7_gate (
    .clk         (clk),
    .enable      (s6_valid),
    .test_enable (scan_en),
    .gated_clock (frame7_clock)
  );

  always_ff @(posedge frame7_clock) begin
    s7_frame <= s6_frame;
    s7_da_hit <= s6_da_hit;
    s7_da_destination <= s6_da_destination;
    learn_location <= hit_location;
    learn_way <= way_index;
    learn_cam_index <= search_index;
  end

  assign s7_handle = s7_frame.handle;
  assign s7_context = s7_frame.ingress_context;
  assign s7_kind = s7_frame.kind;
  assign s7_reason = s7_frame.reason;
  assign s7_group = s7_frame.group;
  assign s7_control_word = s7_frame.control_word;
  assign s7_vsi = s7_frame.vsi;
  assign s7_da_group = s7_frame.da_group;
  assign learn_key = {s7_frame.vsi, s7_frame.sa};
  assign learn_destination = s7_frame.ingress_context;
  assign learn_bucket = s7_frame.sa_bucket;

endmodule
