// Sticky status bits with their enables, clocked on the ungated core clock.
module tlm_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        set_overrun,
  input  logic        set_queue_overflow,
  input  logic        set_bad_request,
  input  logic        write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [63:0] status
);

  logic [2:0] sticky;
  logic [2:0] enable;
  logic [2:0] set;

  assign set = {set_bad_request, set_queue_overflow, set_overrun};

  // STICKY BITS
  // A set in the cycle of a write-one-to-clear wins, so an event at that moment is kept.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky <= '0;
    end else begin
      sticky <= (sticky & ~({3{write}} & write_data[2:0])) | (set & enable);
    end
  end

  // ENABLES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= '0;
    end else if (write) begin
      enable <= write_data[18:16];
    end
  end

  // READ VALUE
  // Bits 3 and 19 stay zero here and are left free for a later alarm bit and its enable.
  assign status = {44'b0, 1'b0, enable, 12'b0, 1'b0, sticky};

endmodule
