// Bounded check that one counter bank keeps the traffic rule's waits through an overdue copy.
module tlm_bank_wait_env
  import tlm_pkg::*;
(
  input logic             clk,
  input logic [3:0]       lane_valid,
  input logic [3:0][47:0] lane_data,
  input logic             tick,
  input logic             op_start,
  input logic             op_clear,
  input logic [6:0]       op_entry_next
);

  // RESET
  logic [1:0] start = 2'd0;
  logic       rst_n;

  always_ff @(posedge clk) begin
    if (start != 2'd3) start <= start + 2'd1;
  end

  assign rst_n = start == 2'd3;

  // LANES AND CROSSBAR
  logic        epoch_bit = 1'b0;
  logic [3:0]  event_valid;
  lane_event_t [3:0] lane_event;
  logic [3:0][3:0] head_valid;
  bank_event_t [3:0][3:0] head_event;
  logic [3:0][3:0] head_pop;
  logic [3:0][3:0] overflow;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    tlm_event_lane u_lane (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (lane_valid[l]),
      .in_data   (lane_data[l]),
      .epoch_bit (epoch_bit),
      .out_valid (event_valid[l]),
      .out_event (lane_event[l])
    );
  end

  tlm_crossbar u_crossbar (
    .clk        (clk),
    .rst_n      (rst_n),
    .lane_valid (event_valid),
    .lane_event (lane_event),
    .head_valid (head_valid),
    .head_event (head_event),
    .head_pop   (head_pop),
    .overflow   (overflow)
  );

  assign head_pop[3:1] = '0;

  // CUT
  // The epoch bit flips at the end of the cut cycle and the bank sees the cut one cycle later.
  logic bank_cut = 1'b0;
  logic copy_busy;

  always_ff @(posedge clk) begin
    bank_cut <= tick;
    if (tick) epoch_bit <= !epoch_bit;
  end

  // MANAGEMENT
  // One operation at a time. The next one reaches the bank no sooner than six cycles after a grant.
  logic       op_valid = 1'b0;
  logic [1:0] op_code;
  logic [6:0] op_entry;
  logic       op_ready;
  logic [2:0] op_gap = 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_gap <= 3'd0;
    end else if (op_valid && op_ready) begin
      op_valid <= 1'b0;
      op_gap <= 3'd5;
    end else if (op_gap != 3'd0) begin
      op_gap <= op_gap - 3'd1;
    end else if (!op_valid && op_start) begin
      op_valid <= 1'b1;
      op_code <= op_clear ? UNIT_READ_CLEAR : UNIT_READ;
      op_entry <= op_entry_next;
    end
  end

  // BANK
  // The sweeper is overdue 4 cycles after the cut instead of 255, so an overdue copy lies within reach.
  /* verilator lint_off UNUSEDSIGNAL */
  logic        rsp_valid;
  logic [63:0] rsp_bytes;
  logic [47:0] rsp_packets;
  logic        snap_write_en;
  logic [7:0]  snap_addr;
  logic [63:0] snap_write_data;
  logic [31:0] overflow_count;
  logic [31:0] dropped_count;
  /* verilator lint_on UNUSEDSIGNAL */

  tlm_counter_bank #(.BANK(0), .PENDING_ENTRIES(3), .OVERDUE_AGE(4)) u_bank (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .head_valid      (head_valid[0]),
    .head_event      (head_event[0]),
    .head_pop        (head_pop[0]),
    .overflow        (overflow[0]),
    .cut             (bank_cut),
    .epoch_bit       (epoch_bit),
    .op_valid        (op_valid),
    .op_code         (op_code),
    .op_entry        (op_entry),
    .op_ready        (op_ready),
    .rsp_valid       (rsp_valid),
    .rsp_bytes       (rsp_bytes),
    .rsp_packets     (rsp_packets),
    .copy_busy       (copy_busy),
    .snap_write_en   (snap_write_en),
    .snap_addr       (snap_addr),
    .snap_write_data (snap_write_data),
    .overflow_count  (overflow_count),
    .dropped_count   (dropped_count)
  );

  // TRAFFIC RULE
  // Every event goes to bank 0, each lane carries at most one event every two cycles, and the bank
  // receives at most two events in any four consecutive port cycles.
  logic [3:0] valid_1 = '0;
  logic [3:0] valid_2 = '0;
  logic [3:0] valid_3 = '0;

  always_ff @(posedge clk) begin
    valid_1 <= lane_valid;
    valid_2 <= valid_1;
    valid_3 <= valid_2;
  end

  function automatic logic [2:0] count(input logic [3:0] bits);
    return 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  always_comb begin
    if (!rst_n) assume (lane_valid == 4'd0);
    assume ((lane_valid & valid_1) == 4'd0);
    assume (count(lane_valid) + count(valid_1) + count(valid_2) + count(valid_3) <= 3'd2);
    for (int l = 0; l < 4; l++) begin
      assume (lane_data[l][1:0] == 2'd0);
    end
    if (!rst_n || copy_busy || bank_cut) assume (!tick);
  end

  // WAITS
  logic [3:0][1:0] head_wait;
  logic [1:0]      read_wait;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (!rst_n || !head_valid[0][l] || head_pop[0][l]) head_wait[l] <= 2'd0;
      else if (head_wait[l] != 2'd3) head_wait[l] <= head_wait[l] + 2'd1;
    end
    if (!rst_n || !op_valid || op_ready || op_code != UNIT_READ) read_wait <= 2'd0;
    else if (read_wait != 2'd3) read_wait <= read_wait + 2'd1;
  end

  for (genvar l = 0; l < 4; l++) begin : g_event_wait
    always_comb begin
      if (rst_n) event_wait: assert (head_wait[l] <= 2'd2);
    end
  end

  always_comb begin
    if (rst_n) management_wait: assert (read_wait <= 2'd2);
  end

  // The check means something only if the worst cases are reachable
`ifdef REACH
  always_comb begin
    if (rst_n) begin
      forced_sweep: cover (u_bank.forced && u_bank.grant_sweep && |head_valid[0]);
      event_waits_two: cover (head_wait[0] == 2'd2 && u_bank.copy_pending);
      read_waits_two: cover (read_wait == 2'd2 && u_bank.copy_pending);
    end
  end
`endif

endmodule
