// Top stages on every link of one engine.
module link_stage (
  input  logic         clock,
  input  logic         reset_n,          // engine reset pipeline flop
  input  logic         reset_n_early,    // its input, one cycle ahead
  input  logic         queue_clear,      // core side of the status queue, for the checks
  input  logic         scan_en,

  // FABRIC READ PORT
  input  logic         fab_rd_valid,
  output logic         fab_rd_ready,
  input  logic [255:0] fab_rd_data,
  input  logic [31:0]  fab_rd_be,
  input  logic [4:0]   fab_rd_tag,
  input  logic         fab_rd_last,
  input  logic         fab_rd_error,

  // FABRIC WRITE PORT
  output logic         fab_wr_valid,
  input  logic         fab_wr_ready,
  output logic [255:0] fab_wr_data,
  output logic [31:0]  fab_wr_be,
  output logic         fab_wr_last,

  // ENGINE READ LINK
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [255:0] rd_data,
  output logic [31:0]  rd_be,
  output logic [4:0]   rd_tag,
  output logic         rd_last,
  output logic         rd_error,

  // ENGINE WRITE LINK
  input  logic         wr_valid,
  input  logic [255:0] wr_data,
  input  logic [31:0]  wr_be,
  input  logic         wr_last,
  output logic         wr_credit,

  // ENGINE HEADER LINK
  input  logic         hdr_valid,
  input  logic         hdr_write,
  input  logic [4:0]   hdr_tag,
  input  logic [63:0]  hdr_address,
  input  logic [12:0]  hdr_length,
  output logic         hdr_credit,

  // ENGINE STATUS LINK
  input  logic         sts_valid,
  input  logic [7:0]   sts_id,
  input  logic [2:0]   sts_code,
  input  logic [31:0]  sts_detail,
  output logic         sts_ready,

  // HEADER ARBITER
  output logic         header_valid,
  output logic [82:0]  header_data,
  input  logic         header_take,

  // COMPLETION STATUS
  output logic         status_valid,
  output logic [42:0]  status_data,      // id, code, detail
  input  logic         status_take,
  input  logic         header_held,      // the arbiter still holds headers of this engine

  output logic         activity          // keeps the engine's root gate open
);

  logic write_pending;
  logic header_pending;
  logic status_transfer;
  logic status_valid_next;
  logic status_clock;

  // READ, WRITE AND HEADER STAGES

  read_link_stage u_read (
    .clock         (clock),
    .reset_n       (reset_n),
    .reset_n_early (reset_n_early),
    .scan_en       (scan_en),
    .fab_rd_valid  (fab_rd_valid),
    .fab_rd_ready  (fab_rd_ready),
    .fab_rd_data   (fab_rd_data),
    .fab_rd_be     (fab_rd_be),
    .fab_rd_tag    (fab_rd_tag),
    .fab_rd_last   (fab_rd_last),
    .fab_rd_error  (fab_rd_error),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .rd_data       (rd_data),
    .rd_be         (rd_be),
    .rd_tag        (rd_tag),
    .rd_last       (rd_last),
    .rd_error      (rd_error)
  );

  write_link_stage u_write (
    .clock         (clock),
    .reset_n       (reset_n),
    .reset_n_early (reset_n_early),
    .scan_en       (scan_en),
    .wr_valid      (wr_valid),
    .wr_data       (wr_data),
    .wr_be         (wr_be),
    .wr_last       (wr_last),
    .wr_credit     (wr_credit),
    .fab_wr_valid  (fab_wr_valid),
    .fab_wr_ready  (fab_wr_ready),
    .fab_wr_data   (fab_wr_data),
    .fab_wr_be     (fab_wr_be),
    .fab_wr_last   (fab_wr_last),
    .pending       (write_pending)
  );

  header_link_stage u_header (
    .clock        (clock),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .hdr_valid    (hdr_valid),
    .hdr_write    (hdr_write),
    .hdr_tag      (hdr_tag),
    .hdr_address  (hdr_address),
    .hdr_length   (hdr_length),
    .hdr_credit   (hdr_credit),
    .header_valid (header_valid),
    .header_data  (header_data),
    .header_take  (header_take),
    .pending      (header_pending)
  );

  assign activity = write_pending | header_pending;

  // STATUS STAGE

  // A status is taken when valid and ready are both high at the engine's
  // pins. Ready then stays low for at least one cycle, while the engine's
  // valid still shows the status just taken. The collector's take comes one
  // cycle after it loaded the status, from a register. The engine reports
  // once this stage has taken its last write header, so ready also waits
  // until the arbiter holds none of the engine's headers: the status stays in
  // the engine, and the engine busy, until the port has taken that header.
  assign status_transfer = sts_valid & sts_ready;
  assign status_valid_next = status_transfer | (status_valid & !status_take);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      status_valid <= 1'b0;
      sts_ready <= 1'b0;
    end else begin
      status_valid <= status_valid_next;
      sts_ready <= !status_valid_next & !header_held;
    end
  end

  clock_gate u_status_gate (
    .clock       (clock),
    .enable      (status_transfer),
    .test_enable (scan_en),
    .gated_clock (status_clock)
  );

  always_ff @(posedge status_clock) begin
    status_data <= {sts_id, sts_code, sts_detail};
  end

  // CHECKS

  // While scan_en is high the partition's outputs carry chain data, so the
  // link checks hold only in functional operation.
  // A take follows a cycle in which the status was valid.
  assert property (@(posedge clock) disable iff (!reset_n || queue_clear || scan_en)
    status_take |-> $past(status_valid));

endmodule
