// Link-status pre-counters of one group of 16 links and their round-robin flush into the status macro.
module tlm_link_status
  import tlm_pkg::*;
#(
  parameter int GROUP = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic [95:0] pulse,              // 6 * local link + type

  input  logic        op_valid,
  input  logic [1:0]  op_code,
  input  logic [5:0]  op_addr,            // {link, word}
  output logic        op_ready,
  output logic        rsp_valid,
  output logic [63:0] rsp_data,

  output logic [5:0]  flush_uncorrected
);

  localparam int WORDS = STATUS_TYPES / 2;
  localparam int SLOTS = GROUP_LINKS * WORDS;
  localparam int COUNT_WIDTH = 6;

  // The group clock runs this many cycles after the last pulse, so every slot is visited once after it.
  localparam logic [5:0] QUIET_CYCLES = 6'(SLOTS);

  logic                   gated_clk;
  logic [95:0]            pulse_in;          // registered port pulses
  logic                   any_pulse;
  logic                   busy;

  logic [3:0]             slot_link;
  logic [1:0]             slot_word;
  logic                   last_word;
  logic                   first_rotation;
  logic [5:0]             quiet;
  logic [GROUP_LINKS-1:0] link_hot;
  logic [WORDS-1:0]       word_hot;
  logic [SLOTS-1:0]       visit;

  logic [COUNT_WIDTH-1:0] count [2*SLOTS];
  logic [95:0]            pulse_kept;
  logic [SLOTS-1:0]       slot_clear;
  logic [SLOTS-1:0]       slot_enable;
  logic [SLOTS-1:0]       slot_nonzero;      // either pre-counter of the slot above zero

  logic [COUNT_WIDTH-1:0] flush_low;
  logic [COUNT_WIDTH-1:0] flush_high;
  logic                   flush_nonzero;
  logic                   access;

  logic                   add_valid;         // macro data stage
  logic                   add_first;
  logic                   add_respond;
  logic                   add_clear;
  logic                   add_uncorrected;
  logic [5:0]             add_address;
  logic [COUNT_WIDTH-1:0] add_low;
  logic [COUNT_WIDTH-1:0] add_high;
  logic [63:0]            stored;
  logic [31:0]            low_sum;
  logic [31:0]            high_sum;
  logic                   low_carry;
  logic                   high_carry;

  logic                   write_valid;       // write stage
  logic                   write_respond;
  logic                   write_clear;
  logic [5:0]             write_address;
  logic [63:0]            result;

  logic [63:0]            read_data;

  // PULSE REGISTER
  // The pulses cross the die from the MACs, so they are registered on the ungated clock before
  // they reach the group clock gate, whose clock arrives ahead of the registers' mean.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pulse_in <= '0;
    end else begin
      pulse_in <= pulse;
    end
  end

  // CLOCK GATE
  // The group clock stops one rotation after the last pulse, when every pre-counter has been
  // flushed. An idle group with its links up then takes no clock edges.
  assign any_pulse = |pulse_in;
  assign busy = first_rotation | (|quiet) | add_valid | write_valid;

  tlm_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (!rst_n | any_pulse | op_valid | busy),
    .test_mode (test_mode),
    .gclk      (gated_clk)
  );

  // ROTATION
  assign last_word = slot_word == 2'(WORDS - 1);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      slot_link <= '0;
      slot_word <= '0;
      first_rotation <= 1'b1;
      quiet <= '0;
    end else begin
      slot_word <= last_word ? 2'd0 : slot_word + 2'd1;
      if (last_word) begin
        slot_link <= slot_link + 4'd1;
      end
      if (last_word && &slot_link) begin
        first_rotation <= 1'b0;
      end
      if (any_pulse) begin
        quiet <= QUIET_CYCLES;
      end else if (|quiet) begin
        quiet <= quiet - 6'd1;
      end
    end
  end

  // slot decode
  always_comb begin
    for (int l = 0; l < GROUP_LINKS; l++) begin
      link_hot[l] = slot_link == 4'(l);
    end
    for (int w = 0; w < WORDS; w++) begin
      word_hot[w] = slot_word == 2'(w);
    end
    for (int s = 0; s < SLOTS; s++) begin
      visit[s] = link_hot[s / WORDS] & word_hot[s % WORDS];
    end
  end

  // PRE-COUNTERS
  // Slot s holds counters 2s and 2s+1, the two types of one macro word. Reset acts as a flush of
  // every slot with its pulses dropped, which costs less than a reset on each counter bit.
  // A slot is flushed once in every 48 clocked cycles and takes at most one pulse a cycle per
  // type, so a counter never passes 48 and needs no saturation.
  assign pulse_kept = pulse_in & {96{rst_n}};

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    assign slot_clear[s] = visit[s] | !rst_n;
    assign slot_enable[s] = pulse_in[2*s] | pulse_in[2*s+1] | slot_clear[s];

    always_ff @(posedge gated_clk) begin
      if (slot_enable[s]) begin
        count[2*s] <= slot_clear[s] ? COUNT_WIDTH'(pulse_kept[2*s]) : count[2*s] + COUNT_WIDTH'(pulse_in[2*s]);
        count[2*s+1] <= slot_clear[s] ? COUNT_WIDTH'(pulse_kept[2*s+1]) : count[2*s+1] + COUNT_WIDTH'(pulse_in[2*s+1]);
        slot_nonzero[s] <= slot_clear[s] ? pulse_kept[2*s] | pulse_kept[2*s+1] : 1'b1;
      end
    end
  end

  // FLUSH SELECT
  always_comb begin
    flush_low = '0;
    flush_high = '0;
    for (int s = 0; s < SLOTS; s++) begin
      flush_low = flush_low | (count[2*s] & {COUNT_WIDTH{visit[s]}});
      flush_high = flush_high | (count[2*s+1] & {COUNT_WIDTH{visit[s]}});
    end
  end

  // A flag per slot keeps the 576-bit select out of the macro enable and the add-stage valid
  assign flush_nonzero = |(slot_nonzero & visit);
  assign op_ready = op_valid && op_addr == {slot_link, slot_word};
  assign access = flush_nonzero | op_ready | first_rotation;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
      add_respond <= 1'b0;
      add_clear <= 1'b0;
      add_uncorrected <= 1'b0;
    end else begin
      add_valid <= access;
      add_respond <= op_ready;
      add_clear <= op_ready && op_code == UNIT_READ_CLEAR;
      add_uncorrected <= access && slot_word == 2'd0;
    end
  end

  // Loaded in every clocked cycle, since add_valid qualifies them and an enable from access would
  // reach a clock gate near the root too late
  always_ff @(posedge gated_clk) begin
    add_first <= first_rotation;
    add_address <= {slot_link, slot_word};
    add_low <= flush_low;
    add_high <= flush_high;
  end

  // MACRO
  // The first rotation after reset skips the read and adds to zero, since the macro holds no
  // counts yet.
  tlm_rf64x64_ram u_ram (
    .clk        (gated_clk),
    .read_en    ((flush_nonzero | op_ready) & !first_rotation),
    .read_addr  ({slot_link, slot_word}),
    .read_data  (read_data),
    .write_en   (write_valid),
    .write_addr (write_address),
    .write_data (result & {64{!write_clear}})
  );

  // SATURATING ADD
  assign stored = add_first ? '0 : read_data;
  assign {low_carry, low_sum} = {1'b0, stored[31:0]} + 33'(add_low);
  assign {high_carry, high_sum} = {1'b0, stored[63:32]} + 33'(add_high);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_respond <= 1'b0;
      write_clear <= 1'b0;
    end else begin
      write_valid <= add_valid;
      write_respond <= add_respond;
      write_clear <= add_clear;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (add_valid) begin
      write_address <= add_address;
      result <= {high_sum | {32{high_carry}}, low_sum | {32{low_carry}}};
    end
  end

  // OUTPUTS
  assign rsp_valid = write_respond;
  assign rsp_data = result;
  assign flush_uncorrected = add_high & {COUNT_WIDTH{add_uncorrected}};

endmodule
