// Descriptor slots, read splitting, tag and ring allocation, header order and status.
module descriptor_control
  import copy_engine_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         gate_hold,
  input  logic         scan_en,

  // descriptor link
  input  logic         descriptor_accept,
  input  descriptor_t  descriptor_in,
  output logic         descriptor_room_one,   // a slot stays free after this cycle
  output logic         descriptor_room_two,   // both slots stay free after this cycle

  // request headers
  output logic         header_send,
  output logic         header_write,
  output logic [4:0]   header_tag,
  output logic [63:0]  header_address,
  output logic [12:0]  header_length,
  input  logic         header_credit,

  // write header requests
  input  logic         header_request_valid,
  input  logic [63:0]  header_request_address,
  input  logic [12:0]  header_request_length,
  input  logic [31:0]  header_request_source_bound,
  output logic         header_request_ready,
  output logic         write_header_pending,  // the last write header granted is not yet in the arbiter

  // descriptor done
  input  logic         done_valid,
  input  logic [7:0]   done_id,
  input  logic [2:0]   done_code,
  input  logic [31:0]  done_detail,

  // status
  output logic         status_valid,
  output logic [7:0]   status_id,
  output logic [2:0]   status_code,
  output logic [31:0]  status_detail,
  input  logic         status_take,

  // read issue to completion ingress
  output logic         issue_valid,
  output logic [4:0]   issue_tag,
  output logic [7:0]   issue_first_beat,
  output logic [3:0]   issue_beats,        // beats minus one

  // tag retire from completion ingress
  input  logic         retire_valid,
  input  logic [4:0]   retire_tag,
  input  logic         retire_error,

  // drain entries to staging
  output logic         entry_push,
  output logic [3:0]   entry_beats,        // beats minus one
  output logic         entry_finish,
  output logic         entry_marker,
  input  logic         entry_room,
  input  logic         ring_return,

  // drain lanes and job
  input  logic         lane_slot,
  output logic [4:0]   lane_first,
  output logic [4:0]   lane_last,
  input  logic         drain_slot,
  input  logic         drain_finish,       // the drain handed on the finish beat of drain_slot
  output descriptor_t  drain_job,

  output logic         busy
);

  localparam int HEADER_CREDITS = 2;
  localparam int RING_BEATS = 256;
  localparam int PACE_BEATS = 48;          // read beats that may be issued at once

  typedef enum logic [2:0] {
    ISSUE_IDLE,
    ISSUE_LENGTH,
    ISSUE_END,
    ISSUE_COMPUTE,
    ISSUE_READ,
    ISSUE_MARKER
  } issue_state_t;

  // DESCRIPTOR SLOTS
  descriptor_t  slot_descriptor [2];
  logic [1:0]   slot_pending;               // reads not all issued or stopped
  logic [1:0]   slot_done;                  // status waiting
  logic [1:0]   slot_drained;               // every issued read collected
  logic [7:0]   slot_id [2];
  logic [2:0]   slot_code [2];
  logic [31:0]  slot_detail [2];
  logic [4:0]   slot_last_lane [2];
  descriptor_t  lane_descriptor;
  logic [1:0]   slot_count;
  logic         head_slot;                  // oldest descriptor, next status
  logic         write_slot;                 // descriptor of the write builder
  logic         new_slot;
  logic [1:0]   slot_count_next;
  logic [1:0]   slot_load;
  logic [1:0]   slot_clock;
  logic [1:0]   status_load;
  logic [1:0]   status_clock;

  // ISSUE STATE
  issue_state_t issue_state;
  logic         issue_slot;
  logic         issue_stop;
  logic         issue_counting;
  logic         issue_end;
  logic         error_hit;
  descriptor_t  setup_descriptor;
  logic [27:0]  setup_data_length;
  logic [27:0]  setup_pi_length;
  logic [29:0]  setup_end;
  logic         issue_state_load;
  logic         issue_state_clock;

  // source position, in 512-byte blocks
  logic [54:0]  block_address;
  logic [54:0]  block_address_next;
  logic [6:0]   block_group_ones;
  logic [6:0]   block_group_carry;
  logic [20:0]  blocks_left;
  logic [8:0]   start_low;              // offset of the first byte in its block
  logic [8:0]   final_low;              // offset of the last byte in its block
  logic [28:0]  source_length;
  logic [29:0]  issued_pending;         // bytes issued once the next read goes
  logic [29:0]  read_issued;            // bytes issued
  logic         read_first;

  // next read
  logic [8:0]   compute_start;
  logic [8:0]   compute_end;
  logic [8:0]   read_start;
  logic [9:0]   read_length;
  logic [3:0]   read_beats;
  logic         read_final;
  logic         read_go;
  logic         marker_go;
  logic         ring_fits;

  // TAGS AND RING
  logic [31:0]  tag_free;
  logic [31:0]  tag_slot;
  logic [4:0]   lowest_tag;
  logic         lowest_available;
  logic [4:0]   next_tag;
  logic         next_tag_available;
  logic [5:0]   pace_beats;
  logic [5:0]   pace_left;
  logic [7:0]   alloc_charged;          // ring position the pacing budget has been charged to
  logic [7:0]   alloc_step;
  logic [8:0]   ring_free;
  logic [7:0]   alloc_beat;
  logic [8:0]   read_ring_beats;

  // HEADERS
  logic [1:0]   header_credits;
  logic [1:0]   header_credits_next;
  logic [1:0]   write_header_owed;      // headers up to the last write header, not yet taken at the port
  logic         credit_ok;
  logic         write_allowed;
  logic         write_bound_met;
  logic         write_ok;
  logic         write_grant;

  // SLOT ORDER
  assign new_slot = head_slot ^ (slot_count != 2'd0);
  assign slot_count_next = slot_count + {1'b0, descriptor_accept} - {1'b0, status_take};
  assign descriptor_room_one = slot_count_next < 2'd2;
  assign descriptor_room_two = slot_count_next == 2'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_count <= 2'd0;
      head_slot <= 1'b0;
      write_slot <= 1'b0;
    end else begin
      slot_count <= slot_count_next;
      if (status_take) begin
        head_slot <= ~head_slot;
      end
      if (done_valid) begin
        write_slot <= ~write_slot;
      end
    end
  end

  // slot contents
  for (genvar s = 0; s < 2; s++) begin : gen_slot
    assign slot_load[s] = descriptor_accept && (new_slot == s[0]);
    assign status_load[s] = done_valid && (write_slot == s[0]);

    clock_gate u_slot_gate (
      .clock       (clk),
      .enable      (slot_load[s] | gate_hold),
      .test_enable (scan_en),
      .gated_clock (slot_clock[s])
    );

    descriptor_t  descriptor;
    logic [7:0]   id;
    logic [2:0]   code;
    logic [31:0]  detail;
    logic [4:0]   pi_length_low;

    always_ff @(posedge slot_clock[s]) begin
      descriptor <= descriptor_in;
    end

    assign slot_descriptor[s] = descriptor;

    clock_gate u_status_gate (
      .clock       (clk),
      .enable      (status_load[s] | gate_hold),
      .test_enable (scan_en),
      .gated_clock (status_clock[s])
    );

    always_ff @(posedge status_clock[s]) begin
      id <= done_id;
      code <= done_code;
      detail <= done_detail;
    end

    assign slot_id[s] = id;
    assign slot_code[s] = code;
    assign slot_detail[s] = detail;

    // last lane of the descriptor's source, from the low bits of its length
    always_comb begin
      pi_length_low = 5'd0;
      if (descriptor.operation != OP_INSERT) begin
        if (descriptor.pi_format) begin
          pi_length_low = {descriptor.sector_count[0], 4'd0};
        end else begin
          pi_length_low = {descriptor.sector_count[1:0], 3'd0};
        end
      end
    end

    assign slot_last_lane[s] = descriptor.source[4:0] + pi_length_low - 5'd1;

    always_ff @(posedge clk) begin
      if (reset) begin
        slot_pending[s] <= 1'b0;
        slot_done[s] <= 1'b0;
        slot_drained[s] <= 1'b0;
      end else begin
        if (slot_load[s]) begin
          slot_drained[s] <= 1'b0;
        end else if (drain_finish && (drain_slot == s[0])) begin
          slot_drained[s] <= 1'b1;
        end
        if (slot_load[s]) begin
          slot_pending[s] <= 1'b1;
        end else if (issue_end && (issue_slot == s[0])) begin
          slot_pending[s] <= 1'b0;
        end
        if (status_load[s]) begin
          slot_done[s] <= 1'b1;
        end else if (status_take && (head_slot == s[0])) begin
          slot_done[s] <= 1'b0;
        end
      end
    end
  end

  // STATUS
  // After an abort the write builder reports done while reads of the descriptor may still be in
  // flight. The status, and with it the slot, waits until the drain has collected them.
  assign status_valid = slot_done[head_slot] && slot_drained[head_slot];
  assign status_id = slot_id[head_slot];
  assign status_code = slot_code[head_slot];
  assign status_detail = slot_detail[head_slot];

  assign drain_job = slot_descriptor[drain_slot];
  assign lane_descriptor = slot_descriptor[lane_slot];
  assign lane_first = lane_descriptor.source[4:0];
  assign lane_last = slot_last_lane[lane_slot];

  // SOURCE LENGTH
  assign setup_descriptor = slot_descriptor[issue_slot];
  assign setup_data_length = setup_descriptor.sector_size ? {setup_descriptor.sector_count, 12'd0} : {3'd0, setup_descriptor.sector_count, 9'd0};
  always_comb begin
    setup_pi_length = 28'd0;
    if (setup_descriptor.operation != OP_INSERT) begin
      if (setup_descriptor.pi_format) begin
        setup_pi_length = {8'd0, setup_descriptor.sector_count, 4'd0};
      end else begin
        setup_pi_length = {9'd0, setup_descriptor.sector_count, 3'd0};
      end
    end
  end

  // offset of the descriptor's last byte from the start of its first block
  assign setup_end = {21'd0, start_low} + {1'b0, source_length} - 30'd1;

  // READ SPLIT
  // Reads follow the 512-byte source blocks. Only the first read starts inside its block and only
  // the final one, found by a count of blocks left, ends inside its block.
  assign compute_start = read_first ? start_low : 9'd0;
  assign compute_end = (blocks_left == 21'd0) ? final_low : 9'd511;

  always_ff @(posedge clk) begin
    if (issue_state == ISSUE_COMPUTE) begin
      read_start <= compute_start;
      read_length <= {1'b0, compute_end} - {1'b0, compute_start} + 10'd1;
      read_beats <= compute_end[8:5] - compute_start[8:5];
      read_final <= blocks_left == 21'd0;
    end
  end

  // block address increment in groups of eight bits
  always_comb begin
    for (int g = 0; g < 6; g++) begin
      block_group_ones[g] = &block_address[g * 8 +: 8];
    end
    block_group_ones[6] = &block_address[54:48];
    for (int g = 0; g < 7; g++) begin
      block_group_carry[g] = &(block_group_ones | ~((7'd1 << g) - 7'd1));
    end
    for (int g = 0; g < 6; g++) begin
      block_address_next[g * 8 +: 8] = block_address[g * 8 +: 8] + {7'd0, block_group_carry[g]};
    end
    block_address_next[54:48] = block_address[54:48] + {6'd0, block_group_carry[6]};
  end

  // read position registers
  assign issue_state_load = (issue_state == ISSUE_LENGTH) || (issue_state == ISSUE_END) || read_go;

  clock_gate u_issue_gate (
    .clock       (clk),
    .enable      (issue_state_load | gate_hold),
    .test_enable (scan_en),
    .gated_clock (issue_state_clock)
  );

  always_ff @(posedge issue_state_clock) begin
    if (issue_state == ISSUE_LENGTH) begin
      block_address <= setup_descriptor.source[63:9];
      start_low <= setup_descriptor.source[8:0];
      source_length <= {1'b0, setup_data_length} + {1'b0, setup_pi_length};
    end else if (issue_state == ISSUE_END) begin
      blocks_left <= setup_end[29:9];
      final_low <= setup_end[8:0];
      issued_pending <= 30'd512 - {21'd0, start_low};
      read_issued <= 30'd0;
    end else begin
      block_address <= block_address_next;
      blocks_left <= blocks_left - 21'd1;
      issued_pending <= issued_pending + 30'd512;
      read_issued <= read_final ? {1'b0, source_length} : issued_pending;
    end
  end

  // ISSUE SEQUENCE
  assign issue_counting = (issue_state == ISSUE_COMPUTE) || (issue_state == ISSUE_READ) || (issue_state == ISSUE_MARKER);
  assign error_hit = retire_valid && retire_error && (tag_slot[retire_tag] == issue_slot) && issue_counting;
  assign read_ring_beats = {5'd0, read_beats} + 9'd1;
  assign ring_fits = ring_free >= read_ring_beats;
  assign read_go = (issue_state == ISSUE_READ) && !issue_stop && next_tag_available && ring_fits && entry_room && credit_ok && !write_grant;
  assign marker_go = (issue_state == ISSUE_MARKER) && entry_room;
  assign issue_end = (read_go && read_final) || marker_go;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_state <= ISSUE_IDLE;
      issue_slot <= 1'b0;
      issue_stop <= 1'b0;
      read_first <= 1'b0;
    end else begin
      issue_stop <= !issue_end && (issue_stop || error_hit);
      if (issue_end) begin
        issue_slot <= ~issue_slot;
      end
      if (read_go) begin
        read_first <= 1'b0;
      end
      case (issue_state)
        ISSUE_IDLE: begin
          if (slot_pending[issue_slot]) begin
            issue_state <= ISSUE_LENGTH;
          end
        end
        ISSUE_LENGTH: begin
          issue_state <= ISSUE_END;
        end
        ISSUE_END: begin
          read_first <= 1'b1;
          issue_state <= ISSUE_COMPUTE;
        end
        ISSUE_COMPUTE: begin
          if (issue_stop) begin
            issue_state <= ISSUE_MARKER;
          end else begin
            issue_state <= ISSUE_READ;
          end
        end
        ISSUE_READ: begin
          if (read_go && read_final) begin
            issue_state <= ISSUE_IDLE;
          end else if (read_go) begin
            issue_state <= ISSUE_COMPUTE;
          end else if (issue_stop) begin
            issue_state <= ISSUE_MARKER;
          end
        end
        ISSUE_MARKER: begin
          if (marker_go) begin
            issue_state <= ISSUE_IDLE;
          end
        end
        default: begin
          issue_state <= ISSUE_IDLE;
        end
      endcase
    end
  end

  // TAG ALLOCATION
  always_comb begin
    lowest_tag = 5'd0;
    lowest_available = 1'b0;
    for (int t = 31; t >= 0; t--) begin
      if (tag_free[t]) begin
        lowest_tag = t[4:0];
        lowest_available = 1'b1;
      end
    end
  end

  // Tags are only taken by read_go, which never fires two cycles running, so the lowest free
  // tag registered one cycle earlier is still free when the read issues. The pacing budget is
  // registered with it for the same reason.
  always_ff @(posedge clk) begin
    if (reset) begin
      next_tag <= 5'd0;
      next_tag_available <= 1'b0;
    end else begin
      next_tag <= lowest_tag;
      next_tag_available <= lowest_available && !read_go && (pace_left >= 6'd15);
    end
  end

  // READ PACING
  // Reads are issued at no more than one beat a cycle on average, with a burst of PACE_BEATS.
  // A cold engine would otherwise issue a whole ring of reads at once. The fabric then answers
  // them shuffled behind a full read link, and the ring keeps no arrived beats in hand to cover
  // the shuffle, so the drain stalls after it has started. A read is charged a cycle late, from
  // the step of the ring allocation, to keep the pacing off read_go's own path.
  assign alloc_step = alloc_beat - alloc_charged;
  assign pace_left = pace_beats - alloc_step[5:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_charged <= 8'd0;
      pace_beats <= 6'(PACE_BEATS);
    end else begin
      alloc_charged <= alloc_beat;
      if (pace_left != 6'(PACE_BEATS)) begin
        pace_beats <= pace_left + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_free <= '1;
    end else begin
      for (int t = 0; t < 32; t++) begin
        if (read_go && (next_tag == t[4:0])) begin
          tag_free[t] <= 1'b0;
        end else if (retire_valid && (retire_tag == t[4:0])) begin
          tag_free[t] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 32; t++) begin
      if (read_go && (next_tag == t[4:0])) begin
        tag_slot[t] <= issue_slot;
      end
    end
  end

  // RING SPACE
  always_ff @(posedge clk) begin
    if (reset) begin
      ring_free <= 9'(RING_BEATS);
      alloc_beat <= 8'd0;
    end else begin
      if (read_go) begin
        ring_free <= ring_free - read_ring_beats + {8'd0, ring_return};
        alloc_beat <= alloc_beat + read_ring_beats[7:0];
      end else begin
        ring_free <= ring_free + {8'd0, ring_return};
      end
    end
  end

  assign issue_valid = read_go;
  assign issue_tag = next_tag;
  assign issue_first_beat = alloc_beat;
  assign issue_beats = read_beats;

  // DRAIN ENTRIES
  // Slots are taken strictly in turn, so the drain follows them by toggling at each finish.
  assign entry_push = read_go || marker_go;
  assign entry_beats = read_beats;
  assign entry_finish = marker_go || read_final;
  assign entry_marker = marker_go;

  // WRITE HEADER ORDER
  // A write header waits until the reads that feed its payload have been issued, so a fabric
  // that serves headers in order never holds those reads behind the write.
  assign write_bound_met = {2'd0, read_issued} >= header_request_source_bound;
  assign write_allowed = !slot_pending[write_slot] || ((issue_slot == write_slot) && issue_counting && (issue_stop || write_bound_met));

  // The check is registered and dropped after a grant or a done, so it always belongs to the
  // request now presented and to the write builder's present descriptor.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_ok <= 1'b0;
    end else begin
      write_ok <= header_request_valid && write_allowed && !write_grant && !done_valid;
    end
  end

  assign write_grant = header_request_valid && write_ok && credit_ok && !done_valid;
  assign header_request_ready = write_grant;

  // HEADER CREDITS
  assign credit_ok = (header_credits != 2'd0) || header_credit;
  assign header_credits_next = header_credits + {1'b0, header_credit} - {1'b0, header_send};

  always_ff @(posedge clk) begin
    if (reset) begin
      header_credits <= 2'(HEADER_CREDITS);
    end else begin
      header_credits <= header_credits_next;
    end
  end

  // Header credits return in order as the arbiter takes each header from the link stage, so the
  // headers still out at a write grant are counted down to that write header, and later reads are
  // not waited for.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_header_owed <= 2'd0;
    end else if (write_grant) begin
      write_header_owed <= 2'(HEADER_CREDITS) - header_credits_next;
    end else if (header_credit && (write_header_owed != 2'd0)) begin
      write_header_owed <= write_header_owed - 2'd1;
    end
  end

  assign write_header_pending = write_header_owed != 2'd0;

  // HEADER STREAM
  assign header_send = write_grant || read_go;
  assign header_write = write_grant;
  assign header_tag = write_grant ? 5'd0 : next_tag;
  assign header_address = write_grant ? header_request_address : {block_address, read_start};
  assign header_length = write_grant ? header_request_length : {3'd0, read_length};

  assign busy = (slot_count != 2'd0) || (header_credits != 2'(HEADER_CREDITS)) || (ring_free != 9'(RING_BEATS)) || descriptor_accept;

  // ASSERTIONS
  // Functional invariants: none holds while scan shifts test data through the registers.
  a_credit_bound : assert property (@(posedge clk) disable iff (reset || scan_en) header_credits <= 2'(HEADER_CREDITS));
  a_write_header_owed : assert property (@(posedge clk) disable iff (reset || scan_en) write_header_owed <= 2'(HEADER_CREDITS) - header_credits);
  a_ring_bound : assert property (@(posedge clk) disable iff (reset || scan_en) ring_free <= 9'(RING_BEATS));
  a_one_header : assert property (@(posedge clk) disable iff (reset || scan_en) !(write_grant && read_go));
  a_pace_step : assert property (@(posedge clk) disable iff (reset || scan_en) alloc_step <= 8'd16);
  a_pace_bound : assert property (@(posedge clk) disable iff (reset || scan_en) !read_go || (pace_beats >= 6'd16));
  a_tag_free : assert property (@(posedge clk) disable iff (reset || scan_en) !read_go || tag_free[next_tag]);
  a_retire_busy : assert property (@(posedge clk) disable iff (reset || scan_en) !retire_valid || !tag_free[retire_tag]);
  a_slot_free : assert property (@(posedge clk) disable iff (reset || scan_en) !descriptor_accept || (slot_count != 2'd2));

endmodule
