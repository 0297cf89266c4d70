// Copy engine partition with its boundary registers, reset hold and units.
module copy_engine
  import copy_engine_pkg::*;
#(
  localparam int SCAN_CHAINS = 24
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  output logic [SCAN_CHAINS-1:0]      scan_out,

  // descriptor link
  input  logic                        desc_valid,
  input  logic [DESCRIPTOR_BITS-1:0]  desc_data,
  output logic                        desc_ready,

  // read completions
  input  logic                        rd_valid,
  input  logic [255:0]                rd_data,
  input  logic [31:0]                 rd_be,
  input  logic [4:0]                  rd_tag,
  input  logic                        rd_last,
  input  logic                        rd_error,
  output logic                        rd_ready,

  // write payload
  output logic                        wr_valid,
  output logic [255:0]                wr_data,
  output logic [31:0]                 wr_be,
  output logic                        wr_last,
  input  logic                        wr_credit,

  // request headers
  output logic                        hdr_valid,
  output logic                        hdr_write,
  output logic [4:0]                  hdr_tag,
  output logic [63:0]                 hdr_address,
  output logic [12:0]                 hdr_length,
  input  logic                        hdr_credit,

  // descriptor status
  output logic                        sts_valid,
  output logic [7:0]                  sts_id,
  output logic [2:0]                  sts_code,
  output logic [31:0]                 sts_detail,
  input  logic                        sts_ready,

  output logic                        busy
);

  // RESET AND GATE HOLD
  logic                        rst_n_q;
  logic                        reset;
  logic                        reset_delay_1;
  logic                        reset_delay_2;
  logic                        gate_hold;

  // BOUNDARY INPUTS
  logic                        desc_valid_q;
  logic [DESCRIPTOR_BITS-1:0]  desc_data_q;
  logic                        desc_clock;
  logic                        rd_valid_q;
  logic [255:0]                rd_data_q;
  logic [31:0]                 rd_be_q;
  logic [4:0]                  rd_tag_q;
  logic                        rd_last_q;
  logic                        rd_error_q;
  logic                        rd_clock;
  logic                        wr_credit_q;
  logic                        hdr_credit_q;
  logic                        sts_ready_q;

  // DESCRIPTOR AND STATUS HANDSHAKES
  logic                        desc_ready_q;
  logic                        desc_ready_previous;
  logic                        descriptor_accept;
  logic                        descriptor_room_one;
  logic                        descriptor_room_two;
  logic                        sts_valid_q;
  logic                        sts_valid_previous;
  logic                        status_taken;
  logic                        status_load;
  logic                        status_clock;
  logic                        status_valid;
  logic [7:0]                  status_id;
  logic [2:0]                  status_code;
  logic [31:0]                 status_detail;

  // HEADERS
  logic                        header_send;
  logic                        header_write;
  logic [4:0]                  header_tag;
  logic [63:0]                 header_address;
  logic [12:0]                 header_length;
  logic                        header_clock;
  logic                        hdr_valid_q;

  // UNIT CONNECTIONS
  logic                        control_busy;
  logic                        issue_valid;
  logic [4:0]                  issue_tag;
  logic [7:0]                  issue_first_beat;
  logic [3:0]                  issue_beats;
  logic                        retire_valid;
  logic [4:0]                  retire_tag;
  logic                        retire_error;
  logic                        staging_write_valid;
  logic [7:0]                  staging_write_address;
  logic [255:0]                staging_write_data;
  logic [31:0]                 staging_write_be;
  logic                        staging_write_complete;
  logic [15:0]                 mark_first_group;
  logic [15:0]                 mark_first_beats;
  logic [15:0]                 mark_second_group;
  logic [15:0]                 mark_second_beats;
  logic                        entry_push;
  logic [3:0]                  entry_beats;
  logic                        entry_finish;
  logic                        entry_marker;
  logic                        entry_room;
  logic                        lane_slot;
  logic [4:0]                  lane_first;
  logic [4:0]                  lane_last;
  logic                        ring_return;
  logic                        drain_valid;
  drain_beat_t                 drain_beat;
  logic                        drain_slot;
  descriptor_t                 drain_job;
  logic                        drain_ready;
  logic                        sector_valid;
  sector_beat_t                sector_beat;
  descriptor_t                 sector_job;
  logic                        sector_ready;
  logic                        protected_valid;
  sector_beat_t                protected_beat;
  descriptor_t                 protected_job;
  logic                        protected_ready;
  logic                        destination_valid;
  destination_beat_t           destination_beat;
  descriptor_t                 destination_job;
  logic                        destination_ready;
  logic                        header_request_valid;
  logic [63:0]                 header_request_address;
  logic [12:0]                 header_request_length;
  logic [31:0]                 header_request_source_bound;
  logic                        header_request_ready;
  logic                        write_header_pending;
  logic                        done_valid;
  logic [7:0]                  done_id;
  logic [2:0]                  done_code;
  logic [31:0]                 done_detail;
  logic                        write_idle;

  assign scan_out = '0;

  // RESET AND GATE HOLD
  // The internal clock gates stay open while reset is asserted and for two edges after it is
  // released, so every synchronous reset and the first updates see a clock.
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    reset_delay_1 <= reset;
    reset_delay_2 <= reset_delay_1;
  end

  assign reset = !rst_n_q;
  assign gate_hold = reset || reset_delay_1 || reset_delay_2;

  // BOUNDARY INPUT REGISTERS
  // Inputs go straight from pin to flop. They carry no reset, because the top's stages for
  // this engine share its reset and drive idle values while it is asserted.
  always_ff @(posedge clk) begin
    desc_valid_q <= desc_valid;
    rd_valid_q <= rd_valid;
    wr_credit_q <= wr_credit;
    hdr_credit_q <= hdr_credit;
    sts_ready_q <= sts_ready;
  end

  clock_gate u_desc_gate (
    .clock       (clk),
    .enable      (desc_valid | gate_hold),
    .test_enable (scan_en),
    .gated_clock (desc_clock)
  );

  always_ff @(posedge desc_clock) begin
    desc_data_q <= desc_data;
  end

  clock_gate u_read_gate (
    .clock       (clk),
    .enable      (rd_valid | gate_hold),
    .test_enable (scan_en),
    .gated_clock (rd_clock)
  );

  always_ff @(posedge rd_clock) begin
    rd_data_q <= rd_data;
    rd_be_q <= rd_be;
    rd_tag_q <= rd_tag;
    rd_last_q <= rd_last;
    rd_error_q <= rd_error;
  end

  // DESCRIPTOR LINK
  // A transfer at an edge is seen one cycle later, when the input register shows desc_valid
  // with the ready that was shown at that edge. While ready is high a transfer may be under
  // way, so ready stays high only if a slot would still be free after it.
  assign descriptor_accept = desc_valid_q && desc_ready_previous;

  always_ff @(posedge clk) begin
    if (reset) begin
      desc_ready_q <= 1'b0;
      desc_ready_previous <= 1'b0;
    end else begin
      desc_ready_q <= desc_ready_q ? descriptor_room_two : descriptor_room_one;
      desc_ready_previous <= desc_ready_q;
    end
  end

  assign desc_ready = desc_ready_q;

  // STATUS LINK
  // sts_valid holds until the input register shows sts_ready high at an edge where sts_valid
  // was high, and the receiver keeps sts_ready low for the cycle after a transfer.
  assign status_taken = sts_ready_q && sts_valid_previous;
  assign status_load = status_valid && (!sts_valid_q || status_taken);

  always_ff @(posedge clk) begin
    if (reset) begin
      sts_valid_q <= 1'b0;
      sts_valid_previous <= 1'b0;
    end else begin
      sts_valid_q <= status_load || (sts_valid_q && !status_taken);
      sts_valid_previous <= sts_valid_q;
    end
  end

  clock_gate u_status_gate (
    .clock       (clk),
    .enable      (status_load | gate_hold),
    .test_enable (scan_en),
    .gated_clock (status_clock)
  );

  always_ff @(posedge status_clock) begin
    sts_id <= status_id;
    sts_code <= status_code;
    sts_detail <= status_detail;
  end

  assign sts_valid = sts_valid_q;

  // HEADER LINK
  always_ff @(posedge clk) begin
    if (reset) begin
      hdr_valid_q <= 1'b0;
    end else begin
      hdr_valid_q <= header_send;
    end
  end

  clock_gate u_header_gate (
    .clock       (clk),
    .enable      (header_send | gate_hold),
    .test_enable (scan_en),
    .gated_clock (header_clock)
  );

  always_ff @(posedge header_clock) begin
    hdr_write <= header_write;
    hdr_tag <= header_tag;
    hdr_address <= header_address;
    hdr_length <= header_length;
  end

  assign hdr_valid = hdr_valid_q;

  // READ LINK AND BUSY
  always_ff @(posedge clk) begin
    rd_ready <= !reset;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= control_busy || !write_idle || desc_valid_q || sts_valid_q || hdr_valid_q;
    end
  end

  // UNITS
  descriptor_control u_descriptor_control (
    .clk                         (clk),
    .reset                       (reset),
    .gate_hold                   (gate_hold),
    .scan_en                     (scan_en),
    .descriptor_accept           (descriptor_accept),
    .descriptor_in               (descriptor_t'(desc_data_q)),
    .descriptor_room_one         (descriptor_room_one),
    .descriptor_room_two         (descriptor_room_two),
    .header_send                 (header_send),
    .header_write                (header_write),
    .header_tag                  (header_tag),
    .header_address              (header_address),
    .header_length               (header_length),
    .header_credit               (hdr_credit_q),
    .header_request_valid        (header_request_valid),
    .header_request_address      (header_request_address),
    .header_request_length       (header_request_length),
    .header_request_source_bound (header_request_source_bound),
    .header_request_ready        (header_request_ready),
    .write_header_pending        (write_header_pending),
    .done_valid                  (done_valid),
    .done_id                     (done_id),
    .done_code                   (done_code),
    .done_detail                 (done_detail),
    .status_valid                (status_valid),
    .status_id                   (status_id),
    .status_code                 (status_code),
    .status_detail               (status_detail),
    .status_take                 (status_load),
    .issue_valid                 (issue_valid),
    .issue_tag                   (issue_tag),
    .issue_first_beat            (issue_first_beat),
    .issue_beats                 (issue_beats),
    .retire_valid                (retire_valid),
    .retire_tag                  (retire_tag),
    .retire_error                (retire_error),
    .entry_push                  (entry_push),
    .entry_beats                 (entry_beats),
    .entry_finish                (entry_finish),
    .entry_marker                (entry_marker),
    .entry_room                  (entry_room),
    .ring_return                 (ring_return),
    .lane_slot                   (lane_slot),
    .lane_first                  (lane_first),
    .lane_last                   (lane_last),
    .drain_slot                  (drain_slot),
    .drain_finish                (drain_valid && drain_ready && drain_beat.finish),
    .drain_job                   (drain_job),
    .busy                        (control_busy)
  );

  completion_ingress u_completion_ingress (
    .clk               (clk),
    .reset             (reset),
    .gate_hold         (gate_hold),
    .scan_en           (scan_en),
    .completion_valid  (rd_valid_q),
    .completion_data   (rd_data_q),
    .completion_be     (rd_be_q),
    .completion_tag    (rd_tag_q),
    .completion_last   (rd_last_q),
    .completion_error  (rd_error_q),
    .issue_valid       (issue_valid),
    .issue_tag         (issue_tag),
    .issue_first_beat  (issue_first_beat),
    .issue_beats       (issue_beats),
    .retire_valid      (retire_valid),
    .retire_tag        (retire_tag),
    .retire_error      (retire_error),
    .write_valid       (staging_write_valid),
    .write_address     (staging_write_address),
    .write_data        (staging_write_data),
    .write_be          (staging_write_be),
    .write_complete    (staging_write_complete),
    .mark_first_group  (mark_first_group),
    .mark_first_beats  (mark_first_beats),
    .mark_second_group (mark_second_group),
    .mark_second_beats (mark_second_beats)
  );

  staging_buffer u_staging_buffer (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .write_valid       (staging_write_valid),
    .write_address     (staging_write_address),
    .write_data        (staging_write_data),
    .write_be          (staging_write_be),
    .write_complete    (staging_write_complete),
    .mark_first_group  (mark_first_group),
    .mark_first_beats  (mark_first_beats),
    .mark_second_group (mark_second_group),
    .mark_second_beats (mark_second_beats),
    .entry_push        (entry_push),
    .entry_beats       (entry_beats),
    .entry_finish      (entry_finish),
    .entry_marker      (entry_marker),
    .entry_room        (entry_room),
    .ring_return       (ring_return),
    .lane_slot         (lane_slot),
    .lane_first        (lane_first),
    .lane_last         (lane_last),
    .drain_valid       (drain_valid),
    .drain_beat        (drain_beat),
    .drain_slot        (drain_slot),
    .drain_ready       (drain_ready)
  );

  source_realigner u_source_realigner (
    .clk          (clk),
    .reset        (reset),
    .gate_hold    (gate_hold),
    .scan_en      (scan_en),
    .drain_valid  (drain_valid),
    .drain_beat   (drain_beat),
    .drain_job    (drain_job),
    .drain_ready  (drain_ready),
    .sector_valid (sector_valid),
    .sector_beat  (sector_beat),
    .sector_job   (sector_job),
    .sector_ready (sector_ready)
  );

  guard_engine u_guard_engine (
    .clk             (clk),
    .reset           (reset),
    .gate_hold       (gate_hold),
    .scan_en         (scan_en),
    .sector_valid    (sector_valid),
    .sector_beat     (sector_beat),
    .sector_job      (sector_job),
    .sector_ready    (sector_ready),
    .protected_valid (protected_valid),
    .protected_beat  (protected_beat),
    .protected_job   (protected_job),
    .protected_ready (protected_ready)
  );

  destination_realigner u_destination_realigner (
    .clk               (clk),
    .reset             (reset),
    .gate_hold         (gate_hold),
    .scan_en           (scan_en),
    .protected_valid   (protected_valid),
    .protected_beat    (protected_beat),
    .protected_job     (protected_job),
    .protected_ready   (protected_ready),
    .destination_valid (destination_valid),
    .destination_beat  (destination_beat),
    .destination_job   (destination_job),
    .destination_ready (destination_ready)
  );

  write_builder u_write_builder (
    .clk                         (clk),
    .reset                       (reset),
    .gate_hold                   (gate_hold),
    .scan_en                     (scan_en),
    .destination_valid           (destination_valid),
    .destination_beat            (destination_beat),
    .destination_job             (destination_job),
    .destination_ready           (destination_ready),
    .wr_valid                    (wr_valid),
    .wr_data                     (wr_data),
    .wr_be                       (wr_be),
    .wr_last                     (wr_last),
    .wr_credit                   (wr_credit_q),
    .header_request_valid        (header_request_valid),
    .header_request_address      (header_request_address),
    .header_request_length       (header_request_length),
    .header_request_source_bound (header_request_source_bound),
    .header_request_ready        (header_request_ready),
    .write_header_pending        (write_header_pending),
    .done_valid                  (done_valid),
    .done_id                     (done_id),
    .done_code                   (done_code),
    .done_detail                 (done_detail),
    .write_idle                  (write_idle)
  );

  // ASSERTIONS
  // Functional invariants: none holds while scan shifts test data through the registers.
  // A completion beat sampled at the read pins is in the staging macros at the third edge after
  // its input register, four cycles counted from the pins.
  a_completion_latency : assert property (@(posedge clk) disable iff (reset || scan_en) !$past(rd_valid && !rd_error, 3) || staging_write_valid);
  a_completion_data : assert property (@(posedge clk) disable iff (reset || scan_en) !staging_write_valid || (staging_write_data == $past(rd_data, 3)));
  a_read_ready : assert property (@(posedge clk) disable iff (reset || scan_en) !rd_valid || rd_ready);

endmodule
