// Rotates drained source beats onto sector boundaries.
module source_realigner
  import copy_engine_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         gate_hold,
  input  logic         scan_en,

  input  logic         drain_valid,
  input  drain_beat_t  drain_beat,
  input  descriptor_t  drain_job,
  output logic         drain_ready,

  output logic         sector_valid,
  output sector_beat_t sector_beat,
  output descriptor_t  sector_job,
  input  logic         sector_ready
);

  typedef struct packed {
    logic [255:0] data;
    logic         start;
    logic         finish;
    logic         error;
  } slot_t;

  // INPUT
  logic take;
  logic take_start;

  assign take       = drain_valid && drain_ready;
  assign take_start = take && drain_beat.start;

  // JOB REGISTER
  descriptor_t job;
  logic        job_clock;

  clock_gate u_job_gate (
    .clock       (clk),
    .enable      (take_start || gate_hold),
    .test_enable (scan_en),
    .gated_clock (job_clock)
  );

  always_ff @(posedge job_clock) begin
    job <= drain_job;
  end

  always_comb begin
    sector_job        = job;
    sector_job.source = '0;
  end

  // BEAT QUEUE
  // Three slots: the funnels read the two oldest, the third lets drain_ready come from a flop.
  slot_t [2:0] slot;
  logic [2:0]  head;                // one-hot, oldest slot
  logic [2:0]  tail;                // one-hot, next slot to write
  logic [1:0]  count;
  slot_t       head_entry;
  slot_t       next_entry;
  logic [2:0]  head_after_one;
  logic        head_valid;
  logic        next_valid;

  for (genvar i = 0; i < 3; i++) begin : g_slot
    logic  slot_clock;
    slot_t entry;

    clock_gate u_slot_gate (
      .clock       (clk),
      .enable      ((take && tail[i]) || gate_hold),
      .test_enable (scan_en),
      .gated_clock (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      entry.data   <= drain_beat.data;
      entry.start  <= drain_beat.start;
      entry.finish <= drain_beat.finish;
      entry.error  <= drain_beat.error;
    end

    assign slot[i] = entry;
  end

  assign head_after_one = {head[1:0], head[2]};
  assign head_valid     = count != 2'd0;
  assign next_valid     = count[1];

  always_comb begin
    head_entry = ({$bits(slot_t){head[0]}} & slot[0])
               | ({$bits(slot_t){head[1]}} & slot[1])
               | ({$bits(slot_t){head[2]}} & slot[2]);
    next_entry = ({$bits(slot_t){head_after_one[0]}} & slot[0])
               | ({$bits(slot_t){head_after_one[1]}} & slot[1])
               | ({$bits(slot_t){head_after_one[2]}} & slot[2]);
  end

  // FUNNELS
  // Data and protection information are read at their own rotation from the same two beats.
  logic [4:0]   data_rotation;      // lane of the next data chunk's first byte
  logic [4:0]   pi_rotation;        // lane of the next source byte not yet taken
  logic [511:0] funnel_pair;
  logic [511:0] data_shifted;
  logic [511:0] pi_shifted;
  logic [255:0] data_chunk;
  logic [127:0] pi_chunk;

  assign funnel_pair  = {next_entry.data, head_entry.data};
  assign data_shifted = funnel_pair >> {data_rotation, 3'b000};
  assign pi_shifted   = funnel_pair >> {pi_rotation, 3'b000};
  assign data_chunk   = data_shifted[255:0];
  assign pi_chunk     = pi_shifted[127:0];

  // OPERATION STATE
  logic        fresh;               // between descriptors
  logic        rotation_loaded;     // rotations hold the next descriptor's first lane
  logic        start_queued;        // a start beat waits in the queue
  logic [4:0]  start_lane;
  logic        pi_phase;            // next step takes the sector's protection information
  logic [6:0]  chunk;
  logic [15:0] sectors_left;
  logic        check_operation;
  logic        pi_wide;
  logic        sector_large;
  logic        discarding;

  // PENDING AND OUTPUT BEATS
  logic         pending_valid;
  logic [255:0] pending_data;
  logic [31:0]  pending_detail;
  logic         pending_data_valid;
  logic         pending_sector_start;
  logic         pending_sector_end;
  logic         pending_start;
  logic         pending_finish;
  logic         pending_abort;
  logic         pending_needs_pi;

  logic         out_valid;
  logic [255:0] out_data;
  logic [127:0] out_pi;
  logic [31:0]  out_detail;
  logic         out_data_valid;
  logic         out_sector_start;
  logic         out_sector_end;
  logic         out_start;
  logic         out_finish;
  logic         out_abort;

  // STEP DECISION
  logic [5:0] pi_end;
  logic       pi_crosses;
  logic       pi_inside;
  logic       last_chunk;
  logic       last_sector;
  logic       out_free;
  logic       pending_plain_move;
  logic       pending_room;
  logic       step_enabled;
  logic       data_needs_next;
  logic       next_error;
  logic       data_ready;
  logic       data_fire;
  logic       data_abort;
  logic       combine_wanted;
  logic       pi_ready;
  logic       pi_fire;
  logic       pi_combined;
  logic       pi_abort;
  logic       abort_fire;
  logic       fresh_fire;
  logic       final_data;
  logic       final_pi;
  logic       final_step;
  logic [1:0] consumed;
  logic       last_consumed_finish;
  logic       discard_end;
  logic       to_fresh;
  logic       pending_move;
  logic       pending_load;

  assign pi_end      = {1'b0, pi_rotation} + (pi_wide ? 6'd16 : 6'd8);
  assign pi_crosses  = pi_end[5] && (pi_end[4:0] != 5'd0);
  assign pi_inside   = !pi_end[5];
  assign last_chunk  = sector_large ? (chunk == 7'd127) : (chunk[3:0] == 4'd15);
  assign last_sector = sectors_left == 16'd0;

  assign out_free           = !out_valid || sector_ready;
  assign pending_plain_move = pending_valid && !pending_needs_pi && out_free;
  assign pending_room       = !pending_valid || pending_plain_move;

  assign step_enabled    = !discarding && (!fresh || rotation_loaded) && head_valid;
  assign data_needs_next = data_rotation != 5'd0;
  assign next_error      = next_valid && next_entry.error;

  // A data chunk spans the head beat and, unless aligned, the next one.
  assign data_ready = !head_entry.error && (!data_needs_next || (next_valid && !next_entry.error));
  assign data_fire  = step_enabled && !pi_phase && pending_room && data_ready;
  assign data_abort = step_enabled && !pi_phase && pending_room
                    && (head_entry.error || (data_needs_next && next_error));

  // The protection information goes out with the pending sector end beat, and the next sector's
  // first chunk is taken in the same step when it starts in the head beat and the next beat is in
  // without an error mark. Otherwise the step takes the protection information alone: it never
  // waits for a beat that the sector's own bytes do not need, since that beat may belong to a read
  // that the header order rule lets the engine issue only after the burst's header.
  assign combine_wanted = pi_inside && !last_sector;
  assign pi_ready       = !pi_crosses || (next_valid && !next_entry.error);
  assign pi_fire        = step_enabled && pi_phase && out_free && !head_entry.error && pi_ready;
  assign pi_combined    = pi_fire && combine_wanted && next_valid && !next_entry.error;
  assign pi_abort       = step_enabled && pi_phase && (head_entry.error || (pi_crosses && next_error));

  assign abort_fire = data_abort || pi_abort;
  assign fresh_fire = fresh && (data_fire || data_abort);
  assign final_data = data_fire && !fresh && last_chunk && last_sector && !check_operation;
  assign final_pi   = pi_fire && last_sector;
  assign final_step = final_data || final_pi;

  always_comb begin
    consumed = 2'd0;
    if (data_fire) begin
      consumed = (final_data && data_needs_next) ? 2'd2 : 2'd1;
    end else if (pi_fire) begin
      if (last_sector) begin
        consumed = pi_crosses ? 2'd2 : 2'd1;
      end else if (pi_inside && !pi_combined) begin
        consumed = 2'd0;
      end else begin
        consumed = 2'd1;
      end
    end else if (discarding && head_valid) begin
      consumed = 2'd1;
    end
  end

  assign last_consumed_finish = (consumed == 2'd2) ? next_entry.finish : head_entry.finish;
  assign discard_end          = discarding && head_valid && head_entry.finish;
  assign to_fresh             = (final_step && last_consumed_finish) || discard_end;

  assign pending_move = pending_plain_move || pi_fire;
  assign pending_load = data_fire || pi_combined || abort_fire;

  // OPERATION REGISTERS
  // The rotations and the queue head form the merge loop: both take their new value in the step's own cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      fresh           <= 1'b1;
      rotation_loaded <= 1'b0;
      start_queued    <= 1'b0;
      pi_phase        <= 1'b0;
      chunk           <= 7'd0;
      discarding      <= 1'b0;
      pi_rotation     <= 5'd0;
      data_rotation   <= 5'd0;
    end else begin
      if (take_start) begin
        start_queued <= 1'b1;
      end

      // descriptor begins
      if (fresh_fire) begin
        fresh           <= 1'b0;
        rotation_loaded <= 1'b0;
        start_queued    <= 1'b0;
      end else if (fresh && !rotation_loaded) begin
        if (start_queued) begin
          pi_rotation     <= start_lane;
          data_rotation   <= start_lane;
          rotation_loaded <= 1'b1;
        end else if (take_start) begin
          pi_rotation     <= drain_beat.first_lane;
          data_rotation   <= drain_beat.first_lane;
          rotation_loaded <= 1'b1;
        end
      end

      // data step
      if (data_fire) begin
        if (fresh) begin
          chunk <= 7'd1;
        end else if (last_chunk) begin
          chunk <= 7'd0;
          if (check_operation) begin
            pi_phase      <= 1'b1;
            data_rotation <= pi_end[4:0];
          end
        end else begin
          chunk <= chunk + 7'd1;
        end
      end

      // protection information step
      if (pi_fire) begin
        pi_phase      <= 1'b0;
        pi_rotation   <= pi_end[4:0];
        data_rotation <= pi_end[4:0];
        chunk         <= pi_combined ? 7'd1 : 7'd0;
      end

      // error or stream mismatch
      if (abort_fire) begin
        fresh      <= 1'b0;
        pi_phase   <= 1'b0;
        chunk      <= 7'd0;
        discarding <= 1'b1;
      end

      if (final_step && !last_consumed_finish) begin
        discarding <= 1'b1;
      end

      if (discard_end) begin
        discarding <= 1'b0;
      end

      // descriptor ends
      if (to_fresh) begin
        fresh    <= 1'b1;
        chunk    <= 7'd0;
        pi_phase <= 1'b0;
        if (start_queued) begin
          pi_rotation     <= start_lane;
          data_rotation   <= start_lane;
          rotation_loaded <= 1'b1;
        end else if (take_start) begin
          pi_rotation     <= drain_beat.first_lane;
          data_rotation   <= drain_beat.first_lane;
          rotation_loaded <= 1'b1;
        end else begin
          rotation_loaded <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_start) begin
      start_lane <= drain_beat.first_lane;
    end
  end

  // SECTOR COUNT AND PARAMETERS
  always_ff @(posedge clk) begin
    if (fresh_fire) begin
      check_operation <= job.operation != OP_INSERT;
      pi_wide         <= job.pi_format;
      sector_large    <= job.sector_size;
      sectors_left    <= job.sector_count - 16'd1;
    end else if ((data_fire && last_chunk && !check_operation) || (pi_fire && !last_sector)) begin
      sectors_left <= sectors_left - 16'd1;
    end
  end

  // SOURCE OFFSET OF THE HEAD BEAT
  // Only the abort detail needs it: the source offset of the first byte of the first error-marked beat.
  // The sums do not wait for the step decision, which only picks one of them.
  logic [31:0] head_offset;
  logic [31:0] error_base;
  logic [5:0]  head_bytes;
  logic [31:0] next_offset;
  logic [31:0] after_next_offset;
  logic [31:0] error_offset;
  logic        head_offset_clock;

  assign error_base        = fresh ? 32'd0 : head_offset;
  assign head_bytes        = fresh ? (6'd32 - {1'b0, data_rotation}) : 6'd32;
  assign next_offset       = error_base + 32'(head_bytes);
  assign after_next_offset = next_offset + 32'd32;
  assign error_offset      = head_entry.error ? error_base : next_offset;

  clock_gate u_head_offset_gate (
    .clock       (clk),
    .enable      ((consumed != 2'd0) || gate_hold),
    .test_enable (scan_en),
    .gated_clock (head_offset_clock)
  );

  always_ff @(posedge head_offset_clock) begin
    head_offset <= (consumed == 2'd2) ? after_next_offset : next_offset;
  end

  // QUEUE POINTERS
  logic [1:0] count_next;
  logic [2:0] head_next;
  logic       output_start_owed;
  logic       last_taken_finish;
  logic       owed_next;
  logic       last_taken_finish_next;
  logic       start_handshake;

  assign count_next = count + {1'b0, take} - consumed;

  always_comb begin
    case (consumed)
      2'd1:    head_next = head_after_one;
      2'd2:    head_next = {head[0], head[2:1]};
      default: head_next = head;
    endcase
  end

  // A unit takes no next descriptor until its output start beat has left, so sector_job stays valid.
  assign start_handshake        = sector_valid && sector_ready && sector_beat.start;
  assign owed_next              = take_start || (output_start_owed && !start_handshake);
  assign last_taken_finish_next = take ? drain_beat.finish : last_taken_finish;

  always_ff @(posedge clk) begin
    if (reset) begin
      count             <= 2'd0;
      head              <= 3'b001;
      tail              <= 3'b001;
      output_start_owed <= 1'b0;
      last_taken_finish <= 1'b1;
      drain_ready       <= 1'b0;
    end else begin
      count             <= count_next;
      head              <= head_next;
      output_start_owed <= owed_next;
      last_taken_finish <= last_taken_finish_next;
      drain_ready       <= (count_next != 2'd3) && !(owed_next && last_taken_finish_next);
      if (take) begin
        tail <= {tail[1:0], tail[2]};
      end
    end
  end

  // PENDING BEAT
  logic pending_clock;

  clock_gate u_pending_gate (
    .clock       (clk),
    .enable      (pending_load || gate_hold),
    .test_enable (scan_en),
    .gated_clock (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_data         <= data_chunk;
    pending_detail       <= error_offset;
    pending_data_valid   <= !abort_fire;
    pending_sector_start <= !abort_fire && (pi_combined || (chunk == 7'd0));
    pending_sector_end   <= data_fire && last_chunk;
    pending_start        <= fresh;
    pending_finish       <= abort_fire || (data_fire && last_chunk && last_sector);
    pending_abort        <= abort_fire;
    pending_needs_pi     <= data_fire && last_chunk && check_operation;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= pending_load || (pending_valid && !pending_move);
    end
  end

  // OUTPUT BEAT
  logic out_clock;
  logic out_pi_clock;

  clock_gate u_out_gate (
    .clock       (clk),
    .enable      (pending_move || gate_hold),
    .test_enable (scan_en),
    .gated_clock (out_clock)
  );

  clock_gate u_out_pi_gate (
    .clock       (clk),
    .enable      (pi_fire || gate_hold),
    .test_enable (scan_en),
    .gated_clock (out_pi_clock)
  );

  always_ff @(posedge out_clock) begin
    out_data         <= pending_data;
    out_detail       <= pending_detail;
    out_data_valid   <= pending_data_valid;
    out_sector_start <= pending_sector_start;
    out_sector_end   <= pending_sector_end;
    out_start        <= pending_start;
    out_finish       <= pending_finish;
    out_abort        <= pending_abort;
  end

  always_ff @(posedge out_pi_clock) begin
    out_pi <= pi_chunk;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= pending_move || (out_valid && !sector_ready);
    end
  end

  assign sector_valid = out_valid;

  always_comb begin
    sector_beat               = '0;
    sector_beat.data          = out_data;
    sector_beat.data_valid    = out_data_valid;
    sector_beat.pi            = out_pi;
    sector_beat.pi_write      = 1'b0;
    sector_beat.sector_start  = out_sector_start;
    sector_beat.sector_end    = out_sector_end;
    sector_beat.start         = out_start;
    sector_beat.finish        = out_finish;
    sector_beat.abort         = out_abort;
    sector_beat.status_code   = out_abort ? STATUS_FABRIC : STATUS_OK;
    sector_beat.status_detail = out_detail;
  end

  // ASSERTIONS
  // Functional invariants: none holds while scan shifts test data through the registers.
  // merge loop: a rotation step lands in the next cycle
  assert property (@(posedge clk) disable iff (reset || scan_en)
    !$past(pi_fire && !to_fresh) || (pi_rotation == $past(pi_end[4:0])));

  assert property (@(posedge clk) disable iff (reset || scan_en)
    !$past(!reset) || (count == $past(count + {1'b0, take} - consumed)));

  // rotations agree outside the protection information step
  assert property (@(posedge clk) disable iff (reset || scan_en)
    pi_phase || discarding || (fresh && !rotation_loaded) || (data_rotation == pi_rotation));

  assert property (@(posedge clk) disable iff (reset || scan_en)
    !pi_phase || (data_rotation == pi_end[4:0]));

  // stream framing
  assert property (@(posedge clk) disable iff (reset || scan_en)
    !fresh_fire || head_entry.start);

  assert property (@(posedge clk) disable iff (reset || scan_en)
    !(final_step && !last_consumed_finish));

  assert property (@(posedge clk) disable iff (reset || scan_en)
    (consumed == 2'd0) || final_step || discarding || !last_consumed_finish);

  assert property (@(posedge clk) disable iff (reset || scan_en)
    !take || (count != 2'd3));

  assert property (@(posedge clk) disable iff (reset || scan_en)
    !pi_phase || (pending_valid && pending_needs_pi));

endmodule
