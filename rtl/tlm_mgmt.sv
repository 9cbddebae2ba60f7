// In-band management: request parser, registers, unit operations and the response queue.
module tlm_mgmt
  import tlm_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_arst_n,
  input  logic             test_mode,

  // INGRESS PORT
  input  logic             in_valid,
  input  logic [63:0]      in_data,
  input  logic             in_last,
  output logic             in_ready,

  // UNIT OPERATIONS
  output logic [1:0]       unit_op_code,

  output logic [3:0]       bank_op_valid,
  output logic [6:0]       bank_op_entry,
  input  logic [3:0]       bank_op_ready,
  input  logic [3:0]       bank_rsp_valid,
  input  logic [3:0][63:0] bank_rsp_bytes,
  input  logic [3:0][47:0] bank_rsp_packets,

  output logic [3:0]       hist_op_valid,
  output logic [6:0]       hist_op_addr,
  input  logic [3:0]       hist_op_ready,
  input  logic [3:0]       hist_rsp_valid,
  input  logic [3:0][63:0] hist_rsp_data,

  output logic [3:0]       ls_op_valid,
  output logic [5:0]       ls_op_addr,
  input  logic [3:0]       ls_op_ready,
  input  logic [3:0]       ls_rsp_valid,
  input  logic [3:0][63:0] ls_rsp_data,

  // SNAPSHOT CONTROL
  output logic             sw_tick,
  output logic             snapshot_enable,

  // REGISTER SOURCES
  input  logic [63:0]      status,
  input  logic [31:0]      epoch_count,
  input  logic [31:0]      overrun_count,
  input  logic [3:0][31:0] overflow_count,
  input  logic [3:0][31:0] dropped_count,
  output logic             status_write,
  output logic [63:0]      status_write_data,
  output logic             bad_request,

  // RESPONSE STREAM
  output logic             rsp_valid,
  output logic [127:0]     rsp_data,
  input  logic             rsp_ready
);

  localparam int RESPONSE_ENTRIES = 2;

  typedef enum logic [2:0] {
    S_HEADER  = 3'd0,
    S_DATA    = 3'd1,
    S_DISCARD = 3'd2,
    S_UNIT    = 3'd3,
    S_RESPOND = 3'd4
  } state_t;

  typedef enum logic [2:0] {
    K_NONE      = 3'd0,
    K_REG_WRITE = 3'd1,
    K_REG_READ  = 3'd2,
    K_COUNTER   = 3'd3,
    K_HIST      = 3'd4,
    K_LS        = 3'd5,
    K_CLEAR_ALL = 3'd6,
    K_TICK      = 3'd7
  } kind_t;

  logic        gclk;
  logic        busy;

  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_last;
  logic        beat_accept;
  logic        pop;
  logic        ready_next;

  state_t      state;
  kind_t       kind;
  kind_t       header_kind;
  logic [3:0]  opcode;
  logic [15:0] header_address;
  logic        header_address_ok;
  logic        header_unit;
  logic [8:0]  address;
  logic [3:0]  status_code;
  logic        unit_kind;

  logic        launch;
  logic [3:0]  bank_target;
  logic [3:0]  hist_target;
  logic [3:0]  ls_target;
  logic [3:0]  bank_pending;
  logic [3:0]  hist_pending;
  logic [3:0]  ls_pending;
  logic        unit_answer;
  logic        unit_done;
  logic [63:0] unit_data;
  logic [47:0] unit_data_hi;
  logic [63:0] register_value;

  logic [1:0]  rsp_count;
  logic [1:0]  rsp_count_next;
  logic        push;
  logic        rsp_pop;
  logic        write_slot;
  logic        read_slot;
  logic [1:0][1:0]  slot_status;
  logic [1:0][7:0]  slot_tag;
  logic [1:0][47:0] slot_data_hi;
  logic [1:0][63:0] slot_data;

  // CLOCK GATE
  assign busy = beat_valid | (state != S_HEADER) | rsp_valid | !in_ready;

  tlm_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (!rst_n | busy),
    .test_mode (test_mode),
    .gclk      (gclk)
  );

  // INGRESS BEAT
  // The beat register loads whenever in_ready is high, because it is always
  // empty then. This keeps the late in_valid off the 64 load enables.
  // The beat register and the ready flop run on the ungated clock, so the
  // port's in_valid never reaches the unit's clock gate, whose clock
  // arrives well ahead of the registers' mean.
  assign beat_accept = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (in_ready) begin
      beat_data <= in_data;
      beat_last <= in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= beat_accept | (beat_valid & !pop);
    end
  end

  // READY PORT FLOP
  // Cleared asynchronously on reset assertion so that no transfer completes
  // while the logic behind the port is held in reset.
  assign ready_next = !(beat_valid & !pop) & !beat_accept & (rsp_count_next < 2'(RESPONSE_ENTRIES));

  always_ff @(posedge clk or negedge port_arst_n) begin
    if (!port_arst_n) begin
      in_ready <= 1'b0;
    end else if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ready_next;
    end
  end

  // HEADER DECODE
  assign opcode = beat_data[3:0];
  assign header_address = beat_data[31:16];

  always_comb begin
    case (opcode)
      OPC_REG_WRITE: header_kind = K_REG_WRITE;
      OPC_REG_READ: header_kind = K_REG_READ;
      OPC_COUNTER_READ: header_kind = K_COUNTER;
      OPC_COUNTER_READ_CLEAR: header_kind = K_COUNTER;
      OPC_HIST_READ: header_kind = K_HIST;
      OPC_HIST_READ_CLEAR: header_kind = K_HIST;
      OPC_LS_READ: header_kind = K_LS;
      OPC_LS_READ_CLEAR: header_kind = K_LS;
      OPC_CLEAR_ALL: header_kind = K_CLEAR_ALL;
      OPC_TICK: header_kind = K_TICK;
      default: header_kind = K_NONE;
    endcase
  end

  always_comb begin
    case (header_kind)
      K_REG_WRITE: header_address_ok = (header_address == REG_CONTROL) | (header_address == REG_STATUS);
      K_REG_READ: header_address_ok = (header_address <= REG_OVERRUN_COUNT) | (header_address[15:2] == REG_QUEUE_OVERFLOW[15:2]) | (header_address[15:2] == REG_DROPPED_CELLS[15:2]);
      K_COUNTER: header_address_ok = (header_address[15:9] == '0);
      K_HIST: header_address_ok = (header_address[15:9] == '0);
      K_LS: header_address_ok = (header_address[15:8] == '0) & (header_address[1:0] != 2'b11);
      default: header_address_ok = 1'b1;
    endcase
  end

  assign header_unit = (header_kind == K_COUNTER) | (header_kind == K_HIST) | (header_kind == K_LS) | (header_kind == K_CLEAR_ALL);
  assign unit_kind = (kind == K_COUNTER) | (kind == K_HIST) | (kind == K_LS);

  // REQUEST SEQUENCE
  // A request is taken only while the response queue has a free entry, and
  // nothing else writes the queue until its response is pushed.
  always_comb begin
    case (state)
      S_HEADER: pop = beat_valid & (rsp_count < 2'(RESPONSE_ENTRIES));
      S_DATA: pop = beat_valid;
      S_DISCARD: pop = beat_valid;
      default: pop = 1'b0;
    endcase
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      state <= S_HEADER;
      kind <= K_NONE;
      status_code <= STATUS_OK;
    end else begin
      case (state)
        S_HEADER: begin
          if (pop) begin
            kind <= header_kind;
            if (header_kind == K_NONE) begin
              status_code <= STATUS_BAD_OPCODE;
            end else if ((header_kind == K_REG_WRITE) == beat_last) begin
              status_code <= STATUS_BAD_LENGTH;
            end else if (!header_address_ok) begin
              status_code <= STATUS_BAD_ADDRESS;
            end else begin
              status_code <= STATUS_OK;
            end

            if (!beat_last & (header_kind == K_REG_WRITE)) begin
              state <= S_DATA;
            end else if (!beat_last) begin
              state <= S_DISCARD;
            end else if (header_unit & header_address_ok) begin
              state <= S_UNIT;
            end else begin
              state <= S_RESPOND;
            end
          end
        end
        S_DATA: begin
          if (pop & beat_last) begin
            state <= S_RESPOND;
          end else if (pop) begin
            status_code <= STATUS_BAD_LENGTH;
            state <= S_DISCARD;
          end
        end
        S_DISCARD: begin
          if (pop & beat_last) begin
            state <= S_RESPOND;
          end
        end
        S_UNIT: begin
          if (unit_done) begin
            state <= S_RESPOND;
          end
        end
        default: begin
          state <= S_HEADER;
        end
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if ((state == S_HEADER) & pop) begin
      address <= header_address[8:0];
    end
  end

  // UNIT OPERATIONS
  // Each unit's valid drops in the cycle after its grant. A clear-all goes to
  // the four banks and the four histograms and completes when all eight answer.
  assign bank_op_entry = {address[8:5], address[2:0]};
  assign hist_op_addr = address[6:0];
  assign ls_op_addr = address[5:0];

  always_ff @(posedge gclk) begin
    if ((state == S_HEADER) & pop) begin
      if (header_kind == K_CLEAR_ALL) begin
        unit_op_code <= UNIT_CLEAR_ALL;
      end else if (opcode[0]) begin
        unit_op_code <= UNIT_READ;
      end else begin
        unit_op_code <= UNIT_READ_CLEAR;
      end
    end
  end

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      bank_target[u] = (header_kind == K_CLEAR_ALL) | ((header_kind == K_COUNTER) & (header_address[4:3] == u[1:0]));
      hist_target[u] = (header_kind == K_CLEAR_ALL) | ((header_kind == K_HIST) & (header_address[8:7] == u[1:0]));
      ls_target[u] = (header_kind == K_LS) & (header_address[7:6] == u[1:0]);
    end
  end

  assign launch = (state == S_HEADER) & pop & beat_last & header_address_ok;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      bank_op_valid <= '0;
      hist_op_valid <= '0;
      ls_op_valid <= '0;
      bank_pending <= '0;
      hist_pending <= '0;
      ls_pending <= '0;
    end else if (launch) begin
      bank_op_valid <= bank_target;
      hist_op_valid <= hist_target;
      ls_op_valid <= ls_target;
      bank_pending <= bank_target;
      hist_pending <= hist_target;
      ls_pending <= ls_target;
    end else begin
      bank_op_valid <= bank_op_valid & ~bank_op_ready;
      hist_op_valid <= hist_op_valid & ~hist_op_ready;
      ls_op_valid <= ls_op_valid & ~ls_op_ready;
      bank_pending <= bank_pending & ~bank_rsp_valid;
      hist_pending <= hist_pending & ~hist_rsp_valid;
      ls_pending <= ls_pending & ~ls_rsp_valid;
    end
  end

  assign unit_answer = |{bank_pending & bank_rsp_valid, hist_pending & hist_rsp_valid, ls_pending & ls_rsp_valid};
  assign unit_done = ((bank_pending & ~bank_rsp_valid) == '0) & ((hist_pending & ~hist_rsp_valid) == '0) & ((ls_pending & ~ls_rsp_valid) == '0);

  always_comb begin
    unit_data = '0;
    unit_data_hi = '0;
    case (kind)
      K_COUNTER: begin
        unit_data = bank_rsp_bytes[address[4:3]];
        unit_data_hi = bank_rsp_packets[address[4:3]];
      end
      K_HIST: unit_data = hist_rsp_data[address[8:7]];
      K_LS: unit_data = ls_rsp_data[address[7:6]];
      default: unit_data = '0;
    endcase
  end

  // REGISTERS
  // The address was checked at the header, so only its low bits are decoded here.
  always_comb begin
    register_value = '0;
    if (address[4]) begin
      register_value[31:0] = address[2] ? dropped_count[address[1:0]] : overflow_count[address[1:0]];
    end else begin
      case (address[2:0])
        REG_ID[2:0]: register_value = ID_VALUE;
        REG_CONTROL[2:0]: register_value[0] = snapshot_enable;
        REG_STATUS[2:0]: register_value = status;
        REG_EPOCH_COUNT[2:0]: register_value[31:0] = epoch_count;
        default: register_value[31:0] = overrun_count;
      endcase
    end
  end

  // Writes take effect as the data beat is popped, the address having been
  // checked at the header.
  assign status_write = (state == S_DATA) & pop & beat_last & (status_code == STATUS_OK) & address[1];
  assign status_write_data = beat_data;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      snapshot_enable <= 1'b0;
    end else if ((state == S_DATA) & pop & beat_last & (status_code == STATUS_OK) & address[0]) begin
      snapshot_enable <= beat_data[0];
    end
  end

  assign sw_tick = (state == S_RESPOND) & (kind == K_TICK) & (status_code == STATUS_OK);
  assign bad_request = (state == S_RESPOND) & (status_code != STATUS_OK);

  // RESPONSE QUEUE
  assign push = (state == S_RESPOND);
  assign rsp_pop = rsp_valid & rsp_ready;
  assign rsp_count_next = rsp_count + {1'b0, push} - {1'b0, rsp_pop};

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      rsp_count <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      rsp_count <= rsp_count_next;
      if (push) begin
        write_slot <= !write_slot;
      end
      if (rsp_pop) begin
        read_slot <= !read_slot;
      end
    end
  end

  // Unit data lands in the slot when the unit answers, everything else at the push.
  always_ff @(posedge gclk) begin
    if ((state == S_HEADER) & pop) begin
      slot_tag[write_slot] <= beat_data[15:8];
    end
    if (push) begin
      slot_status[write_slot] <= status_code[1:0];
    end
    if ((state == S_UNIT) & unit_answer & unit_kind) begin
      slot_data[write_slot] <= unit_data;
      slot_data_hi[write_slot] <= unit_data_hi;
    end else if (push & !(unit_kind & (status_code == STATUS_OK))) begin
      slot_data[write_slot] <= ((kind == K_REG_READ) & (status_code == STATUS_OK)) ? register_value : '0;
      slot_data_hi[write_slot] <= '0;
    end
  end

  assign rsp_valid = (rsp_count != '0);
  assign rsp_data = {slot_data[read_slot], slot_data_hi[read_slot], slot_tag[read_slot], 2'b00, slot_status[read_slot], KIND_RESPONSE};

endmodule
