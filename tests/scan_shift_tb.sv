// Scan shift of the gate-level netlist, recording what every chain takes in and gives out.
`timescale 1ns/1ps

module mesite_tlm_scan_shift_tb;

  // SHIFT TIMING
  localparam real PERIOD = 10.0;
  localparam real TS_PHASE = 3.3;        // ts_clk edges fall between core_clk edges
  localparam int  RESET_CYCLES = 24;     // long enough for both resets
  localparam int  CORE_CHAINS = 7;

  logic core_clk = 0;
  logic ts_clk = 0;

  initial begin
    forever begin
      #(PERIOD / 2);
      core_clk = !core_clk;
    end
  end

  initial begin
    #(TS_PHASE);
    forever begin
      #(PERIOD / 2);
      ts_clk = !ts_clk;
    end
  end

  // PORTS
  // Functional inputs are held at zero. Only the chains move in this mode.
  logic         core_rst_n = 0;
  logic         ts_rst_n = 0;
  logic         scan_en = 1;
  logic         test_mode = 1;
  logic [7:0]   scan_in = 0;
  wire  [7:0]   scan_out;
  wire          in_tready;
  wire          out_tvalid;
  wire  [127:0] out_tdata;
  wire          out_tlast;

  mesite_tlm dut (
    .core_clk        (core_clk),
    .ts_clk          (ts_clk),
    .core_rst_n      (core_rst_n),
    .ts_rst_n        (ts_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .ev0_valid       (1'b0),
    .ev0_data        (48'd0),
    .ev1_valid       (1'b0),
    .ev1_data        (48'd0),
    .ev2_valid       (1'b0),
    .ev2_data        (48'd0),
    .ev3_valid       (1'b0),
    .ev3_data        (48'd0),
    .smp0_valid      (1'b0),
    .smp0_data       (28'd0),
    .smp1_valid      (1'b0),
    .smp1_data       (28'd0),
    .smp2_valid      (1'b0),
    .smp2_data       (28'd0),
    .smp3_valid      (1'b0),
    .smp3_data       (28'd0),
    .ls_pulse        (384'd0),
    .mgmt_in_tvalid  (1'b0),
    .mgmt_in_tready  (in_tready),
    .mgmt_in_tdata   (64'd0),
    .mgmt_in_tlast   (1'b0),
    .mgmt_out_tvalid (out_tvalid),
    .mgmt_out_tready (1'b0),
    .mgmt_out_tdata  (out_tdata),
    .mgmt_out_tlast  (out_tlast),
    .ts_tod          (64'd0),
    .ts_epoch        (1'b0)
  );

  // RUN LENGTH AND TRACE FILE
  int cycles;
  string trace_path;
  int trace;
  bit shifting = 0;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("trace=%s", trace_path)) begin
      $display("SCAN_SHIFT_TB needs +cycles=N and +trace=FILE");
      $fatal(1);
    end
    trace = $fopen(trace_path, "w");
    if (trace == 0) begin
      $display("SCAN_SHIFT_TB cannot write %s", trace_path);
      $fatal(1);
    end
  end

  // RESETS
  // Test mode takes each reset straight from its port. Both are pulsed once, so the flops outside the chains are
  // known, and then held released for the whole shift.
  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    core_rst_n = 1;
    ts_rst_n = 1;
    @(posedge core_clk);
    shifting = 1;
  end

  // PSEUDO-RANDOM SOURCES
  // One PRBS31 generator for each chain, each from its own seed.
  logic [30:0] prbs [8];

  initial begin
    for (int chain = 0; chain < 8; chain++) begin
      prbs[chain] = 31'h2545f491 ^ (31'h01000193 * (chain + 1));
    end
  end

  function automatic logic next_bit(int chain);
    logic feedback;
    feedback = prbs[chain][30] ^ prbs[chain][27];
    prbs[chain] = {prbs[chain][29:0], feedback};
    return feedback;
  endfunction

  // SHIFT
  // On each falling edge the output left by the last rising edge is recorded and the next input bit is driven, half
  // a period away from the capturing edge. A core line holds chains 6 to 0, a ts line chain 7.
  int core_lines = 0;

  always @(negedge core_clk) begin
    if (shifting) begin
      logic [CORE_CHAINS-1:0] driven;
      for (int chain = 0; chain < CORE_CHAINS; chain++) begin
        driven[chain] = next_bit(chain);
      end
      $fdisplay(trace, "core %b %b", scan_out[CORE_CHAINS-1:0], driven);
      scan_in[CORE_CHAINS-1:0] = driven;
      core_lines++;
      if (core_lines == cycles) begin
        $fclose(trace);
        $display("SCAN_SHIFT_TB DONE %0d cycles", cycles);
        $finish;
      end
    end
  end

  always @(negedge ts_clk) begin
    if (shifting) begin
      logic driven;
      driven = next_bit(7);
      $fdisplay(trace, "ts %b %b", scan_out[7], driven);
      scan_in[7] = driven;
    end
  end

endmodule
