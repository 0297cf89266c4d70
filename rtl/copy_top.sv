// Top level of the copy engine block with its engines, link stages and shared control.
module copy_top
  import copy_engine_pkg::*;
#(
  parameter  int ENGINES            = 6,
  localparam int ENGINE_SCAN_CHAINS = 24,
  localparam int TOP_SCAN_CHAINS    = 35,
  localparam int SCAN_PORTS         = ENGINES * ENGINE_SCAN_CHAINS + TOP_SCAN_CHAINS
) (
  // FABRIC READ LINKS
  input  logic [ENGINES-1:0]     fab_rd_valid,
  output logic [ENGINES-1:0]     fab_rd_ready,
  input  logic [ENGINES*256-1:0] fab_rd_data,
  input  logic [ENGINES*32-1:0]  fab_rd_be,
  input  logic [ENGINES*5-1:0]   fab_rd_tag,
  input  logic [ENGINES-1:0]     fab_rd_last,
  input  logic [ENGINES-1:0]     fab_rd_error,

  // FABRIC WRITE LINKS
  output logic [ENGINES-1:0]     fab_wr_valid,
  input  logic [ENGINES-1:0]     fab_wr_ready,
  output logic [ENGINES*256-1:0] fab_wr_data,
  output logic [ENGINES*32-1:0]  fab_wr_be,
  output logic [ENGINES-1:0]     fab_wr_last,

  // REQUEST HEADERS
  output logic                   fab_hdr_valid,
  input  logic                   fab_hdr_ready,
  output logic                   fab_hdr_write,
  output logic [2:0]             fab_hdr_engine,
  output logic [4:0]             fab_hdr_tag,
  output logic [63:0]            fab_hdr_address,
  output logic [12:0]            fab_hdr_length,

  // REGISTER PORT
  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [11:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  // CLOCKS AND RESETS
  input  logic                   core_clk,
  input  logic                   mgmt_clk,
  input  logic                   test_clk,
  input  logic                   core_rst_n,
  input  logic                   mgmt_rst_n,

  // TEST
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_PORTS-1:0]  scan_in,
  output logic [SCAN_PORTS-1:0]  scan_out
);

  // CLOCKS AND RESETS
  logic                     core_clock;
  logic                     mgmt_clock;
  logic [ENGINES-1:0]       engine_clock;
  logic                     core_reset_n;
  logic                     core_reset_n_early;
  logic [ENGINES-1:0]       engine_reset_n;
  logic [ENGINES-1:0]       engine_reset_hold;
  logic                     mgmt_reset_n;
  logic                     core_queue_clear;
  logic                     mgmt_queue_clear;
  logic                     mgmt_queue_ready;
  logic [ENGINES-1:0]       engine_activity;

  // ENGINE PINS
  logic [ENGINES-1:0]       desc_valid;
  descriptor_t              desc_data;
  logic [ENGINES-1:0]       desc_ready;
  logic [ENGINES-1:0]       rd_valid;
  logic [ENGINES-1:0]       rd_ready;
  logic [ENGINES*256-1:0]   rd_data;
  logic [ENGINES*32-1:0]    rd_be;
  logic [ENGINES*5-1:0]     rd_tag;
  logic [ENGINES-1:0]       rd_last;
  logic [ENGINES-1:0]       rd_error;
  logic [ENGINES-1:0]       wr_valid;
  logic [ENGINES*256-1:0]   wr_data;
  logic [ENGINES*32-1:0]    wr_be;
  logic [ENGINES-1:0]       wr_last;
  logic [ENGINES-1:0]       wr_credit;
  logic [ENGINES-1:0]       hdr_valid;
  logic [ENGINES-1:0]       hdr_write;
  logic [ENGINES*5-1:0]     hdr_tag;
  logic [ENGINES*64-1:0]    hdr_address;
  logic [ENGINES*13-1:0]    hdr_length;
  logic [ENGINES-1:0]       hdr_credit;
  logic [ENGINES-1:0]       sts_valid;
  logic [ENGINES*8-1:0]     sts_id;
  logic [ENGINES*3-1:0]     sts_code;
  logic [ENGINES*32-1:0]    sts_detail;
  logic [ENGINES-1:0]       sts_ready;
  logic [ENGINES-1:0]       busy;

  // SHARED UNITS
  logic [ENGINES-1:0]       header_valid;
  logic [ENGINES*83-1:0]    header_data;
  logic [ENGINES-1:0]       header_take;
  logic [ENGINES-1:0]       header_held;
  logic [ENGINES-1:0]       status_valid;
  logic [ENGINES*43-1:0]    status_data;
  logic [ENGINES-1:0]       status_take;
  logic [ENGINES-1:0]       link_activity;
  logic [ENGINES-1:0]       gate_request;
  logic [ENGINES-1:0]       engine_enable;
  logic                     post_valid;
  descriptor_t              post_descriptor;
  logic                     queue_full;
  logic [2:0]               queue_free;
  logic                     status_pop;
  logic [45:0]              status_head;
  logic                     status_empty;
  logic [3:0]               status_waiting;

  // CLOCKING AND RESETS

  clock_control #(
    .ENGINES (ENGINES)
  ) u_clock_control (
    .core_clk          (core_clk),
    .mgmt_clk          (mgmt_clk),
    .test_clk          (test_clk),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .engine_busy       (busy),
    .engine_activity   (engine_activity),
    .engine_reset_n    (engine_reset_n),
    .engine_reset_hold (engine_reset_hold),
    .core_clock        (core_clock),
    .mgmt_clock        (mgmt_clock),
    .engine_clock      (engine_clock)
  );

  reset_control #(
    .ENGINES (ENGINES)
  ) u_reset_control (
    .core_clock         (core_clock),
    .mgmt_clock         (mgmt_clock),
    .core_rst_n         (core_rst_n),
    .mgmt_rst_n         (mgmt_rst_n),
    .core_reset_n       (core_reset_n),
    .core_reset_n_early (core_reset_n_early),
    .engine_reset_n     (engine_reset_n),
    .engine_reset_hold  (engine_reset_hold),
    .mgmt_reset_n       (mgmt_reset_n),
    .core_queue_clear   (core_queue_clear),
    .mgmt_queue_clear   (mgmt_queue_clear),
    .mgmt_queue_ready   (mgmt_queue_ready)
  );

  assign engine_activity = link_activity | gate_request;

  // REGISTER PORT AND QUEUES

  register_port #(
    .ENGINES (ENGINES)
  ) u_register_port (
    .clock           (mgmt_clock),
    .reset_n         (mgmt_reset_n),
    .queue_clear     (mgmt_queue_clear),
    .queue_ready     (mgmt_queue_ready),
    .scan_en         (scan_en),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .engine_enable   (engine_enable),
    .engine_busy     (busy),
    .post_valid      (post_valid),
    .post_descriptor (post_descriptor),
    .queue_full      (queue_full),
    .queue_free      (queue_free),
    .status_pop      (status_pop),
    .status_head     (status_head),
    .status_empty    (status_empty),
    .status_waiting  (status_waiting)
  );

  descriptor_dispatch #(
    .ENGINES (ENGINES)
  ) u_descriptor_dispatch (
    .scan_en          (scan_en),
    .mgmt_clock       (mgmt_clock),
    .mgmt_queue_clear (mgmt_queue_clear),
    .post_valid       (post_valid),
    .post_descriptor  (post_descriptor),
    .queue_full       (queue_full),
    .queue_free       (queue_free),
    .engine_enable    (engine_enable),
    .core_clock       (core_clock),
    .core_queue_clear (core_queue_clear),
    .engine_ready     (desc_ready),
    .engine_busy      (busy),
    .desc_valid       (desc_valid),
    .desc_data        (desc_data),
    .gate_request     (gate_request)
  );

  completion_status #(
    .ENGINES (ENGINES)
  ) u_completion_status (
    .scan_en          (scan_en),
    .core_clock       (core_clock),
    .core_reset_n     (core_reset_n),
    .core_queue_clear (core_queue_clear),
    .status_valid     (status_valid),
    .status_data      (status_data),
    .status_take      (status_take),
    .mgmt_clock       (mgmt_clock),
    .mgmt_queue_clear (mgmt_queue_clear),
    .pop              (status_pop),
    .head             (status_head),
    .empty            (status_empty),
    .waiting          (status_waiting)
  );

  // HEADER ARBITER

  header_arbiter #(
    .ENGINES (ENGINES)
  ) u_header_arbiter (
    .clock           (core_clock),
    .reset_n         (core_reset_n),
    .reset_n_early   (core_reset_n_early),
    .scan_en         (scan_en),
    .header_valid    (header_valid),
    .header_data     (header_data),
    .header_take     (header_take),
    .header_held     (header_held),
    .fab_hdr_valid   (fab_hdr_valid),
    .fab_hdr_ready   (fab_hdr_ready),
    .fab_hdr_write   (fab_hdr_write),
    .fab_hdr_engine  (fab_hdr_engine),
    .fab_hdr_tag     (fab_hdr_tag),
    .fab_hdr_address (fab_hdr_address),
    .fab_hdr_length  (fab_hdr_length)
  );

  // LINK STAGES

  for (genvar e = 0; e < ENGINES; e++) begin : engine_link
    link_stage u_link_stage (
      .clock         (core_clock),
      .reset_n       (engine_reset_n[e]),
      .reset_n_early (core_reset_n_early),
      .queue_clear   (core_queue_clear),
      .scan_en       (scan_en),
      .fab_rd_valid  (fab_rd_valid[e]),
      .fab_rd_ready  (fab_rd_ready[e]),
      .fab_rd_data   (fab_rd_data[e*256 +: 256]),
      .fab_rd_be     (fab_rd_be[e*32 +: 32]),
      .fab_rd_tag    (fab_rd_tag[e*5 +: 5]),
      .fab_rd_last   (fab_rd_last[e]),
      .fab_rd_error  (fab_rd_error[e]),
      .fab_wr_valid  (fab_wr_valid[e]),
      .fab_wr_ready  (fab_wr_ready[e]),
      .fab_wr_data   (fab_wr_data[e*256 +: 256]),
      .fab_wr_be     (fab_wr_be[e*32 +: 32]),
      .fab_wr_last   (fab_wr_last[e]),
      .rd_valid      (rd_valid[e]),
      .rd_ready      (rd_ready[e]),
      .rd_data       (rd_data[e*256 +: 256]),
      .rd_be         (rd_be[e*32 +: 32]),
      .rd_tag        (rd_tag[e*5 +: 5]),
      .rd_last       (rd_last[e]),
      .rd_error      (rd_error[e]),
      .wr_valid      (wr_valid[e]),
      .wr_data       (wr_data[e*256 +: 256]),
      .wr_be         (wr_be[e*32 +: 32]),
      .wr_last       (wr_last[e]),
      .wr_credit     (wr_credit[e]),
      .hdr_valid     (hdr_valid[e]),
      .hdr_write     (hdr_write[e]),
      .hdr_tag       (hdr_tag[e*5 +: 5]),
      .hdr_address   (hdr_address[e*64 +: 64]),
      .hdr_length    (hdr_length[e*13 +: 13]),
      .hdr_credit    (hdr_credit[e]),
      .sts_valid     (sts_valid[e]),
      .sts_id        (sts_id[e*8 +: 8]),
      .sts_code      (sts_code[e*3 +: 3]),
      .sts_detail    (sts_detail[e*32 +: 32]),
      .sts_ready     (sts_ready[e]),
      .header_valid  (header_valid[e]),
      .header_data   (header_data[e*83 +: 83]),
      .header_take   (header_take[e]),
      .status_valid  (status_valid[e]),
      .status_data   (status_data[e*43 +: 43]),
      .status_take   (status_take[e]),
      .header_held   (header_held[e]),
      .activity      (link_activity[e])
    );
  end

  // ENGINES

  // The engines are instantiated one by one, so that their names carry no
  // generate scope. A change of ENGINES adds or removes instances here.

  copy_engine u_engine_0 (
    .clk         (engine_clock[0]),
    .rst_n       (engine_reset_n[0]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[0*ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
    .scan_out    (scan_out[0*ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
    .desc_valid  (desc_valid[0]),
    .desc_data   (desc_data),
    .desc_ready  (desc_ready[0]),
    .rd_valid    (rd_valid[0]),
    .rd_data     (rd_data[0*256 +: 256]),
    .rd_be       (rd_be[0*32 +: 32]),
    .rd_tag      (rd_tag[0*5 +: 5]),
    .rd_last     (rd_last[0]),
    .rd_error    (rd_error[0]),
    .rd_ready    (rd_ready[0]),
    .wr_valid    (wr_valid[0]),
    .wr_data     (wr_data[0*256 +: 256]),
    .wr_be       (wr_be[0*32 +: 32]),
    .wr_last     (wr_last[0]),
    .wr_credit   (wr_credit[0]),
    .hdr_valid   (hdr_valid[0]),
    .hdr_write   (hdr_write[0]),
    .hdr_tag     (hdr_tag[0*5 +: 5]),
    .hdr_address (hdr_address[0*64 +: 64]),
    .hdr_length  (hdr_length[0*13 +: 13]),
    .hdr_credit  (hdr_credit[0]),
    .sts_valid   (sts_valid[0]),
    .sts_id      (sts_id[0*8 +: 8]),
    .sts_code    (sts_code[0*3 +: 3]),
    .sts_detail  (sts_detail[0*32 +: 32]),
    .sts_ready   (sts_ready[0]),
    .busy        (busy[0])
  );

  copy_engine u_engine_1 (
    .clk         (engine_clock[1]),
    .rst_n       (engine_reset_n[1]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1*ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
    .scan_out    (scan_out[1*ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
    .desc_valid  (desc_valid[1]),
    .desc_data   (desc_data),
    .desc_ready  (desc_ready[1]),
    .rd_valid    (rd_valid[1]),
    .rd_data     (rd_data[1*256 +: 256]),
    .rd_be       (rd_be[1*32 +: 32]),
    .rd_tag      (rd_tag[1*5 +: 5]),
    .rd_last     (rd_last[1]),
    .rd_error    (rd_error[1]),
    .rd_ready    (rd_ready[1]),
    .wr_valid    (wr_valid[1]),
    .wr_data     (wr_data[1*256 +: 256]),
    .wr_be       (wr_be[1*32 +: 32]),
    .wr_last     (wr_last[1]),
    .wr_credit   (wr_credit[1]),
    .hdr_valid   (hdr_valid[1]),
    .hdr_write   (hdr_write[1]),
    .hdr_tag     (hdr_tag[1*5 +: 5]),
    .hdr_address (hdr_address[1*64 +: 64]),
    .hdr_length  (hdr_length[1*13 +: 13]),
    .hdr_credit  (hdr_credit[1]),
    .sts_valid   (sts_valid[1]),
    .sts_id      (sts_id[1*8 +: 8]),
    .sts_code    (sts_code[1*3 +: 3]),
    .sts_detail  (sts_detail[1*32 +: 32]),
    .sts_ready   (sts_ready[1]),
    .busy        (busy[1])
  );

  copy_engine u_engine_2 (
    .clk         (engine_clock[2]),
    .rst_n       (engine_reset_n[2]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[2*ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
    .scan_out    (scan_out[2*ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
    .desc_valid  (desc_valid[2]),
    .desc_data   (desc_data),
    .desc_ready  (desc_ready[2]),
    .rd_valid    (rd_valid[2]),
    .rd_data     (rd_data[2*256 +: 256]),
    .rd_be       (rd_be[2*32 +: 32]),
    .rd_tag      (rd_tag[2*5 +: 5]),
    .rd_last     (rd_last[2]),
    .rd_error    (rd_error[2]),
    .rd_ready    (rd_ready[2]),
    .wr_valid    (wr_valid[2]),
    .wr_data     (wr_data[2*256 +: 256]),
    .wr_be       (wr_be[2*32 +: 32]),
    .wr_last     (wr_last[2]),
    .wr_credit   (wr_credit[2]),
    .hdr_valid   (hdr_valid[2]),
    .hdr_write   (hdr_write[2]),
    .hdr_tag     (hdr_tag[2*5 +: 5]),
    .hdr_address (hdr_address[2*64 +: 64]),
    .hdr_length  (hdr_length[2*13 +: 13]),
    .hdr_credit  (hdr_credit[2]),
    .sts_valid   (sts_valid[2]),
    .sts_id      (sts_id[2*8 +: 8]),
    .sts_code    (sts_code[2*3 +: 3]),
    .sts_detail  (sts_detail[2*32 +: 32]),
    .sts_ready   (sts_ready[2]),
    .busy        (busy[2])
  );

  copy_engine u_engine_3 (
    .clk         (engine_clock[3]),
    .rst_n       (engine_reset_n[3]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3*ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
    .scan_out    (scan_out[3*ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
    .desc_valid  (desc_valid[3]),
    .desc_data   (desc_data),
    .desc_ready  (desc_ready[3]),
    .rd_valid    (rd_valid[3]),
    .rd_data     (rd_data[3*256 +: 256]),
    .rd_be       (rd_be[3*32 +: 32]),
    .rd_tag      (rd_tag[3*5 +: 5]),
    .rd_last     (rd_last[3]),
    .rd_error    (rd_error[3]),
    .rd_ready    (rd_ready[3]),
    .wr_valid    (wr_valid[3]),
    .wr_data     (wr_data[3*256 +: 256]),
    .wr_be       (wr_be[3*32 +: 32]),
    .wr_last     (wr_last[3]),
    .wr_credit   (wr_credit[3]),
    .hdr_valid   (hdr_valid[3]),
    .hdr_write   (hdr_write[3]),
    .hdr_tag     (hdr_tag[3*5 +: 5]),
    .hdr_address (hdr_address[3*64 +: 64]),
    .hdr_length  (hdr_length[3*13 +: 13]),
    .hdr_credit  (hdr_credit[3]),
    .sts_valid   (sts_valid[3]),
    .sts_id      (sts_id[3*8 +: 8]),
    .sts_code    (sts_code[3*3 +: 3]),
    .sts_detail  (sts_detail[3*32 +: 32]),
    .sts_ready   (sts_ready[3]),
    .busy        (busy[3])
  );

  copy_engine u_engine_4 (
    .clk         (engine_clock[4]),
    .rst_n       (engine_reset_n[4]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[4*ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
    .scan_out    (scan_out[4*ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
    .desc_valid  (desc_valid[4]),
    .desc_data   (desc_data),
    .desc_ready  (desc_ready[4]),
    .rd_valid    (rd_valid[4]),
    .rd_data     (rd_data[4*256 +: 256]),
    .rd_be       (rd_be[4*32 +: 32]),
    .rd_tag      (rd_tag[4*5 +: 5]),
    .rd_last     (rd_last[4]),
    .rd_error    (rd_error[4]),
    .rd_ready    (rd_ready[4]),
    .wr_valid    (wr_valid[4]),
    .wr_data     (wr_data[4*256 +: 256]),
    .wr_be       (wr_be[4*32 +: 32]),
    .wr_last     (wr_last[4]),
    .wr_credit   (wr_credit[4]),
    .hdr_valid   (hdr_valid[4]),
    .hdr_write   (hdr_write[4]),
    .hdr_tag     (hdr_tag[4*5 +: 5]),
    .hdr_address (hdr_address[4*64 +: 64]),
    .hdr_length  (hdr_length[4*13 +: 13]),
    .hdr_credit  (hdr_credit[4]),
    .sts_valid   (sts_valid[4]),
    .sts_id      (sts_id[4*8 +: 8]),
    .sts_code    (sts_code[4*3 +: 3]),
    .sts_detail  (sts_detail[4*32 +: 32]),
    .sts_ready   (sts_ready[4]),
    .busy        (busy[4])
  );

  copy_engine u_engine_5 (
    .clk         (engine_clock[5]),
    .rst_n       (engine_reset_n[5]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5*ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
    .scan_out    (scan_out[5*ENGINE_SCAN_CHAINS +: ENGINE_SCAN_CHAINS]),
    .desc_valid  (desc_valid[5]),
    .desc_data   (desc_data),
    .desc_ready  (desc_ready[5]),
    .rd_valid    (rd_valid[5]),
    .rd_data     (rd_data[5*256 +: 256]),
    .rd_be       (rd_be[5*32 +: 32]),
    .rd_tag      (rd_tag[5*5 +: 5]),
    .rd_last     (rd_last[5]),
    .rd_error    (rd_error[5]),
    .rd_ready    (rd_ready[5]),
    .wr_valid    (wr_valid[5]),
    .wr_data     (wr_data[5*256 +: 256]),
    .wr_be       (wr_be[5*32 +: 32]),
    .wr_last     (wr_last[5]),
    .wr_credit   (wr_credit[5]),
    .hdr_valid   (hdr_valid[5]),
    .hdr_write   (hdr_write[5]),
    .hdr_tag     (hdr_tag[5*5 +: 5]),
    .hdr_address (hdr_address[5*64 +: 64]),
    .hdr_length  (hdr_length[5*13 +: 13]),
    .hdr_credit  (hdr_credit[5]),
    .sts_valid   (sts_valid[5]),
    .sts_id      (sts_id[5*8 +: 8]),
    .sts_code    (sts_code[5*3 +: 3]),
    .sts_detail  (sts_detail[5*32 +: 32]),
    .sts_ready   (sts_ready[5]),
    .busy        (busy[5])
  );

  // The top's own chains are stitched by the flow
  assign scan_out[SCAN_PORTS-1 -: TOP_SCAN_CHAINS] = '0;

endmodule
