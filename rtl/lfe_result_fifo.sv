// Result FIFO
module lfe_result_fifo (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        result_write,
  input  logic [95:0] result_word,
  input  logic        result_ready,
  output logic        result_valid,
  output logic [95:0] result_data,
  output logic        slot_free
);

  // The output register is the eighth slot, so the store holds seven.
  localparam int STORE_DEPTH = 7;
  localparam logic [2:0] LAST = 3'(STORE_DEPTH - 1);

  logic [95:0] store [STORE_DEPTH];
  logic [95:0] head;
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [2:0]  count;

  logic        take;
  logic        output_free;
  logic        store_empty;
  logic        load_from_store;
  logic        load_from_input;
  logic        store_write;
  logic        output_clock;
  logic [STORE_DEPTH-1:0] entry_enable;
  logic [STORE_DEPTH-1:0] entry_clock;

  // Decide where the next word goes
  assign take = result_valid & result_ready;
  assign output_free = ~result_valid | take;
  assign store_empty = (count == 3'd0);
  assign load_from_store = output_free & ~store_empty;
  assign load_from_input = output_free & store_empty & result_write;
  assign store_write = result_write & ~load_from_input;

  // Move the pointers
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 3'd0;
    end else begin
      if (store_write) begin
        write_pointer <= (write_pointer == LAST) ? 3'd0 : write_pointer + 3'd1;
      end
      if (load_from_store) begin
        read_pointer <= (read_pointer == LAST) ? 3'd0 : read_pointer + 3'd1;
      end
      if (store_write & ~load_from_store) begin
        count <= count + 3'd1;
      end else if (load_from_store & ~store_write) begin
        count <= count - 3'd1;
      end
    end
  end

  // Write the store
  for (genvar entry = 0; entry < STORE_DEPTH; entry++) begin : g_entry
    logic [95:0] word;

    assign entry_enable[entry] = store_write & (write_pointer == 3'(entry));

    lfe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable[entry]),
      .test_enable (scan_en),
      .gated_clock (entry_clock[entry])
    );

    always_ff @(posedge entry_clock[entry]) begin
      word <= result_word;
    end

    assign store[entry] = word;
  end

  // Select the oldest stored word
  always_comb begin
    head = store[0];
    for (int entry = 1; entry < STORE_DEPTH; entry++) begin
      if (read_pointer == 3'(entry)) begin
        head = store[entry];
      end
    end
  end

  // Output register
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
    end else if (output_free) begin
      result_valid <= load_from_store | load_from_input;
    end
  end

  lfe_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load_from_store | load_from_input),
    .test_enable (scan_en),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock or negedge reset_n) begin
    if (!reset_n) begin
      result_data <= 96'd0;
    end else begin
      result_data <= store_empty ? result_word : head;
    end
  end

  // Free a slot as a result is taken
  assign slot_free = take;

endmodule
