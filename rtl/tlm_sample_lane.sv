// Input register of one occupancy sample lane.
module tlm_sample_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [27:0] in_data,
  output logic        out_valid,
  output logic [3:0]  out_link,
  output logic [23:0] out_occupancy
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_link <= in_data[3:0];
    out_occupancy <= in_data[27:4];
  end

endmodule
