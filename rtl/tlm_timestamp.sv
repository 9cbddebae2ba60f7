// Captures the time of day in ts_clk and hands each tick to core_clk.
module tlm_timestamp (
  input  logic        ts_clk,
  input  logic        ts_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic [63:0] ts_tod,
  input  logic        ts_epoch,
  input  logic        sw_tick,
  output logic        tick,
  output logic [63:0] tick_tod
);

  logic        request;
  logic        request_seen;        // request in core_clk
  logic        acknowledge;
  logic        acknowledge_seen;    // acknowledge in ts_clk
  logic        software_request;
  logic        software_seen;       // software request in ts_clk
  logic        armed;
  logic        capture;
  logic        hold_clk;
  logic [63:0] tod_hold;

  // TS_CLK SIDE
  // The acknowledge synchronizer takes no reset, so after a ts reset alone the
  // side waits for the true acknowledge to fall before it starts a new request.
  tlm_sync #(.STAGES(3), .WIDTH(1)) u_acknowledge_sync (
    .clk   (ts_clk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  tlm_sync #(.STAGES(3), .WIDTH(1)) u_software_sync (
    .clk   (ts_clk),
    .rst_n (ts_rst_n),
    .d     (software_request),
    .q     (software_seen)
  );

  // No capture while in reset, so a request dropped by a ts reset leaves the
  // hold register unchanged until the core side has let go of it.
  assign capture = ts_rst_n & !request & !acknowledge_seen & (ts_epoch | software_seen);

  always_ff @(posedge ts_clk) begin
    if (!ts_rst_n) begin
      request <= 1'b0;
    end else if (capture) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  // TIME OF DAY HOLD
  // No reset: the value is read in core_clk only while the request is high.
  tlm_clock_gate u_hold_gate (
    .clk       (ts_clk),
    .enable    (capture),
    .test_mode (test_mode),
    .gclk      (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    tod_hold <= ts_tod;
  end

  assign tick_tod = tod_hold;

  // CORE_CLK SIDE
  // The request synchronizer takes no reset either. The acknowledge follows the
  // request through a core reset too, so a request raised during the reset
  // finishes its handshake there and does not hold off the next epoch. Only
  // the arming is reset: the side arms once it has seen the true request low,
  // so a request still high at the release is acknowledged without a tick.
  tlm_sync #(.STAGES(3), .WIDTH(1)) u_request_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_seen)
  );

  assign tick = request_seen & !acknowledge & armed;

  always_ff @(posedge core_clk) begin
    acknowledge <= request_seen;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      armed <= 1'b0;
    end else begin
      armed <= armed | !request_seen;
    end
  end

  // SOFTWARE TICK
  // Any tick clears the request, so a software tick that meets an epoch
  // already on its way is served by that epoch.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      software_request <= 1'b0;
    end else if (tick) begin
      software_request <= 1'b0;
    end else if (sw_tick) begin
      software_request <= 1'b1;
    end
  end

endmodule
