// Input register of one event lane, tagging each event with the current epoch bit.
module tlm_event_lane
  import tlm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0] in_data,   // bits 47:24 reserved
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        epoch_bit,
  output logic        out_valid,
  output lane_event_t out_event
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_event.epoch <= epoch_bit;
    out_event.bytes <= in_data[23:10];
    out_event.drop <= in_data[9];
    out_event.cls <= in_data[8:6];
    out_event.link <= in_data[5:0];
  end

endmodule
