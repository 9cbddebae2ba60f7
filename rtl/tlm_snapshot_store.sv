// Epoch copy of one counter bank in a single-port SRAM.
module tlm_snapshot_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        write_en,
  input  logic [7:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_en,
  input  logic [7:0]  read_addr,
  output logic [63:0] read_data
);

  logic        gclk;
  logic        read_pending;
  logic [63:0] macro_data;

  // CLOCK GATE
  tlm_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (!rst_n || write_en || read_en || read_pending),
    .test_mode (test_mode),
    .gclk      (gclk)
  );

  // MACRO
  // The bank's writes win over an export read in the same cycle
  tlm_sp256x64_ram u_ram (
    .clk        (gclk),
    .enable     (write_en || read_en),
    .write_en   (write_en),
    .addr       (write_en ? write_addr : read_addr),
    .write_data (write_data),
    .read_data  (macro_data)
  );

  // READ DATA REGISTER
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_en && !write_en;
    end
  end

  // Loads on every gated edge, and the export samples it only two cycles after its read
  always_ff @(posedge gclk) begin
    read_data <= macro_data;
  end

endmodule
