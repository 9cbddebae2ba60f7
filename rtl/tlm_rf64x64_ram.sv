// Wrapper of the 64x64 register file macro with one read and one write port.
module tlm_rf64x64_ram (
  input  logic        clk,
  input  logic        read_en,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_en,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data
);

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_en),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wen_in    (write_en),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
