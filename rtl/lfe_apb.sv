// APB slave and crossing
module lfe_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_reset_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        clearing,
  input  logic        clear_write,
  input  logic [8:0]  clear_address,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        access_start,
  output logic [15:0] access_address,
  output logic        access_write,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data,
  input  logic        access_error
);

  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_SETTLE,
    BUS_BUSY,
    BUS_REPLY
  } bus_state_t;

  localparam logic [1:0] SETTLE_LAST = 2'd2;
  localparam logic [8:0] CLEAR_NEAR_END = 9'd496;

  logic        apb_reset_n;
  logic        bus_release;
  logic        bus_running;
  logic        core_reset_pclk_n;
  logic        core_release;
  logic        core_running;
  logic        pclk_sync_reset_n;

  bus_state_t  bus_state;
  logic        pready_hold;
  logic        request;
  logic [15:0] held_address;
  logic        held_write;
  logic [31:0] held_write_data;
  logic        ack_sync;
  logic        available_sync;
  logic        handshake_idle;
  logic        take;
  logic        capture;
  logic [1:0]  settle_count;
  logic        settle_done;
  logic        start;
  logic        refuse;
  logic        answer;
  logic        abandon;
  logic        held_clock;
  logic        prdata_clock;

  logic        request_core;
  logic        available;
  logic        busy;
  logic        ack;
  logic        begin_access;
  logic [31:0] response_data;
  logic        response_error;
  logic        capture_clock;
  logic        response_clock;

  // Synchronize the APB reset into pclk
  lfe_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .reset_in_n  (presetn),
    .scan_mode   (scan_mode),
    .reset_out_n (apb_reset_n)
  );

  // Synchronize the core reset into pclk
  lfe_reset_sync u_core_reset_sync (
    .clk         (pclk),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_reset_pclk_n)
  );

  // Turn both resets into synchronous clears
  // These two flop pairs take the asynchronous assertion of each reset, so that no pclk flop of the handshake
  // changes between clock edges when either reset falls.
  always_ff @(posedge pclk) begin
    bus_release <= apb_reset_n;
    bus_running <= bus_release;
    core_release <= core_reset_pclk_n;
    core_running <= core_release;
  end

  // Reset the pclk synchronizers from the clear in operation and from the pin in scan mode
  assign pclk_sync_reset_n = scan_mode ? rst_n : core_running;

  // Synchronize the acknowledge and the core state
  lfe_sync u_ack_sync (
    .clk      (pclk),
    .reset_n  (pclk_sync_reset_n),
    .data_in  (ack),
    .data_out (ack_sync)
  );

  lfe_sync u_available_sync (
    .clk      (pclk),
    .reset_n  (pclk_sync_reset_n),
    .data_in  (available),
    .data_out (available_sync)
  );

  // Decide the bus step
  // The held values are taken at once, and the request rises three edges later. A presetn pulse that ended just
  // before an access began clears the state machine within those edges, so that access is taken again and runs
  // once.
  assign handshake_idle = ~request & ~ack_sync;
  assign take = bus_running & (bus_state == BUS_IDLE) & apb_psel & handshake_idle;
  assign capture = take & available_sync;
  assign settle_done = bus_running & (bus_state == BUS_SETTLE) & (settle_count == SETTLE_LAST);
  assign start = settle_done & available_sync;
  assign refuse = (take | settle_done) & ~available_sync;
  assign answer = (bus_state == BUS_BUSY) & core_running & request & ack_sync;
  assign abandon = (bus_state == BUS_BUSY) & ~core_running;

  // Bus state machine
  // A reply ends at the edge that completes the access phase.
  always_ff @(posedge pclk) begin
    if (!bus_running) begin
      bus_state <= BUS_IDLE;
      pready_hold <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      case (bus_state)
        BUS_IDLE: begin
          if (refuse) begin
            bus_state <= BUS_REPLY;
            pready_hold <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (take) begin
            bus_state <= BUS_SETTLE;
            settle_count <= 2'd0;
          end
        end
        BUS_SETTLE: begin
          if (refuse) begin
            bus_state <= BUS_REPLY;
            pready_hold <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (start) begin
            bus_state <= BUS_BUSY;
          end else begin
            settle_count <= settle_count + 2'd1;
          end
        end
        BUS_BUSY: begin
          if (abandon) begin
            bus_state <= BUS_REPLY;
            pready_hold <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (answer) begin
            bus_state <= BUS_REPLY;
            pready_hold <= 1'b1;
            apb_pslverr <= response_error;
          end
        end
        default: begin
          if (apb_psel & apb_penable) begin
            bus_state <= BUS_IDLE;
            pready_hold <= 1'b0;
            apb_pslverr <= 1'b0;
          end
        end
      endcase
    end
  end

  // Read data
  lfe_clock_gate u_prdata_gate (
    .clk         (pclk),
    .enable      (answer | refuse | abandon | ~bus_running),
    .test_enable (scan_en),
    .gated_clock (prdata_clock)
  );

  always_ff @(posedge prdata_clock) begin
    apb_prdata <= answer ? response_data : 32'd0;
  end

  // Hold pready low from the reset until the bus state machine is cleared
  assign apb_pready = pready_hold & apb_reset_n & bus_running;

  // Raise the request and drop it on the acknowledge
  always_ff @(posedge pclk) begin
    if (!core_running) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (ack_sync) begin
      request <= 1'b0;
    end
  end

  // Hold the address, data and direction
  lfe_clock_gate u_held_gate (
    .clk         (pclk),
    .enable      (capture | ~core_running),
    .test_enable (scan_en),
    .gated_clock (held_clock)
  );

  always_ff @(posedge held_clock) begin
    if (!core_running) begin
      held_address <= 16'd0;
      held_write <= 1'b0;
      held_write_data <= 32'd0;
    end else begin
      held_address <= apb_paddr;
      held_write <= apb_pwrite;
      held_write_data <= apb_pwdata;
    end
  end

  // Synchronize the request into the core
  lfe_sync u_request_sync (
    .clk      (clk),
    .reset_n  (core_reset_n),
    .data_in  (request),
    .data_out (request_core)
  );

  // Open the core to accesses near the end of the clear
  // The bus side sees the opening two pclk edges late, so it is given sixteen words before the clear ends. An access
  // that reaches the core in those last cycles waits for the end of the clear.
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      available <= 1'b0;
    end else if (~clearing | (clear_write & (clear_address >= CLEAR_NEAR_END))) begin
      available <= 1'b1;
    end
  end

  // Start one access for each request
  assign begin_access = request_core & ~busy & ~ack & ~clearing;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      access_start <= 1'b0;
      busy <= 1'b0;
      ack <= 1'b0;
    end else begin
      access_start <= begin_access;
      if (begin_access) begin
        busy <= 1'b1;
      end else if (access_done) begin
        busy <= 1'b0;
      end
      if (busy & access_done) begin
        ack <= 1'b1;
      end else if (!request_core) begin
        ack <= 1'b0;
      end
    end
  end

  // Capture the held access
  lfe_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (begin_access),
    .test_enable (scan_en),
    .gated_clock (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    access_address <= held_address;
    access_write <= held_write;
    access_write_data <= held_write_data;
  end

  // Keep the response while the acknowledge is high
  lfe_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (busy & access_done),
    .test_enable (scan_en),
    .gated_clock (response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_data <= access_read_data;
    response_error <= access_error;
  end

endmodule
