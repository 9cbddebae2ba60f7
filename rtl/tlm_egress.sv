// Merges response beats and the export packet onto the management egress port.
module tlm_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_arst_n,

  // EXPORT STREAM
  input  logic         export_valid,
  input  logic [127:0] export_data,
  input  logic         export_last,
  output logic         export_ready,

  // RESPONSE STREAM
  input  logic         rsp_valid,
  input  logic [127:0] rsp_data,
  output logic         rsp_ready,

  // PORT
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic         out_last,
  input  logic         out_ready,

  output logic         busy
);

  logic         in_packet;        // export packet under way
  logic         response_last;    // last packet started was a response
  logic         choose_export;
  logic         select_valid;
  logic [127:0] select_data;
  logic         select_last;
  logic         accept;
  logic         load;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         skid_last;

  // SOURCE SELECT
  // The source changes only between packets, and the two take turns when both wait.
  assign choose_export = in_packet | (export_valid & (!rsp_valid | response_last));
  assign select_valid = choose_export ? export_valid : rsp_valid;
  assign select_data = choose_export ? export_data : rsp_data;
  assign select_last = choose_export ? export_last : 1'b1;

  assign export_ready = choose_export & !skid_valid;
  assign rsp_ready = !choose_export & !skid_valid;
  assign accept = select_valid & !skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      response_last <= 1'b0;
    end else if (accept) begin
      in_packet <= choose_export & !select_last;
      response_last <= !choose_export;
    end
  end

  // SKID BUFFER
  // Upstream ready comes from skid_valid alone, so out_ready only steers the
  // load enables of these two registers.
  assign load = !out_valid | out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (load) begin
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept & !load) begin
      skid_data <= select_data;
      skid_last <= select_last;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge port_arst_n) begin
    if (!port_arst_n) begin
      out_valid <= 1'b0;
    end else if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= skid_valid | accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_last <= 1'b0;
    end else if (load) begin
      out_last <= skid_valid ? skid_last : select_last;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_data <= skid_valid ? skid_data : select_data;
    end
  end

  assign busy = out_valid | skid_valid;

endmodule
