// Log2 occupancy histograms of the 16 links of one sample lane, two saturating 32-bit bins per word.
module tlm_histogram
  import tlm_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        smp_valid,
  input  logic [3:0]  smp_link,
  input  logic [23:0] smp_occupancy,

  input  logic        op_valid,
  input  logic [1:0]  op_code,
  input  logic [6:0]  op_addr,     // {link, bin pair}
  output logic        op_ready,
  output logic        rsp_valid,
  output logic [63:0] rsp_data
);

  logic        gated_clk;
  logic        busy;

  logic [3:0]  sample_bin;
  logic        grant_read;
  logic        grant_read_clear;
  logic        grant_clear_all;
  logic [6:0]  grant_address;

  logic        lookup_sample;      // macro read stage
  logic        lookup_read;
  logic        lookup_read_clear;
  logic        lookup_clear_all;
  logic [6:0]  lookup_address;
  logic        lookup_half;
  logic        lookup_live;
  logic [63:0] lookup_word;

  logic        add_sample;         // add stage
  logic        add_read;
  logic        add_read_clear;
  logic        add_clear_all;
  logic [6:0]  add_address;
  logic        add_half;
  logic        add_live;
  logic        add_forward;
  logic [63:0] add_prior;
  logic [63:0] add_word;
  logic [31:0] add_bin;
  logic [31:0] add_sum;
  logic        add_carry;
  logic [31:0] add_saturated;
  logic [63:0] add_result;

  logic        write_live;         // write stage
  logic        write_respond;
  logic        write_sample;
  logic        write_read_clear;
  logic [6:0]  write_address;
  logic [63:0] result;

  logic        held_live;          // written last cycle
  logic        held_read_clear;
  logic [6:0]  held_address;
  logic [63:0] held_result;

  logic        forward_add;
  logic        forward_write;
  logic        forward_held;

  logic [127:0] word_valid;
  logic [63:0]  read_data;

  // CLOCK GATE
  assign busy = lookup_sample | lookup_read | lookup_read_clear | lookup_clear_all | add_sample | add_read | add_read_clear | add_clear_all | write_live | write_respond;

  tlm_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (!rst_n | smp_valid | op_valid | busy),
    .test_mode (test_mode),
    .gclk      (gated_clk)
  );

  // BINNING
  always_comb begin
    sample_bin = 4'd0;
    for (int k = 0; k < 14; k++) begin
      if (smp_occupancy[k]) begin
        sample_bin = 4'(k + 1);
      end
    end
    if (|smp_occupancy[23:14]) begin
      sample_bin = 4'd15;
    end
  end

  // GRANT
  assign op_ready = op_valid && !smp_valid;
  assign grant_read = op_ready && op_code == UNIT_READ;
  assign grant_read_clear = op_ready && op_code == UNIT_READ_CLEAR;
  assign grant_clear_all = op_ready && op_code == UNIT_CLEAR_ALL;
  assign grant_address = smp_valid ? {smp_link, sample_bin[3:1]} : op_addr;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      lookup_sample <= 1'b0;
      lookup_read <= 1'b0;
      lookup_read_clear <= 1'b0;
      lookup_clear_all <= 1'b0;
    end else begin
      lookup_sample <= smp_valid;
      lookup_read <= grant_read;
      lookup_read_clear <= grant_read_clear;
      lookup_clear_all <= grant_clear_all;
    end
  end

  always_ff @(posedge gated_clk) begin
    lookup_address <= grant_address;
    lookup_half <= sample_bin[0];
  end

  // MACRO
  tlm_rf128x64_ram u_ram (
    .clk        (gated_clk),
    .read_en    (smp_valid | grant_read | grant_read_clear),
    .read_addr  (grant_address),
    .read_data  (read_data),
    .write_en   (write_live & write_sample),
    .write_addr (write_address),
    .write_data (result)
  );

  // FORWARD SELECT
  // The macro read of this operation missed the writes of the three operations granted before it.
  // The newest matching one supplies the word, and a read-clear among them supplies zero.
  assign lookup_live = lookup_sample | lookup_read | lookup_read_clear;
  assign add_live = add_sample | add_read | add_read_clear;
  assign forward_add = add_live && add_address == lookup_address;
  assign forward_write = write_live && write_address == lookup_address;
  assign forward_held = held_live && held_address == lookup_address;

  always_comb begin
    if (!lookup_live || (forward_add && add_read_clear)) begin
      lookup_word = '0;
    end else if (forward_write) begin
      lookup_word = write_read_clear ? '0 : result;
    end else if (forward_held) begin
      lookup_word = held_read_clear ? '0 : held_result;
    end else if (word_valid[lookup_address]) begin
      lookup_word = read_data;
    end else begin
      lookup_word = '0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      add_sample <= 1'b0;
      add_read <= 1'b0;
      add_read_clear <= 1'b0;
      add_clear_all <= 1'b0;
    end else begin
      add_sample <= lookup_sample;
      add_read <= lookup_read;
      add_read_clear <= lookup_read_clear;
      add_clear_all <= lookup_clear_all;
    end
  end

  always_ff @(posedge gated_clk) begin
    add_address <= lookup_address;
    add_half <= lookup_half;
    add_forward <= lookup_live && forward_add && !add_read_clear;
    add_prior <= lookup_word;
  end

  // SATURATING INCREMENT
  assign add_word = add_forward ? result : add_prior;
  assign add_bin = add_half ? add_word[63:32] : add_word[31:0];
  assign {add_carry, add_sum} = {1'b0, add_bin} + 33'd1;
  assign add_saturated = add_sum | {32{add_carry}};

  always_comb begin
    add_result = add_word;
    if (add_sample && add_half) begin
      add_result[63:32] = add_saturated;
    end
    if (add_sample && !add_half) begin
      add_result[31:0] = add_saturated;
    end
  end

  // WRITE AND RESPONSE
  // A clear-all in the lookup stage cancels the operations in the add and write stages, which were
  // granted before it. Their words are neither forwarded nor marked valid, and their responses still go out.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      write_live <= 1'b0;
      write_respond <= 1'b0;
      held_live <= 1'b0;
    end else begin
      write_live <= add_live && !lookup_clear_all;
      write_respond <= add_read | add_read_clear | add_clear_all;
      held_live <= write_live && !lookup_clear_all;
    end
  end

  always_ff @(posedge gated_clk) begin
    write_sample <= add_sample;
    write_read_clear <= add_read_clear;
    held_read_clear <= write_read_clear;
  end

  always_ff @(posedge gated_clk) begin
    if (add_live || add_clear_all) begin
      write_address <= add_address;
      result <= add_result;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (write_live) begin
      held_address <= write_address;
      held_result <= result;
    end
  end

  assign rsp_valid = write_respond;
  assign rsp_data = result;

  // WORD VALID BITS
  always_ff @(posedge gated_clk) begin
    if (!rst_n || lookup_clear_all) begin
      word_valid <= '0;
    end else if (write_live && (write_sample || write_read_clear)) begin
      word_valid[write_address] <= write_sample;
    end
  end

endmodule
