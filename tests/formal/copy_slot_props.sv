// COPY SLOT ACCOUNTING
// A slot is counted from its grant until its packet word is written: in the read stage while the
// copied bit is looked up, in the add stage while the byte word is written, then in the queue
// between the pop and push pointers.
module tlm_copy_slot_props (
  input logic       clk,
  input logic       rst_n,
  input logic [2:0] slots_used,
  input logic [2:0] push_pointer,
  input logic [2:0] pop_pointer,
  input logic       read_reserve,
  input logic       add_copy,
  input logic       packet_write
);

  logic       reset_seen = 1'b0;
  logic [2:0] queued;

  assign queued = push_pointer - pop_pointer;

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  always_comb begin
    if (!reset_seen) assume (!rst_n);
  end

  always_comb begin
    if (reset_seen) begin
      slots_accounted: assert (4'(slots_used) == 4'(read_reserve) + 4'(add_copy) + 4'(queued));
      slots_bounded: assert (slots_used <= 3'd4);
      queue_bounded: assert (queued <= 3'd4);
      full_queue_takes_no_push: assert (!(queued == 3'd4 && add_copy));
      full_queue_pops: assert (queued != 3'd4 || packet_write);
    end
  end

endmodule

bind tlm_counter_bank tlm_copy_slot_props u_copy_slot_props (
  .clk          (clk),
  .rst_n        (rst_n),
  .slots_used   (slots_used),
  .push_pointer (push_pointer),
  .pop_pointer  (pop_pointer),
  .read_reserve (read_reserve),
  .add_copy     (add_copy),
  .packet_write (packet_write)
);

// CELLS
// The gate is taken as always open. A closed gate only repeats the state of the cycle before,
// so the states reached with gating are a subset of those reached without it.
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  assign GCLK = CLK;
endmodule

// The macro data is left free, since no control state depends on it.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);
  (* anyseq *) logic [63:0] free_data;
  assign rdata_out = free_data;
endmodule
