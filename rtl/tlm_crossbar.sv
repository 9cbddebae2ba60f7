// Steers lane events by link[1:0] into one two-entry queue per lane and bank.
module tlm_crossbar
  import tlm_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic        [LANES-1:0]               lane_valid,
  input  lane_event_t [LANES-1:0]               lane_event,
  output logic        [BANKS-1:0][LANES-1:0]    head_valid,
  output bank_event_t [BANKS-1:0][LANES-1:0]    head_event,
  input  logic        [BANKS-1:0][LANES-1:0]    head_pop,
  output logic        [BANKS-1:0][LANES-1:0]    overflow
);

  // BANK FORM OF EACH LANE EVENT
  bank_event_t [LANES-1:0] arriving;

  for (genvar l = 0; l < LANES; l++) begin : g_arriving
    assign arriving[l].epoch = lane_event[l].epoch;
    assign arriving[l].bytes = lane_event[l].bytes;
    assign arriving[l].drop = lane_event[l].drop;
    assign arriving[l].entry = {lane_event[l].link[5:2], lane_event[l].cls};
  end

  // QUEUES
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      logic        push;
      logic        pop;
      logic        tail_valid;   // second entry held behind the head
      bank_event_t tail_event;
      logic        head_load;
      logic        tail_load;

      assign push = lane_valid[l] && lane_event[l].link[1:0] == b[1:0];
      assign pop = head_pop[b][l];

      // A full queue still takes an event in the cycle its head is granted
      assign overflow[b][l] = push && tail_valid && !pop;

      assign head_load = pop || !head_valid[b][l];
      assign tail_load = push && head_valid[b][l] && (tail_valid == pop);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          head_valid[b][l] <= 1'b0;
          tail_valid <= 1'b0;
        end else begin
          if (head_load) begin
            head_valid[b][l] <= tail_valid || push;
          end
          if (pop || tail_load) begin
            tail_valid <= tail_load;
          end
        end
      end

      always_ff @(posedge clk) begin
        if (head_load) begin
          head_event[b][l] <= tail_valid ? tail_event : arriving[l];
        end
        if (tail_load) begin
          tail_event <= arriving[l];
        end
      end
    end
  end

endmodule
