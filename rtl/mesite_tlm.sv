// Telemetry engine of one 64-link quadrant: counters, histograms, link status, snapshots and management.
module mesite_tlm
  import tlm_pkg::*;
#(
  parameter int PENDING_ENTRIES = 3
) (
  // CLOCKS, RESETS AND TEST
  input  logic         core_clk,
  input  logic         ts_clk,
  input  logic         core_rst_n,
  input  logic         ts_rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,        // read by the scan flops the flow inserts
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         test_mode,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // EVENT LANES
  input  logic         ev0_valid,
  input  logic [47:0]  ev0_data,
  input  logic         ev1_valid,
  input  logic [47:0]  ev1_data,
  input  logic         ev2_valid,
  input  logic [47:0]  ev2_data,
  input  logic         ev3_valid,
  input  logic [47:0]  ev3_data,

  // SAMPLE LANES
  input  logic         smp0_valid,
  input  logic [27:0]  smp0_data,
  input  logic         smp1_valid,
  input  logic [27:0]  smp1_data,
  input  logic         smp2_valid,
  input  logic [27:0]  smp2_data,
  input  logic         smp3_valid,
  input  logic [27:0]  smp3_data,

  // LINK STATUS
  input  logic [383:0] ls_pulse,

  // MANAGEMENT INGRESS
  input  logic         mgmt_in_tvalid,
  output logic         mgmt_in_tready,
  input  logic [63:0]  mgmt_in_tdata,
  input  logic         mgmt_in_tlast,

  // MANAGEMENT EGRESS
  output logic         mgmt_out_tvalid,
  input  logic         mgmt_out_tready,
  output logic [127:0] mgmt_out_tdata,
  output logic         mgmt_out_tlast,

  // TIMESTAMP
  input  logic [63:0]  ts_tod,
  input  logic         ts_epoch
);

  logic core_rst_sync_n;
  logic port_arst_n;      // asynchronous clear of the two handshake port flops
  logic ts_rst_sync_n;

  logic [3:0]              event_valid;
  lane_event_t [3:0]       lane_event;
  logic [3:0][3:0]         head_valid;
  bank_event_t [3:0][3:0]  head_event;
  logic [3:0][3:0]         head_pop;
  logic [3:0][3:0]         overflow;

  logic [3:0]              sample_valid;
  logic [3:0][3:0]         sample_link;
  logic [3:0][23:0]        sample_occupancy;

  logic                    cut;
  logic                    epoch_bit;
  logic                    tick;
  logic [63:0]             tick_tod;
  logic                    sw_tick;
  logic                    snapshot_enable;
  logic [31:0]             epoch_count;
  logic [31:0]             overrun_count;
  logic                    overrun;

  logic [1:0]              unit_op_code;
  logic [3:0]              bank_op_valid;
  logic [6:0]              bank_op_entry;
  logic [3:0]              bank_op_ready;
  logic [3:0]              bank_rsp_valid;
  logic [3:0][63:0]        bank_rsp_bytes;
  logic [3:0][47:0]        bank_rsp_packets;
  logic [3:0]              bank_copy_busy;
  logic [3:0][31:0]        overflow_count;
  logic [3:0][31:0]        dropped_count;

  logic [3:0]              snap_write_en;
  logic [3:0][7:0]         snap_addr;
  logic [3:0][63:0]        snap_write_data;
  logic [3:0]              store_read_en;
  logic [3:0][7:0]         store_read_addr;
  logic [3:0][63:0]        store_read_data;

  logic [3:0]              hist_op_valid;
  logic [6:0]              hist_op_addr;
  logic [3:0]              hist_op_ready;
  logic [3:0]              hist_rsp_valid;
  logic [3:0][63:0]        hist_rsp_data;

  logic [3:0]              ls_op_valid;
  logic [5:0]              ls_op_addr;
  logic [3:0]              ls_op_ready;
  logic [3:0]              ls_rsp_valid;
  logic [3:0][63:0]        ls_rsp_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][5:0]         flush_uncorrected;    // kept for the uncorrected-codeword alarm
  /* verilator lint_on UNUSEDSIGNAL */

  logic [63:0]             status;
  logic                    status_write;
  logic [63:0]             status_write_data;
  logic                    bad_request;

  logic                    rsp_valid;
  logic [127:0]            rsp_data;
  logic                    rsp_ready;

  assign scan_out = '0;

  // RESET SYNCHRONIZERS
  tlm_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .test_mode (test_mode),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_rst_sync_n)
  );

  tlm_reset_sync u_port_reset_sync (
    .clk       (core_clk),
    .test_mode (test_mode),
    .rst_in_n  (core_rst_n),
    .rst_out_n (port_arst_n)
  );

  tlm_reset_sync u_ts_reset_sync (
    .clk       (ts_clk),
    .test_mode (test_mode),
    .rst_in_n  (ts_rst_n),
    .rst_out_n (ts_rst_sync_n)
  );

  // EVENT LANES
  tlm_event_lane u_event_lane0 (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .in_valid  (ev0_valid),
    .in_data   (ev0_data),
    .epoch_bit (epoch_bit),
    .out_valid (event_valid[0]),
    .out_event (lane_event[0])
  );

  tlm_event_lane u_event_lane1 (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .in_valid  (ev1_valid),
    .in_data   (ev1_data),
    .epoch_bit (epoch_bit),
    .out_valid (event_valid[1]),
    .out_event (lane_event[1])
  );

  tlm_event_lane u_event_lane2 (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .in_valid  (ev2_valid),
    .in_data   (ev2_data),
    .epoch_bit (epoch_bit),
    .out_valid (event_valid[2]),
    .out_event (lane_event[2])
  );

  tlm_event_lane u_event_lane3 (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .in_valid  (ev3_valid),
    .in_data   (ev3_data),
    .epoch_bit (epoch_bit),
    .out_valid (event_valid[3]),
    .out_event (lane_event[3])
  );

  // CROSSBAR
  tlm_crossbar u_crossbar (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .lane_valid (event_valid),
    .lane_event (lane_event),
    .head_valid (head_valid),
    .head_event (head_event),
    .head_pop   (head_pop),
    .overflow   (overflow)
  );

  // COUNTER BANKS
  tlm_counter_bank #(
    .BANK            (0),
    .PENDING_ENTRIES (PENDING_ENTRIES)
  ) u_bank0 (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .test_mode       (test_mode),
    .head_valid      (head_valid[0]),
    .head_event      (head_event[0]),
    .head_pop        (head_pop[0]),
    .overflow        (overflow[0]),
    .cut             (cut),
    .epoch_bit       (epoch_bit),
    .op_valid        (bank_op_valid[0]),
    .op_code         (unit_op_code),
    .op_entry        (bank_op_entry),
    .op_ready        (bank_op_ready[0]),
    .rsp_valid       (bank_rsp_valid[0]),
    .rsp_bytes       (bank_rsp_bytes[0]),
    .rsp_packets     (bank_rsp_packets[0]),
    .copy_busy       (bank_copy_busy[0]),
    .snap_write_en   (snap_write_en[0]),
    .snap_addr       (snap_addr[0]),
    .snap_write_data (snap_write_data[0]),
    .overflow_count  (overflow_count[0]),
    .dropped_count   (dropped_count[0])
  );

  tlm_counter_bank #(
    .BANK            (1),
    .PENDING_ENTRIES (PENDING_ENTRIES)
  ) u_bank1 (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .test_mode       (test_mode),
    .head_valid      (head_valid[1]),
    .head_event      (head_event[1]),
    .head_pop        (head_pop[1]),
    .overflow        (overflow[1]),
    .cut             (cut),
    .epoch_bit       (epoch_bit),
    .op_valid        (bank_op_valid[1]),
    .op_code         (unit_op_code),
    .op_entry        (bank_op_entry),
    .op_ready        (bank_op_ready[1]),
    .rsp_valid       (bank_rsp_valid[1]),
    .rsp_bytes       (bank_rsp_bytes[1]),
    .rsp_packets     (bank_rsp_packets[1]),
    .copy_busy       (bank_copy_busy[1]),
    .snap_write_en   (snap_write_en[1]),
    .snap_addr       (snap_addr[1]),
    .snap_write_data (snap_write_data[1]),
    .overflow_count  (overflow_count[1]),
    .dropped_count   (dropped_count[1])
  );

  tlm_counter_bank #(
    .BANK            (2),
    .PENDING_ENTRIES (PENDING_ENTRIES)
  ) u_bank2 (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .test_mode       (test_mode),
    .head_valid      (head_valid[2]),
    .head_event      (head_event[2]),
    .head_pop        (head_pop[2]),
    .overflow        (overflow[2]),
    .cut             (cut),
    .epoch_bit       (epoch_bit),
    .op_valid        (bank_op_valid[2]),
    .op_code         (unit_op_code),
    .op_entry        (bank_op_entry),
    .op_ready        (bank_op_ready[2]),
    .rsp_valid       (bank_rsp_valid[2]),
    .rsp_bytes       (bank_rsp_bytes[2]),
    .rsp_packets     (bank_rsp_packets[2]),
    .copy_busy       (bank_copy_busy[2]),
    .snap_write_en   (snap_write_en[2]),
    .snap_addr       (snap_addr[2]),
    .snap_write_data (snap_write_data[2]),
    .overflow_count  (overflow_count[2]),
    .dropped_count   (dropped_count[2])
  );

  tlm_counter_bank #(
    .BANK            (3),
    .PENDING_ENTRIES (PENDING_ENTRIES)
  ) u_bank3 (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .test_mode       (test_mode),
    .head_valid      (head_valid[3]),
    .head_event      (head_event[3]),
    .head_pop        (head_pop[3]),
    .overflow        (overflow[3]),
    .cut             (cut),
    .epoch_bit       (epoch_bit),
    .op_valid        (bank_op_valid[3]),
    .op_code         (unit_op_code),
    .op_entry        (bank_op_entry),
    .op_ready        (bank_op_ready[3]),
    .rsp_valid       (bank_rsp_valid[3]),
    .rsp_bytes       (bank_rsp_bytes[3]),
    .rsp_packets     (bank_rsp_packets[3]),
    .copy_busy       (bank_copy_busy[3]),
    .snap_write_en   (snap_write_en[3]),
    .snap_addr       (snap_addr[3]),
    .snap_write_data (snap_write_data[3]),
    .overflow_count  (overflow_count[3]),
    .dropped_count   (dropped_count[3])
  );

  // SNAPSHOT STORES
  tlm_snapshot_store u_store0 (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .test_mode  (test_mode),
    .write_en   (snap_write_en[0]),
    .write_addr (snap_addr[0]),
    .write_data (snap_write_data[0]),
    .read_en    (store_read_en[0]),
    .read_addr  (store_read_addr[0]),
    .read_data  (store_read_data[0])
  );

  tlm_snapshot_store u_store1 (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .test_mode  (test_mode),
    .write_en   (snap_write_en[1]),
    .write_addr (snap_addr[1]),
    .write_data (snap_write_data[1]),
    .read_en    (store_read_en[1]),
    .read_addr  (store_read_addr[1]),
    .read_data  (store_read_data[1])
  );

  tlm_snapshot_store u_store2 (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .test_mode  (test_mode),
    .write_en   (snap_write_en[2]),
    .write_addr (snap_addr[2]),
    .write_data (snap_write_data[2]),
    .read_en    (store_read_en[2]),
    .read_addr  (store_read_addr[2]),
    .read_data  (store_read_data[2])
  );

  tlm_snapshot_store u_store3 (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .test_mode  (test_mode),
    .write_en   (snap_write_en[3]),
    .write_addr (snap_addr[3]),
    .write_data (snap_write_data[3]),
    .read_en    (store_read_en[3]),
    .read_addr  (store_read_addr[3]),
    .read_data  (store_read_data[3])
  );

  // SAMPLE LANES AND HISTOGRAMS
  tlm_sample_lane u_sample_lane0 (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .in_valid      (smp0_valid),
    .in_data       (smp0_data),
    .out_valid     (sample_valid[0]),
    .out_link      (sample_link[0]),
    .out_occupancy (sample_occupancy[0])
  );

  tlm_sample_lane u_sample_lane1 (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .in_valid      (smp1_valid),
    .in_data       (smp1_data),
    .out_valid     (sample_valid[1]),
    .out_link      (sample_link[1]),
    .out_occupancy (sample_occupancy[1])
  );

  tlm_sample_lane u_sample_lane2 (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .in_valid      (smp2_valid),
    .in_data       (smp2_data),
    .out_valid     (sample_valid[2]),
    .out_link      (sample_link[2]),
    .out_occupancy (sample_occupancy[2])
  );

  tlm_sample_lane u_sample_lane3 (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .in_valid      (smp3_valid),
    .in_data       (smp3_data),
    .out_valid     (sample_valid[3]),
    .out_link      (sample_link[3]),
    .out_occupancy (sample_occupancy[3])
  );

  tlm_histogram #(
    .LANE (0)
  ) u_hist0 (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .test_mode     (test_mode),
    .smp_valid     (sample_valid[0]),
    .smp_link      (sample_link[0]),
    .smp_occupancy (sample_occupancy[0]),
    .op_valid      (hist_op_valid[0]),
    .op_code       (unit_op_code),
    .op_addr       (hist_op_addr),
    .op_ready      (hist_op_ready[0]),
    .rsp_valid     (hist_rsp_valid[0]),
    .rsp_data      (hist_rsp_data[0])
  );

  tlm_histogram #(
    .LANE (1)
  ) u_hist1 (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .test_mode     (test_mode),
    .smp_valid     (sample_valid[1]),
    .smp_link      (sample_link[1]),
    .smp_occupancy (sample_occupancy[1]),
    .op_valid      (hist_op_valid[1]),
    .op_code       (unit_op_code),
    .op_addr       (hist_op_addr),
    .op_ready      (hist_op_ready[1]),
    .rsp_valid     (hist_rsp_valid[1]),
    .rsp_data      (hist_rsp_data[1])
  );

  tlm_histogram #(
    .LANE (2)
  ) u_hist2 (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .test_mode     (test_mode),
    .smp_valid     (sample_valid[2]),
    .smp_link      (sample_link[2]),
    .smp_occupancy (sample_occupancy[2]),
    .op_valid      (hist_op_valid[2]),
    .op_code       (unit_op_code),
    .op_addr       (hist_op_addr),
    .op_ready      (hist_op_ready[2]),
    .rsp_valid     (hist_rsp_valid[2]),
    .rsp_data      (hist_rsp_data[2])
  );

  tlm_histogram #(
    .LANE (3)
  ) u_hist3 (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .test_mode     (test_mode),
    .smp_valid     (sample_valid[3]),
    .smp_link      (sample_link[3]),
    .smp_occupancy (sample_occupancy[3]),
    .op_valid      (hist_op_valid[3]),
    .op_code       (unit_op_code),
    .op_addr       (hist_op_addr),
    .op_ready      (hist_op_ready[3]),
    .rsp_valid     (hist_rsp_valid[3]),
    .rsp_data      (hist_rsp_data[3])
  );

  // LINK STATUS GROUPS
  tlm_link_status #(
    .GROUP (0)
  ) u_ls0 (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .test_mode         (test_mode),
    .pulse             (ls_pulse[95:0]),
    .op_valid          (ls_op_valid[0]),
    .op_code           (unit_op_code),
    .op_addr           (ls_op_addr),
    .op_ready          (ls_op_ready[0]),
    .rsp_valid         (ls_rsp_valid[0]),
    .rsp_data          (ls_rsp_data[0]),
    .flush_uncorrected (flush_uncorrected[0])
  );

  tlm_link_status #(
    .GROUP (1)
  ) u_ls1 (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .test_mode         (test_mode),
    .pulse             (ls_pulse[191:96]),
    .op_valid          (ls_op_valid[1]),
    .op_code           (unit_op_code),
    .op_addr           (ls_op_addr),
    .op_ready          (ls_op_ready[1]),
    .rsp_valid         (ls_rsp_valid[1]),
    .rsp_data          (ls_rsp_data[1]),
    .flush_uncorrected (flush_uncorrected[1])
  );

  tlm_link_status #(
    .GROUP (2)
  ) u_ls2 (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .test_mode         (test_mode),
    .pulse             (ls_pulse[287:192]),
    .op_valid          (ls_op_valid[2]),
    .op_code           (unit_op_code),
    .op_addr           (ls_op_addr),
    .op_ready          (ls_op_ready[2]),
    .rsp_valid         (ls_rsp_valid[2]),
    .rsp_data          (ls_rsp_data[2]),
    .flush_uncorrected (flush_uncorrected[2])
  );

  tlm_link_status #(
    .GROUP (3)
  ) u_ls3 (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .test_mode         (test_mode),
    .pulse             (ls_pulse[383:288]),
    .op_valid          (ls_op_valid[3]),
    .op_code           (unit_op_code),
    .op_addr           (ls_op_addr),
    .op_ready          (ls_op_ready[3]),
    .rsp_valid         (ls_rsp_valid[3]),
    .rsp_data          (ls_rsp_data[3]),
    .flush_uncorrected (flush_uncorrected[3])
  );

  // TIMESTAMP
  tlm_timestamp u_timestamp (
    .ts_clk     (ts_clk),
    .ts_rst_n   (ts_rst_sync_n),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .test_mode  (test_mode),
    .ts_tod     (ts_tod),
    .ts_epoch   (ts_epoch),
    .sw_tick    (sw_tick),
    .tick       (tick),
    .tick_tod   (tick_tod)
  );

  // EXPORT AND EGRESS
  tlm_export u_export (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .port_arst_n     (port_arst_n),
    .test_mode       (test_mode),
    .tick            (tick),
    .tick_tod        (tick_tod),
    .snapshot_enable (snapshot_enable),
    .bank_copy_busy  (bank_copy_busy),
    .cut             (cut),
    .epoch_bit       (epoch_bit),
    .epoch_count     (epoch_count),
    .overrun_count   (overrun_count),
    .overrun         (overrun),
    .read_en         (store_read_en),
    .read_addr       (store_read_addr),
    .read_data       (store_read_data),
    .rsp_valid       (rsp_valid),
    .rsp_data        (rsp_data),
    .rsp_ready       (rsp_ready),
    .out_valid       (mgmt_out_tvalid),
    .out_data        (mgmt_out_tdata),
    .out_last        (mgmt_out_tlast),
    .out_ready       (mgmt_out_tready)
  );

  // MANAGEMENT
  tlm_mgmt u_mgmt (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .port_arst_n       (port_arst_n),
    .test_mode         (test_mode),
    .in_valid          (mgmt_in_tvalid),
    .in_data           (mgmt_in_tdata),
    .in_last           (mgmt_in_tlast),
    .in_ready          (mgmt_in_tready),
    .unit_op_code      (unit_op_code),
    .bank_op_valid     (bank_op_valid),
    .bank_op_entry     (bank_op_entry),
    .bank_op_ready     (bank_op_ready),
    .bank_rsp_valid    (bank_rsp_valid),
    .bank_rsp_bytes    (bank_rsp_bytes),
    .bank_rsp_packets  (bank_rsp_packets),
    .hist_op_valid     (hist_op_valid),
    .hist_op_addr      (hist_op_addr),
    .hist_op_ready     (hist_op_ready),
    .hist_rsp_valid    (hist_rsp_valid),
    .hist_rsp_data     (hist_rsp_data),
    .ls_op_valid       (ls_op_valid),
    .ls_op_addr        (ls_op_addr),
    .ls_op_ready       (ls_op_ready),
    .ls_rsp_valid      (ls_rsp_valid),
    .ls_rsp_data       (ls_rsp_data),
    .sw_tick           (sw_tick),
    .snapshot_enable   (snapshot_enable),
    .status            (status),
    .epoch_count       (epoch_count),
    .overrun_count     (overrun_count),
    .overflow_count    (overflow_count),
    .dropped_count     (dropped_count),
    .status_write      (status_write),
    .status_write_data (status_write_data),
    .bad_request       (bad_request),
    .rsp_valid         (rsp_valid),
    .rsp_data          (rsp_data),
    .rsp_ready         (rsp_ready)
  );

  // STATUS REGISTER
  // On the ungated clock so that no status event is missed while management is idle.
  tlm_status u_status (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .set_overrun        (overrun),
    .set_queue_overflow (|overflow),
    .set_bad_request    (bad_request),
    .write              (status_write),
    .write_data         (status_write_data),
    .status             (status)
  );

endmodule
