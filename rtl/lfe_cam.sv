// MAC overflow CAM

module lfe_cam #(
  parameter int DEPTH = 64
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        search_valid,
  input  logic [57:0] search_key,
  output logic        search_hit,
  output logic [6:0]  search_index,
  output logic [8:0]  search_destination,
  output logic [3:0]  search_age,
  output logic        search_static,
  output logic        search_multiple,
  output logic        search_full,
  input  logic        write_enable,
  input  logic [6:0]  write_index,
  input  logic [72:0] write_entry,
  input  logic [6:0]  read_index,
  output logic [72:0] read_entry,
  output logic        free_found,
  output logic [6:0]  free_index,
  output logic        full
);

  localparam int GROUP_SIZE = 16;
  localparam int GROUPS = (DEPTH + GROUP_SIZE - 1) / GROUP_SIZE;
  localparam int LEVELS = $clog2(DEPTH);
  localparam int LEAVES = 1 << LEVELS;

  typedef struct packed {
    logic        any;
    logic        multiple;
    logic [6:0]  index;
    logic [13:0] fields;
  } match_t;

  logic [DEPTH-1:0]    valid;
  logic [71:0]         stored [DEPTH];
  logic [57:0]         key_copy [GROUPS];
  logic [DEPTH-1:0]    hit;
  match_t [LEAVES-1:0] hit_tree [LEVELS + 1];
  match_t [LEAVES-1:0] free_tree [LEVELS + 1];
  match_t              hit_root;
  logic [13:0]         hit_fields;
  logic                search_pending;
  logic                result_clock;
  logic [72:0]         readable [128];

  // Combine two halves, the lower one first
  function automatic match_t merge(input match_t lower, input match_t upper);
    match_t joined;
    joined.any = lower.any || upper.any;
    joined.multiple = lower.multiple || upper.multiple || (lower.any && upper.any);
    joined.index = lower.any ? lower.index : upper.index;
    joined.fields = lower.any ? lower.fields : upper.fields;
    return joined;
  endfunction

  // Store entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clock;
    logic        entry_valid;
    logic [71:0] entry_fields;

    lfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable && write_index == 7'(i)),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge reset_n) begin
      if (!reset_n) begin
        entry_valid <= 1'b0;
      end else begin
        entry_valid <= write_entry[72];
      end
    end

    always_ff @(posedge entry_clock) begin
      entry_fields <= write_entry[71:0];
    end

    assign valid[i] = entry_valid;
    assign stored[i] = entry_fields;
  end

  // Copy the search key per group
  // Each copy drives only its own group of entries, so synthesis must keep the copies apart.
  for (genvar g = 0; g < GROUPS; g++) begin : g_key
    logic        key_clock;
    logic [57:0] key;

    lfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (search_valid),
      .test_enable (scan_en),
      .gated_clock (key_clock)
    );

    always_ff @(posedge key_clock) begin
      key <= search_key;
    end

    assign key_copy[g] = key;
  end

  // Compare keys
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      hit[i] = valid[i] && stored[i][57:0] == key_copy[i / GROUP_SIZE];
    end
  end

  // Find the lowest hit
  // A tree of two-way merges keeps the compare to result path at about six multiplexer levels.
  always_comb begin
    for (int level = 0; level <= LEVELS; level++) begin
      hit_tree[level] = '0;
    end
    for (int i = 0; i < DEPTH; i++) begin
      hit_tree[0][i].any = hit[i];
      hit_tree[0][i].index = 7'(i);
      hit_tree[0][i].fields = stored[i][71:58];
    end
    for (int level = 1; level <= LEVELS; level++) begin
      for (int node = 0; node < (LEAVES >> level); node++) begin
        hit_tree[level][node] = merge(hit_tree[level - 1][2 * node], hit_tree[level - 1][2 * node + 1]);
      end
    end
  end

  assign hit_root = hit_tree[LEVELS][0];
  assign hit_fields = hit_root.any ? hit_root.fields : 14'd0;

  // Register the search result
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      search_pending <= 1'b0;
    end else begin
      search_pending <= search_valid;
    end
  end

  lfe_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (search_pending),
    .test_enable (scan_en),
    .gated_clock (result_clock)
  );

  always_ff @(posedge result_clock or negedge reset_n) begin
    if (!reset_n) begin
      search_hit <= 1'b0;
      search_index <= 7'd0;
      search_destination <= 9'd0;
      search_age <= 4'd0;
      search_static <= 1'b0;
      search_multiple <= 1'b0;
      search_full <= 1'b0;
    end else begin
      search_hit <= hit_root.any;
      search_index <= hit_root.any ? hit_root.index : 7'd0;
      search_destination <= hit_fields[8:0];
      search_age <= hit_fields[12:9];
      search_static <= hit_fields[13];
      search_multiple <= hit_root.multiple;
      search_full <= &valid;
    end
  end

  // Read one entry
  for (genvar i = 0; i < 128; i++) begin : g_read
    if (i < DEPTH) begin : g_used
      assign readable[i] = {valid[i], stored[i]};
    end else begin : g_unused
      assign readable[i] = 73'd0;
    end
  end

  assign read_entry = readable[read_index];

  // Find the lowest free entry
  always_comb begin
    for (int level = 0; level <= LEVELS; level++) begin
      free_tree[level] = '0;
    end
    for (int i = 0; i < DEPTH; i++) begin
      free_tree[0][i].any = !valid[i];
      free_tree[0][i].index = 7'(i);
    end
    for (int level = 1; level <= LEVELS; level++) begin
      for (int node = 0; node < (LEAVES >> level); node++) begin
        free_tree[level][node] = merge(free_tree[level - 1][2 * node], free_tree[level - 1][2 * node + 1]);
      end
    end
  end

  assign free_found = free_tree[LEVELS][0].any;
  assign free_index = free_tree[LEVELS][0].any ? free_tree[LEVELS][0].index : 7'd0;

  assign full = &valid;

endmodule
