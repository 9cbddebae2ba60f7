// Epoch cut decision, snapshot export packet and the egress merge.
module tlm_export
  import tlm_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_arst_n,
  input  logic             test_mode,

  // TICK AND CUT
  input  logic             tick,
  input  logic [63:0]      tick_tod,
  input  logic             snapshot_enable,
  input  logic [3:0]       bank_copy_busy,
  output logic             cut,
  output logic             epoch_bit,
  output logic [31:0]      epoch_count,
  output logic [31:0]      overrun_count,
  output logic             overrun,

  // SNAPSHOT STORES
  output logic [3:0]       read_en,
  output logic [3:0][7:0]  read_addr,
  input  logic [3:0][63:0] read_data,

  // RESPONSES
  input  logic             rsp_valid,
  input  logic [127:0]     rsp_data,
  output logic             rsp_ready,

  // EGRESS PORT
  output logic             out_valid,
  output logic [127:0]     out_data,
  output logic             out_last,
  input  logic             out_ready
);

  typedef enum logic [1:0] {
    S_IDLE    = 2'd0,
    S_COPY    = 2'd1,
    S_HEADER  = 2'd2,
    S_ENTRIES = 2'd3
  } state_t;

  state_t        state;
  logic          gclk;
  logic          egress_busy;
  logic          take;
  logic          copies_done;
  logic [63:0]   cut_tod;

  logic          export_valid;
  logic [127:0]  export_data;
  logic          export_last;
  logic          export_ready;
  logic          header_accept;
  logic          entry_accept;

  logic [9:0]    issue_count;      // entries whose reads have been issued
  logic          phase;            // second read of an entry, its packet word
  logic          issue;
  logic          read_active;
  logic [1:0]    read_bank;
  logic [1:0]    outstanding;      // entries issued and not yet accepted
  logic [1:0]    pipe_valid;
  logic [1:0]    pipe_phase;
  logic [1:0][1:0] pipe_bank;
  logic [63:0]   arriving;

  logic [1:0]        slot_full;
  logic [1:0][63:0]  slot_bytes;
  logic [1:0][47:0]  slot_packets;
  logic              write_slot;
  logic              read_slot;
  logic [8:0]        beat_index;

  // CLOCK GATE
  tlm_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (!rst_n | tick | rsp_valid | (state != S_IDLE) | egress_busy),
    .test_mode (test_mode),
    .gclk      (gclk)
  );

  // CUT DECISION
  assign take = tick & snapshot_enable & (state == S_IDLE) & !(|bank_copy_busy);
  assign overrun = tick & snapshot_enable & !take;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      cut <= 1'b0;
      epoch_bit <= 1'b0;
      epoch_count <= '0;
    end else begin
      cut <= take;
      if (take) begin
        epoch_bit <= !epoch_bit;
        epoch_count <= epoch_count + 32'd1;
      end
    end
  end

  // The time of day comes straight from the hold register in ts_clk. It is
  // stable from before the request is seen until the acknowledge returns, so
  // it is sampled only in the tick cycle.
  always_ff @(posedge gclk) begin
    if (take) begin
      cut_tod <= tick_tod;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      overrun_count <= '0;
    end else if (overrun & !(&overrun_count)) begin
      overrun_count <= overrun_count + 32'd1;
    end
  end

  // EXPORT SEQUENCE
  // The banks raise copy_busy in reaction to the cut, so the cut cycle itself is not taken as done.
  assign copies_done = !cut & !(|bank_copy_busy);
  assign header_accept = (state == S_HEADER) & export_ready;
  assign entry_accept = (state == S_ENTRIES) & export_valid & export_ready;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      state <= S_IDLE;
    end else begin
      case (state)
        S_IDLE: begin
          if (take) begin
            state <= S_COPY;
          end
        end
        S_COPY: begin
          if (copies_done) begin
            state <= S_HEADER;
          end
        end
        S_HEADER: begin
          if (header_accept) begin
            state <= S_ENTRIES;
          end
        end
        default: begin
          if (entry_accept & export_last) begin
            state <= S_IDLE;
          end
        end
      endcase
    end
  end

  // STORE READS
  // Each entry reads its byte word, then its packet word, from the store of
  // its bank. An entry is issued only while at most one other is outstanding,
  // which the two slots below can always take.
  assign issue = (state == S_ENTRIES) & !issue_count[9] & !phase & (!outstanding[1] | entry_accept);
  assign read_active = issue | phase;
  assign read_bank = issue_count[4:3];

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      issue_count <= '0;
      phase <= 1'b0;
    end else if (header_accept) begin
      issue_count <= '0;
      phase <= 1'b0;
    end else begin
      phase <= issue;
      if (phase) begin
        issue_count <= issue_count + 10'd1;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_en[b] = read_active & (read_bank == b[1:0]);
      read_addr[b] = {phase, issue_count[8:5], issue_count[2:0]};
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + {1'b0, issue} - {1'b0, entry_accept};
    end
  end

  // READ DATA ALIGNMENT
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[0], read_active};
    end
  end

  always_ff @(posedge gclk) begin
    pipe_phase <= {pipe_phase[0], phase};
    pipe_bank <= {pipe_bank[0], read_bank};
  end

  assign arriving = read_data[pipe_bank[1]];

  // ENTRY SLOTS
  always_ff @(posedge gclk) begin
    if (pipe_valid[1] & !pipe_phase[1]) begin
      slot_bytes[write_slot] <= arriving;
    end
    if (pipe_valid[1] & pipe_phase[1]) begin
      slot_packets[write_slot] <= arriving[47:0];
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      slot_full <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      beat_index <= '0;
    end else begin
      if (pipe_valid[1] & pipe_phase[1]) begin
        slot_full[write_slot] <= 1'b1;
        write_slot <= !write_slot;
      end
      if (entry_accept) begin
        slot_full[read_slot] <= 1'b0;
        read_slot <= !read_slot;
        beat_index <= beat_index + 9'd1;
      end
    end
  end

  // EXPORT BEATS
  assign export_valid = (state == S_HEADER) | ((state == S_ENTRIES) & slot_full[read_slot]);
  assign export_last = (state == S_ENTRIES) & (&beat_index);

  always_comb begin
    if (state == S_HEADER) begin
      export_data = {cut_tod, epoch_count, 16'(LINKS * CLASSES), 12'd0, KIND_EXPORT_HEADER};
    end else begin
      export_data = {slot_bytes[read_slot], slot_packets[read_slot], 2'b0, beat_index[8:3], 1'b0, beat_index[2:0], KIND_EXPORT_ENTRY};
    end
  end

  // EGRESS
  tlm_egress u_egress (
    .clk          (gclk),
    .rst_n        (rst_n),
    .port_arst_n  (port_arst_n),
    .export_valid (export_valid),
    .export_data  (export_data),
    .export_last  (export_last),
    .export_ready (export_ready),
    .rsp_valid    (rsp_valid),
    .rsp_data     (rsp_data),
    .rsp_ready    (rsp_ready),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_last     (out_last),
    .out_ready    (out_ready),
    .busy         (egress_busy)
  );

endmodule
