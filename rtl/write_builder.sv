// Splits the destination stream into write bursts sent against write credits.
module write_builder
  import copy_engine_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              gate_hold,
  input  logic              scan_en,

  input  logic              destination_valid,
  input  destination_beat_t destination_beat,
  input  descriptor_t       destination_job,
  output logic              destination_ready,

  output logic              wr_valid,
  output logic [255:0]      wr_data,
  output logic [31:0]       wr_be,
  output logic              wr_last,
  input  logic              wr_credit,

  output logic              header_request_valid,
  output logic [63:0]       header_request_address,
  output logic [12:0]       header_request_length,
  output logic [31:0]       header_request_source_bound,
  input  logic              header_request_ready,
  input  logic              write_header_pending,  // the last write header granted is not yet in the arbiter

  output logic              done_valid,
  output logic [7:0]        done_id,
  output logic [2:0]        done_code,
  output logic [31:0]       done_detail,

  output logic              write_idle
);

  localparam logic [2:0] WRITE_CREDITS = 3'd5;

  // header steps, one-hot positions
  localparam int HEADER_IDLE      = 0;
  localparam int HEADER_PARAMS    = 1;
  localparam int HEADER_REMAINING = 2;
  localparam int HEADER_LENGTH    = 3;
  localparam int HEADER_END       = 4;
  localparam int HEADER_SECTORS   = 5;
  localparam int HEADER_EXTRA     = 6;
  localparam int HEADER_SUM       = 7;
  localparam int HEADER_CAP       = 8;
  localparam int HEADER_REQUEST   = 9;

  // JOB REGISTER
  logic        take;
  logic        take_start;
  descriptor_t job;
  logic        job_clock;

  assign take       = destination_valid && destination_ready;
  assign take_start = take && destination_beat.start;

  clock_gate u_job_gate (
    .clock       (clk),
    .enable      (take_start || gate_hold),
    .test_enable (scan_en),
    .gated_clock (job_clock)
  );

  always_ff @(posedge job_clock) begin
    job <= destination_job;
  end

  // CANDIDATE BEAT
  // The beat on the port is sent in the cycle it arrives when it can be; otherwise it waits in the skid.
  logic              skid_valid;
  destination_beat_t skid_beat;
  logic              skid_clock;
  destination_beat_t candidate;
  descriptor_t       candidate_job;
  logic              candidate_valid;
  logic              candidate_empty;       // a closing beat without bytes
  logic              skid_empty;
  logic              candidate_done;
  logic              skid_load;
  logic              skid_valid_next;

  assign candidate_valid = skid_valid || take;
  assign candidate       = skid_valid ? skid_beat : destination_beat;
  assign candidate_job   = skid_valid ? job : destination_job;
  // An aborting beat is never taken in the cycle it arrives: it goes through the skid, whose
  // registered empty flag keeps the 32-lane test off the send decision.
  assign candidate_empty = skid_valid && skid_empty;
  assign skid_load       = take && !candidate_done;
  assign skid_valid_next = skid_valid ? !candidate_done : skid_load;

  clock_gate u_skid_gate (
    .clock       (clk),
    .enable      (skid_load || gate_hold),
    .test_enable (scan_en),
    .gated_clock (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_beat  <= destination_beat;
    skid_empty <= destination_beat.enable == 32'd0;
  end

  // SEND STATE
  logic        opened;                // the running descriptor's parameters are loaded
  logic        padding;               // closing the open burst with empty beats
  logic        burst_open;
  logic [58:0] beat_address;          // address bits [63:5] of the next beat
  logic [31:0] byte_offset;           // destination offset of the next beat's first byte
  logic [2:0]  credits;
  logic [2:0]  credits_next;

  // DESCRIPTOR PARAMETERS
  logic [63:0] active_destination;
  logic [7:0]  active_id;
  logic [1:0]  active_operation;
  logic        active_wide;
  logic        active_large;
  logic [15:0] active_count;
  logic        derive_pending;
  logic        length_ready;
  logic        last_ready;
  logic        low_ready;
  logic        end_ready;
  logic [31:0] destination_length;
  logic [31:0] source_length;
  logic [31:0] destination_last;      // offset of the last destination byte
  logic [32:0] end_low;               // low half of the last byte's address, with its carry
  logic [58:0] end_beat;

  // HEADER AND DONE STATE
  logic [9:0]  header_step;
  logic        header_idle;
  logic        record_valid;          // a burst's header waits for the header steps
  logic        record_first;          // that burst is its descriptor's first
  logic        params_owed;           // the header steps have not yet copied the open descriptor's parameters
  logic        finish_blocked;
  logic        done_pending;
  logic        done_fire;
  logic [2:0]  tail_beats;            // beats up to the finished descriptor's last one, not yet taken at the port

  assign header_idle    = header_step[HEADER_IDLE];
  assign finish_blocked = params_owed || done_pending;

  // The descriptor is done once the header steps hold none of its bursts, its last header has left
  // the header link and the write port has taken its last beat. A waiting first burst belongs to the
  // next descriptor.
  assign done_fire = done_pending && header_idle && !(record_valid && !record_first) && !write_header_pending
                   && (tail_beats == 3'd0);

  // SEND DECISION
  // A descriptor opens on its start beat, in a cycle of its own. Its bursts leave while the
  // header steps still work on earlier ones. The header steps copy a descriptor's parameters at
  // its first burst, so the next descriptor opens only once they have, and a descriptor's last
  // beat waits until the one before it is done, so that done reports stay in order.
  logic        opening;
  logic        open_now;
  logic        candidate_ready;
  logic        credit_available;
  logic        page_end;
  logic        at_end;
  logic        send_data;
  logic        send_pad;
  logic        send;
  logic        data_last;
  logic        send_last;
  logic        empty_step;
  logic        start_padding;
  logic        finish_taken;
  logic        final_step;
  logic        header_start;

  assign opening         = candidate_valid && candidate.start && !opened;
  assign open_now        = opening && !params_owed && !padding;
  assign candidate_ready = candidate_valid && !padding && !opening && (skid_valid || !destination_beat.abort)
                         && !(candidate.finish && finish_blocked);

  assign credit_available = (credits != 3'd0) || wr_credit;
  assign credits_next     = credits - {2'd0, send} + {2'd0, wr_credit};
  assign page_end         = beat_address[6:0] == 7'h7F;
  assign at_end           = beat_address == end_beat;

  // an aborting beat waits for the descriptor end to know where its burst closes
  assign send_data = candidate_ready && !candidate_empty && credit_available && (burst_open || !record_valid)
                   && (!candidate.abort || end_ready);
  assign send_pad  = padding && credit_available && end_ready && !finish_blocked;
  assign send      = send_data || send_pad;

  assign data_last = page_end || (candidate.finish && !candidate.abort) || (candidate.abort && at_end);
  assign send_last = padding ? (page_end || at_end) : data_last;

  assign empty_step     = candidate_ready && candidate_empty;
  assign candidate_done = send_data || empty_step;
  assign start_padding  = (send_data && candidate.abort && !data_last) || (empty_step && burst_open);
  assign finish_taken   = candidate_done && candidate.finish;
  assign final_step     = (finish_taken && !start_padding) || (send_pad && send_last);
  assign header_start   = send_data && !burst_open;

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid        <= 1'b0;
      opened            <= 1'b0;
      padding           <= 1'b0;
      burst_open        <= 1'b0;
      credits           <= WRITE_CREDITS;
      destination_ready <= 1'b0;
    end else begin
      skid_valid        <= skid_valid_next;
      opened            <= (opened || open_now) && !final_step;
      credits           <= credits_next;
      destination_ready <= !skid_valid_next;
      if (start_padding) begin
        padding <= 1'b1;
      end else if (send_pad && send_last) begin
        padding <= 1'b0;
      end
      if (send) begin
        burst_open <= !send_last;
      end
    end
  end

  logic address_clock;
  logic offset_clock;

  clock_gate u_address_gate (
    .clock       (clk),
    .enable      (open_now || send || gate_hold),
    .test_enable (scan_en),
    .gated_clock (address_clock)
  );

  clock_gate u_offset_gate (
    .clock       (clk),
    .enable      (send || gate_hold),
    .test_enable (scan_en),
    .gated_clock (offset_clock)
  );

  always_ff @(posedge address_clock) begin
    beat_address <= open_now ? candidate_job.destination[63:5] : (beat_address + 59'd1);
  end

  always_ff @(posedge offset_clock) begin
    byte_offset <= (send_data && candidate.start) ? 32'(6'd32 - {1'b0, active_destination[4:0]}) : (byte_offset + 32'd32);
  end

  // WRITE LINK OUTPUT
  logic wr_clock;

  clock_gate u_wr_gate (
    .clock       (clk),
    .enable      (send || gate_hold),
    .test_enable (scan_en),
    .gated_clock (wr_clock)
  );

  always_ff @(posedge wr_clock) begin
    wr_data <= candidate.data;
    wr_be   <= padding ? 32'd0 : candidate.enable;
    wr_last <= send_last;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= send;
    end
  end

  // DESCRIPTOR PARAMETERS
  logic        active_clock;
  logic [3:0]  size_shift;
  logic [2:0]  pi_shift;
  logic [31:0] sector_bytes;
  logic [31:0] pi_bytes;

  clock_gate u_active_gate (
    .clock       (clk),
    .enable      (open_now || gate_hold),
    .test_enable (scan_en),
    .gated_clock (active_clock)
  );

  always_ff @(posedge active_clock) begin
    active_destination <= candidate_job.destination;
    active_id          <= candidate_job.id;
    active_operation   <= candidate_job.operation;
    active_wide        <= candidate_job.pi_format;
    active_large       <= candidate_job.sector_size;
    active_count       <= candidate_job.sector_count;
  end

  assign size_shift   = active_large ? 4'd12 : 4'd9;
  assign pi_shift     = active_wide ? 3'd4 : 3'd3;
  assign sector_bytes = {16'd0, active_count} << size_shift;
  assign pi_bytes     = {16'd0, active_count} << pi_shift;

  always_ff @(posedge clk) begin
    if (reset) begin
      derive_pending <= 1'b0;
      length_ready   <= 1'b0;
      last_ready     <= 1'b0;
      low_ready      <= 1'b0;
      end_ready      <= 1'b0;
    end else if (open_now) begin
      derive_pending <= 1'b1;
      length_ready   <= 1'b0;
      last_ready     <= 1'b0;
      low_ready      <= 1'b0;
      end_ready      <= 1'b0;
    end else begin
      derive_pending <= 1'b0;
      length_ready   <= length_ready || derive_pending;
      last_ready     <= last_ready || length_ready;
      low_ready      <= low_ready || last_ready;
      end_ready      <= end_ready || low_ready;
    end
  end

  // The last beat's address is summed in two halves over two cycles.
  logic length_clock;
  logic last_clock;
  logic low_clock;
  logic end_clock;

  clock_gate u_length_gate (
    .clock       (clk),
    .enable      (derive_pending || gate_hold),
    .test_enable (scan_en),
    .gated_clock (length_clock)
  );

  clock_gate u_last_gate (
    .clock       (clk),
    .enable      ((length_ready && !last_ready) || gate_hold),
    .test_enable (scan_en),
    .gated_clock (last_clock)
  );

  clock_gate u_low_gate (
    .clock       (clk),
    .enable      ((last_ready && !low_ready) || gate_hold),
    .test_enable (scan_en),
    .gated_clock (low_clock)
  );

  clock_gate u_end_gate (
    .clock       (clk),
    .enable      ((low_ready && !end_ready) || gate_hold),
    .test_enable (scan_en),
    .gated_clock (end_clock)
  );

  always_ff @(posedge length_clock) begin
    destination_length <= sector_bytes + ((active_operation == OP_CHECK_STRIP) ? 32'd0 : pi_bytes);
    source_length      <= sector_bytes + ((active_operation == OP_INSERT) ? 32'd0 : pi_bytes);
  end

  always_ff @(posedge last_clock) begin
    destination_last <= destination_length - 32'd1;
  end

  always_ff @(posedge low_clock) begin
    end_low <= {1'b0, active_destination[31:0]} + {1'b0, destination_last};
  end

  always_ff @(posedge end_clock) begin
    end_beat <= {active_destination[63:32] + {31'd0, end_low[32]}, end_low[31:5]};
  end

  // HEADER REQUEST
  // One burst header is worked out at a time over several cycles; the payload does not wait for it.
  // The step is one-hot and every step loads its own register through its own clock gate, so no
  // select sits in front of an adder.
  logic [31:0] header_offset;         // destination offset of the burst's first byte
  logic [31:0] header_remaining;
  logic [12:0] header_to_page;        // bytes from the burst's first byte to the page end
  logic [15:0] unit_index;            // destination units (sector, with PI where written) before the burst end
  logic [13:0] unit_offset;           // bytes of the burst end into its unit
  logic [12:0] destination_unit;
  logic [12:0] sector_size;
  logic [12:0] pi_size;
  logic        unit_fits;
  logic [15:0] last_index;            // unit of the burst's last byte
  logic [12:0] last_offset;           // the last byte's offset in that unit
  logic [13:0] beat_end;              // end of the sector beat that holds the last byte
  logic        last_in_data;
  logic        last_beat;
  logic [31:0] header_unit_base;      // source offset of that unit
  logic [13:0] header_in_unit;        // source bytes of that unit that the last byte needs
  logic [31:0] header_sum;
  logic        header_first;          // the burst in the header steps is its descriptor's first
  logic        header_wide;
  logic        header_large;
  logic [1:0]  header_operation;
  logic [31:0] header_destination_length;
  logic [31:0] header_source_length;
  logic [3:0]  header_size_shift;
  logic [2:0]  header_pi_shift;
  logic [63:0] record_address;
  logic [31:0] record_offset;
  logic        record_take;
  logic        record_clock;
  logic        header_copy;
  logic [9:0]  header_load;
  logic [9:0]  header_clock;

  // BURST RECORD
  // A burst's first beat leaves the burst's start here. The header steps take it when they are
  // free, and a first burst waits until the previous descriptor is done, so that the header
  // order check in descriptor control always sees the descriptor whose header it is given.
  assign record_take = header_idle && record_valid && !(record_first && done_pending);

  clock_gate u_record_gate (
    .clock       (clk),
    .enable      (header_start || gate_hold),
    .test_enable (scan_en),
    .gated_clock (record_clock)
  );

  always_ff @(posedge record_clock) begin
    record_address <= candidate.start ? active_destination : {beat_address, 5'd0};
    record_offset  <= candidate.start ? 32'd0 : byte_offset;
    record_first   <= candidate.start;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= 1'b0;
      params_owed  <= 1'b0;
    end else begin
      record_valid <= header_start || (record_valid && !record_take);
      if (header_start && candidate.start) begin
        params_owed <= 1'b1;
      end else if (header_copy) begin
        params_owed <= 1'b0;
      end
    end
  end

  assign header_load[HEADER_IDLE]      = record_take;
  assign header_load[HEADER_PARAMS]    = header_step[HEADER_PARAMS] && (length_ready || !header_first);
  assign header_load[HEADER_REMAINING] = header_step[HEADER_REMAINING];
  assign header_load[HEADER_LENGTH]    = header_step[HEADER_LENGTH];
  assign header_load[HEADER_END]       = header_step[HEADER_END];
  assign header_load[HEADER_SECTORS]   = header_step[HEADER_SECTORS] && unit_fits;
  assign header_load[HEADER_EXTRA]     = header_step[HEADER_EXTRA];
  assign header_load[HEADER_SUM]       = header_step[HEADER_SUM];
  assign header_load[HEADER_CAP]       = header_step[HEADER_CAP];
  assign header_load[HEADER_REQUEST]   = 1'b0;

  // The parameter step loads its registers only for a first burst.
  assign header_copy = header_load[HEADER_PARAMS] && header_first;

  for (genvar step = 0; step < 9; step++) begin : g_header_gate
    clock_gate u_gate (
      .clock       (clk),
      .enable      (((step == HEADER_PARAMS) ? header_copy : header_load[step]) || gate_hold),
      .test_enable (scan_en),
      .gated_clock (header_clock[step])
    );
  end

  assign header_clock[HEADER_REQUEST] = 1'b0;

  always_ff @(posedge header_clock[HEADER_IDLE]) begin
    header_request_address <= record_address;
    header_offset          <= record_offset;
    header_first           <= record_first;
  end

  // The lengths are the open descriptor's, which stays open until this step has copied them.
  always_ff @(posedge header_clock[HEADER_PARAMS]) begin
    header_operation          <= active_operation;
    header_wide               <= active_wide;
    header_large              <= active_large;
    header_destination_length <= destination_length;
    header_source_length      <= source_length;
  end

  assign header_size_shift = header_large ? 4'd12 : 4'd9;
  assign header_pi_shift   = header_wide ? 3'd4 : 3'd3;

  always_ff @(posedge header_clock[HEADER_REMAINING]) begin
    header_remaining <= header_destination_length - header_offset;
    header_to_page   <= 13'd4096 - {1'b0, header_request_address[11:0]};
  end

  always_ff @(posedge header_clock[HEADER_LENGTH]) begin
    header_request_length <= (header_remaining < {19'd0, header_to_page}) ? header_remaining[12:0] : header_to_page;
  end

  // The bound is the end of the sector beat that holds the burst's last byte, and for check
  // operations the end of the sector's PI when that beat is the sector's last: the realigners move
  // whole sector beats, and a sector's last data beat waits for its PI. A looser bound lets the
  // header pass a read that its payload still needs, which deadlocks a fabric that serves headers
  // in order. The burst end is tracked in destination units, so no divider is needed.
  assign sector_size      = 13'd1 << header_size_shift;
  assign pi_size          = 13'd1 << header_pi_shift;
  assign destination_unit = sector_size + ((header_operation == OP_CHECK_STRIP) ? 13'd0 : pi_size);
  assign unit_fits        = unit_offset < {1'b0, destination_unit};

  always_ff @(posedge clk) begin
    if (header_copy) begin
      unit_index  <= 16'd0;
      unit_offset <= 14'd0;
    end else if (header_load[HEADER_END]) begin
      unit_offset <= unit_offset + {1'b0, header_request_length};
    end else if (header_step[HEADER_SECTORS] && !unit_fits) begin
      unit_index  <= unit_index + 16'd1;
      unit_offset <= unit_offset - {1'b0, destination_unit};
    end
  end

  always_ff @(posedge header_clock[HEADER_SECTORS]) begin
    last_index  <= (unit_offset == 14'd0) ? (unit_index - 16'd1) : unit_index;
    last_offset <= (unit_offset == 14'd0) ? (destination_unit - 13'd1) : (unit_offset[12:0] - 13'd1);
  end

  assign beat_end     = {1'b0, last_offset[12:5] + 8'd1, 5'd0};
  assign last_in_data = last_offset < sector_size;
  assign last_beat    = beat_end >= {1'b0, sector_size};

  always_ff @(posedge header_clock[HEADER_EXTRA]) begin
    header_unit_base <= ({16'd0, last_index} << header_size_shift)
                      + ((header_operation == OP_INSERT) ? 32'd0 : ({16'd0, last_index} << header_pi_shift));
    if (header_operation == OP_INSERT) begin
      header_in_unit <= last_in_data ? beat_end : {1'b0, sector_size};
    end else if (last_in_data && !last_beat) begin
      header_in_unit <= beat_end;
    end else begin
      header_in_unit <= {1'b0, sector_size} + {1'b0, pi_size};
    end
  end

  always_ff @(posedge header_clock[HEADER_SUM]) begin
    header_sum <= header_unit_base + {18'd0, header_in_unit};
  end

  always_ff @(posedge header_clock[HEADER_CAP]) begin
    header_request_source_bound <= (header_sum > header_source_length) ? header_source_length : header_sum;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      header_step <= 10'd1 << HEADER_IDLE;
    end else if (record_take || header_load[HEADER_PARAMS] || header_load[HEADER_REMAINING]
                 || header_load[HEADER_LENGTH] || header_load[HEADER_END] || header_load[HEADER_SECTORS]
                 || header_load[HEADER_EXTRA] || header_load[HEADER_SUM] || header_load[HEADER_CAP]) begin
      header_step <= {header_step[8:0], 1'b0};
    end else if (header_step[HEADER_REQUEST] && header_request_ready) begin
      header_step <= 10'd1 << HEADER_IDLE;
    end
  end

  assign header_request_valid = header_step[HEADER_REQUEST];

  // DONE REPORT
  // A descriptor is reported once the write port has taken its last beat and the header link its
  // last burst header; the top holds the status until the header port has taken that header too.
  // Write credits return in order as the port takes each beat, so the beats still out when the
  // last one is sent are counted down to it, and later beats are not waited for.
  logic [7:0]  pending_id;
  logic [2:0]  pending_code;
  logic [31:0] pending_detail;
  logic        pending_clock;
  logic        done_clock;

  clock_gate u_pending_gate (
    .clock       (clk),
    .enable      (finish_taken || gate_hold),
    .test_enable (scan_en),
    .gated_clock (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_id     <= active_id;
    pending_code   <= candidate.abort ? candidate.status_code : STATUS_OK;
    pending_detail <= candidate.abort ? candidate.status_detail : 32'd0;
  end

  clock_gate u_done_gate (
    .clock       (clk),
    .enable      (done_fire || gate_hold),
    .test_enable (scan_en),
    .gated_clock (done_clock)
  );

  always_ff @(posedge done_clock) begin
    done_id     <= pending_id;
    done_code   <= pending_code;
    done_detail <= pending_detail;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      done_pending <= 1'b0;
      done_valid   <= 1'b0;
      tail_beats   <= 3'd0;
    end else begin
      done_valid <= done_fire;
      if (final_step) begin
        done_pending <= 1'b1;
      end else if (done_fire) begin
        done_pending <= 1'b0;
      end
      if (final_step) begin
        tail_beats <= WRITE_CREDITS - credits_next;
      end else if (wr_credit && (tail_beats != 3'd0)) begin
        tail_beats <= tail_beats - 3'd1;
      end
    end
  end

  assign write_idle = !skid_valid && !opened && (credits == WRITE_CREDITS) && header_idle && !record_valid
                    && !done_pending;

  // ASSERTIONS
  // Functional invariants: none holds while scan shifts test data through the registers.
  assert property (@(posedge clk) disable iff (reset || scan_en)
    credits <= WRITE_CREDITS);

  // the beats counted to a finished descriptor's last one are all still out
  assert property (@(posedge clk) disable iff (reset || scan_en)
    tail_beats <= WRITE_CREDITS - credits);

  assert property (@(posedge clk) disable iff (reset || scan_en)
    !(final_step && done_pending && !done_fire));

  // every beat after a start belongs to an opened descriptor
  assert property (@(posedge clk) disable iff (reset || scan_en)
    !candidate_valid || candidate.start || opened);

  // a completed descriptor ends exactly on its last destination beat
  assert property (@(posedge clk) disable iff (reset || scan_en)
    !(send_data && candidate.finish && !candidate.abort && end_ready) || at_end);

  assert property (@(posedge clk) disable iff (reset || scan_en)
    !(send_data && at_end && end_ready) || candidate.finish);

  assert property (@(posedge clk) disable iff (reset || scan_en)
    !take || !skid_valid);

  // a burst record is never overwritten before the header steps take it
  assert property (@(posedge clk) disable iff (reset || scan_en)
    !(header_start && record_valid && !record_take));

  // the header steps never start a descriptor's first burst before the one before it is done
  assert property (@(posedge clk) disable iff (reset || scan_en)
    !(header_copy && done_pending));

  // only a closing abort beat comes without bytes
  assert property (@(posedge clk) disable iff (reset || scan_en)
    !take || destination_beat.abort || (destination_beat.enable != 32'd0));

endmodule
