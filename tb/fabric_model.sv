module fabric_model
  import bench_pkg::*;
(
  input  logic                   clock,
  input  logic                   reset_n,          // the block's core reset, which also resets the switch's queues

  output logic [ENGINES-1:0]     fab_rd_valid,
  input  logic [ENGINES-1:0]     fab_rd_ready,
  output logic [ENGINES*256-1:0] fab_rd_data,
  output logic [ENGINES*32-1:0]  fab_rd_be,
  output logic [ENGINES*5-1:0]   fab_rd_tag,
  output logic [ENGINES-1:0]     fab_rd_last,
  output logic [ENGINES-1:0]     fab_rd_error,

  input  logic [ENGINES-1:0]     fab_wr_valid,
  output logic [ENGINES-1:0]     fab_wr_ready,
  input  logic [ENGINES*256-1:0] fab_wr_data,
  input  logic [ENGINES*32-1:0]  fab_wr_be,
  input  logic [ENGINES-1:0]     fab_wr_last,

  input  logic                   fab_hdr_valid,
  output logic                   fab_hdr_ready,
  input  logic                   fab_hdr_write,
  input  logic [2:0]             fab_hdr_engine,
  input  logic [4:0]             fab_hdr_tag,
  input  logic [63:0]            fab_hdr_address,
  input  logic [12:0]            fab_hdr_length,

  output logic                   quiet             // no read, header or payload outstanding
);

  timeunit 1ns;
  timeprecision 1ps;

  // READ SIDE STATE
  read_request     reads [ENGINE_SLOTS][$];
  read_request     current [ENGINES];
  longint unsigned completion_end [ENGINES];
  bit              tag_busy [ENGINES][32];

  // Beat on offer, registered toward the negative edge
  logic            offer_valid [ENGINES];
  logic [255:0]    offer_data [ENGINES];
  logic [31:0]     offer_be [ENGINES];
  logic [4:0]      offer_tag [ENGINES];
  logic            offer_last [ENGINES];
  logic            offer_error [ENGINES];
  longint unsigned offer_end [ENGINES];

  // WRITE SIDE STATE
  write_request    write_headers [ENGINE_SLOTS][$];
  logic [255:0]    beat_data [ENGINE_SLOTS][$];
  logic [31:0]     beat_be [ENGINE_SLOTS][$];
  logic            beat_last [ENGINE_SLOTS][$];
  longint          beat_cycle [ENGINE_SLOTS][$];
  logic            write_ready [ENGINES];
  longint          write_stall_until [ENGINES];

  // HEADER PORT STATE
  logic            header_ready;
  longint          hold_until;
  longint          header_stall_until;

  // Offers seen at the previous edge and not taken, which must stay unchanged
  logic            header_waiting;
  logic [84:0]     header_offer;
  logic            beat_waiting [ENGINES];
  logic [288:0]    beat_offer [ENGINES];

  initial begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      current[engine] = null;
      offer_valid[engine] = 1'b0;
      write_ready[engine] = 1'b0;
      for (int tag = 0; tag < 32; tag++)
        tag_busy[engine][tag] = 1'b0;
    end
    header_ready = 1'b0;
    hold_until = 0;
    header_stall_until = 0;
    header_waiting = 1'b0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      beat_waiting[engine] = 1'b0;
      write_stall_until[engine] = 0;
    end
    quiet = 1'b1;
    fab_rd_valid = '0;
    fab_rd_data = '0;
    fab_rd_be = '0;
    fab_rd_tag = '0;
    fab_rd_last = '0;
    fab_rd_error = '0;
    fab_wr_ready = '0;
    fab_hdr_ready = 1'b0;
  end

  function automatic int beats_of(longint unsigned address, int length);
    return int'(((address + 64'(length) - 1) >> 5) - (address >> 5)) + 1;
  endfunction

  function automatic void clear_all();
    for (int engine = 0; engine < ENGINES; engine++) begin
      reads[engine].delete();
      current[engine] = null;
      offer_valid[engine] = 1'b0;
      write_headers[engine].delete();
      beat_data[engine].delete();
      beat_be[engine].delete();
      beat_last[engine].delete();
      beat_cycle[engine].delete();
      write_ready[engine] = 1'b0;
      for (int tag = 0; tag < 32; tag++)
        tag_busy[engine][tag] = 1'b0;
    end
    header_ready = 1'b0;
    hold_until = 0;
    header_stall_until = 0;
    header_waiting = 1'b0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      beat_waiting[engine] = 1'b0;
      write_stall_until[engine] = 0;
    end
  endfunction

  function automatic void retire(int engine, read_request request);
    tag_busy[engine][request.tag] = 1'b0;
    foreach (reads[engine][index]) begin
      if (reads[engine][index] == request) begin
        reads[engine].delete(index);
        break;
      end
    end
    current[engine] = null;
  endfunction

  // READ COMPLETIONS

  // A read taken after a write header waits for that burst's whole payload, as a PCIe switch keeps reads behind
  // posted writes
  function automatic bit blocked(read_request request);
    foreach (request.behind[index])
      if (!request.behind[index].complete)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void start_completion(int engine);
    int              eligible [$];
    read_request     request;
    foreach (reads[engine][index]) begin
      if (reads[engine][index].ready_cycle <= cycle && !blocked(reads[engine][index]))
        eligible.push_back(index);
    end
    if (eligible.size() == 0 || chance(read_idle_percent))
      return;
    request = reads[engine][eligible[random_between(0, eligible.size() - 1)]];
    if (serve_oldest) begin
      foreach (eligible[index])
        if (reads[engine][eligible[index]].ready_cycle < request.ready_cycle)
          request = reads[engine][eligible[index]];
    end
    next_completion(engine, request);
  endfunction

  // The completion ends at the read's end, at a split point, or at the poisoned byte
  function automatic void next_completion(int engine, read_request request);
    longint unsigned finish;
    longint unsigned first_boundary;
    longint unsigned poison_address;
    finish = request.address + 64'(request.length);
    if (finish - request.sent > 1 && chance(split_percent)) begin
      if (split_inside_beat) begin
        finish = request.sent + 64'(random_between(1, int'(finish - request.sent) - 1));
      end else begin
        first_boundary = (request.sent & ~64'h1F) + 64'd32;
        if (first_boundary < finish)
          finish = first_boundary + 64'(32 * random_between(0, int'((finish - 1 - first_boundary) >> 5)));
      end
    end
    if (request.job != null && request.job.poison >= 0) begin
      poison_address = request.job.source_address + 64'(request.job.poison);
      if (poison_address >= request.sent && poison_address < finish)
        finish = poison_address;
    end
    current[engine] = request;
    completion_end[engine] = finish;
  endfunction

  function automatic void offer_beat(int engine);
    read_request     request;
    longint unsigned beat_address;
    longint unsigned stop;
    longint unsigned address;
    request = current[engine];
    offer_valid[engine] = 1'b1;
    offer_tag[engine] = 5'(request.tag);
    for (int word = 0; word < 8; word++)
      offer_data[engine][32 * word +: 32] = random32();
    offer_be[engine] = '0;

    // Error completion where the poisoned byte is reached
    if (request.sent == completion_end[engine] && request.job != null && request.job.poison >= 0 &&
        request.sent == request.job.source_address + 64'(request.job.poison)) begin
      offer_be[engine] = random32();
      offer_last[engine] = 1'b1;
      offer_error[engine] = 1'b1;
      offer_end[engine] = request.sent;
      return;
    end

    beat_address = request.sent & ~64'h1F;
    stop = beat_address + 64'd32;
    if (stop > completion_end[engine])
      stop = completion_end[engine];
    for (address = request.sent; address < stop; address++) begin
      offer_be[engine][address - beat_address] = 1'b1;
      if (request.job != null)
        offer_data[engine][8 * (address - beat_address) +: 8] = request.job.source.bytes[address - request.job.source_address];
    end
    offer_last[engine] = (stop == request.address + 64'(request.length));
    offer_error[engine] = 1'b0;
    offer_end[engine] = stop;
  endfunction

  function automatic void read_link(int engine);
    read_request request;
    if (offer_valid[engine] && fab_rd_ready[engine]) begin
      request = current[engine];
      offer_valid[engine] = 1'b0;
      if (!request.answered) begin
        request.answered = 1'b1;
        round_trip_total += cycle - request.accepted_cycle;
        round_trip_count++;
        if (cycle - request.accepted_cycle > round_trip_most)
          round_trip_most = cycle - request.accepted_cycle;
        if (cycle - request.accepted_cycle > 230)
          round_trip_over++;
      end
      if (offer_error[engine]) begin
        if (request.job != null)
          request.job.stopped = 1'b1;
        retire(engine, request);
      end else begin
        request.sent = offer_end[engine];
        if (offer_last[engine]) begin
          retire(engine, request);
        end else if (request.sent >= completion_end[engine]) begin
          if (chance(split_continue_percent)) begin
            next_completion(engine, request);
          end else begin
            request.ready_cycle = cycle + longint'(random_between(0, completion_gap_maximum));
            current[engine] = null;
          end
        end
      end
    end
    if (!offer_valid[engine]) begin
      if (current[engine] == null)
        start_completion(engine);
      if (current[engine] != null)
        offer_beat(engine);
    end
  endfunction

  // WRITE PAYLOAD

  function automatic void pair_writes(int engine);
    write_request    request;
    logic [255:0]    data;
    logic [31:0]     enables;
    logic            last;
    longint          taken;
    longint unsigned beat_address;
    longint unsigned address;
    int              expected_beats;
    while (write_headers[engine].size() > 0 && beat_data[engine].size() > 0) begin
      request = write_headers[engine][0];
      data = beat_data[engine].pop_front();
      enables = beat_be[engine].pop_front();
      last = beat_last[engine].pop_front();
      taken = beat_cycle[engine].pop_front();
      expected_beats = beats_of(request.address, request.length);
      host::payload_beat(engine, request.job, taken, expected_beats);
      beat_address = (request.address & ~64'h1F) + 64'(32 * request.beats_seen);
      for (int lane = 0; lane < 32; lane++) begin
        if (!enables[lane])
          continue;
        address = beat_address + 64'(lane);
        if (address < request.address || address >= request.address + 64'(request.length)) begin
          fail($sformatf("engine %0d write beat %0d of the burst at %h (%0d bytes) enables lane %0d outside the header's range",
                         engine, request.beats_seen, request.address, request.length, lane));
        end else begin
          request.data.bytes[address - request.address] = data[8 * lane +: 8];
          request.enables.bytes[address - request.address] = 8'd1;
        end
      end
      request.beats_seen++;
      if (last || request.beats_seen == expected_beats) begin
        if (!last)
          fail($sformatf("engine %0d write burst at %h (%0d bytes) has no last on its beat %0d", engine,
                         request.address, request.length, expected_beats));
        else if (request.beats_seen != expected_beats)
          fail($sformatf("engine %0d write burst at %h (%0d bytes) ended after %0d beats, the header needs %0d", engine,
                         request.address, request.length, request.beats_seen, expected_beats));
        host::burst_written(request.job, engine, request.address, request.length, request.data, request.enables);
        request.complete = 1'b1;
        void'(write_headers[engine].pop_front());
      end
    end
  endfunction

  // REQUEST HEADERS

  function automatic void take_header();
    int              engine;
    int              length;
    longint unsigned address;
    read_request     read;
    write_request    write;
    string           what;
    engine = int'(fab_hdr_engine);
    length = int'(fab_hdr_length);
    address = fab_hdr_address;
    if (header_budget > 0)
      header_budget--;
    what = $sformatf("engine %0d %0s header at %h, %0d bytes, tag %0d", engine, fab_hdr_write ? "write" : "read",
                     address, length, fab_hdr_tag);
    if (engine >= ENGINES) begin
      fail($sformatf("%0s names no engine", what));
      return;
    end
    if (length == 0 || length > (fab_hdr_write ? 4096 : 512))
      fail($sformatf("%0s: length out of range", what));
    if (length > 0 && (address & 64'hFFF) + 64'(length) > 64'd4096)
      fail($sformatf("%0s crosses a 4 KB boundary", what));
    if (length == 0)
      return;
    if (record_headers)
      header_engines.push_back(engine);

    if (!fab_hdr_write) begin
      if (tag_busy[engine][fab_hdr_tag])
        fail($sformatf("%0s reuses a tag whose read is still outstanding", what));
      if (outstanding_bytes(engine) + length > 8192)
        fail($sformatf("%0s brings the engine's outstanding read data to %0d bytes, over 8 KB", what,
                       outstanding_bytes(engine) + length));
      tag_busy[engine][fab_hdr_tag] = 1'b1;
      read = new();
      read.engine = engine;
      read.tag = int'(fab_hdr_tag);
      read.address = address;
      read.length = length;
      read.sent = address;
      read.ready_cycle = cycle + longint'(random_between(latency_minimum, latency_maximum));
      read.accepted_cycle = cycle;
      read.job = host::read_requested(engine, address, length);
      if (read.job != null && read.job.poison >= 0 &&
          read.job.source_address + 64'(read.job.poison) >= address &&
          read.job.source_address + 64'(read.job.poison) < address + 64'(length)) begin
        read.ready_cycle += longint'(read.job.poison_delay);
        read.job.poison_tag = read.tag;
      end
      if (read.job != null && read.job.late >= 0 &&
          read.job.source_address + 64'(read.job.late) >= address &&
          read.job.source_address + 64'(read.job.late) < address + 64'(length))
        read.ready_cycle += longint'(read.job.late_delay);
      if (pcie_order)
        foreach (write_headers[other])
          foreach (write_headers[other][index])
            read.behind.push_back(write_headers[other][index]);
      reads[engine].push_back(read);
      if (address == header_hold_address)
        hold_until = cycle + longint'(header_hold_cycles);
    end else begin
      if (fab_hdr_tag != 0)
        fail($sformatf("%0s carries a tag, writes carry 0", what));
      write = new();
      write.engine = engine;
      write.address = address;
      write.length = length;
      write.data = new(length);
      write.enables = new(length);
      write.job = host::write_requested(engine, address, length);
      write_headers[engine].push_back(write);
    end
  endfunction

  function automatic int outstanding_bytes(int engine);
    longint total;
    total = 0;
    foreach (reads[engine][index])
      total += longint'(reads[engine][index].address + 64'(reads[engine][index].length) - reads[engine][index].sent);
    return int'(total);
  endfunction

  // An offer not taken stays unchanged until it is
  function automatic void check_offers();
    logic [84:0]  header;
    logic [288:0] beat;
    header = {fab_hdr_write, fab_hdr_engine, fab_hdr_tag, fab_hdr_address, fab_hdr_length};
    if (header_waiting && (!fab_hdr_valid || header != header_offer))
      fail($sformatf("fab_hdr_valid or the header changed before the header was taken (was engine %0d address %h)",
                     header_offer[83:81], header_offer[76:13]));
    header_waiting = fab_hdr_valid && !header_ready;
    header_offer = header;
    for (int engine = 0; engine < ENGINES; engine++) begin
      beat = {fab_wr_last[engine], fab_wr_be[32 * engine +: 32], fab_wr_data[256 * engine +: 256]};
      if (beat_waiting[engine] && (!fab_wr_valid[engine] || beat != beat_offer[engine]))
        fail($sformatf("engine %0d fab_wr_valid or its beat changed before the beat was taken", engine));
      beat_waiting[engine] = fab_wr_valid[engine] && !write_ready[engine];
      beat_offer[engine] = beat;
    end
  endfunction

  // With write headers held, fab_hdr_ready rises only for a header already on the pins, a read or a write whose
  // payload is in, so every header waits a cycle at the port
  function automatic bit header_may_go(bit taken);
    int engine;
    if (!write_header_hold)
      return 1'b1;
    if (taken || !fab_hdr_valid)
      return 1'b0;
    if (!fab_hdr_write)
      return 1'b1;
    engine = int'(fab_hdr_engine);
    if (engine >= ENGINES || write_headers[engine].size() > 0)
      return 1'b0;
    return beat_data[engine].size() >= beats_of(fab_hdr_address, int'(fab_hdr_length));
  endfunction

  function automatic bit write_open();
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (write_headers[engine].size() > 0)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void describe();
    describe_fabric = 1'b0;
    $display("  fabric: header ready %b, held to cycle %0d, in order %b, PCIe order %b, write headers held for payload %b",
             header_ready, hold_until, in_order, pcie_order, write_header_hold);
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (reads[engine].size() == 0 && write_headers[engine].size() == 0 && beat_data[engine].size() == 0)
        continue;
      $display("  fabric: engine %0d holds %0d reads, %0d write headers, %0d payload beats without a header", engine,
               reads[engine].size(), write_headers[engine].size(),
               write_headers[engine].size() > 0 ? 0 : beat_data[engine].size());
      if (write_headers[engine].size() > 0)
        $display("  fabric: engine %0d write header at %h, %0d bytes, %0d beats in", engine,
                 write_headers[engine][0].address, write_headers[engine][0].length, write_headers[engine][0].beats_seen);
    end
  endfunction

  // CYCLE

  always @(posedge clock) begin
    bit header_taken;
    if (describe_fabric)
      describe();
    if (!reset_n) begin
      clear_all();
    end else begin
      check_offers();

      for (int engine = 0; engine < ENGINES; engine++)
        read_link(engine);

      for (int engine = 0; engine < ENGINES; engine++) begin
        if (fab_wr_valid[engine] && write_ready[engine]) begin
          if (write_beat_budget[engine] > 0)
            write_beat_budget[engine]--;
          beat_data[engine].push_back(fab_wr_data[256 * engine +: 256]);
          beat_be[engine].push_back(fab_wr_be[32 * engine +: 32]);
          beat_last[engine].push_back(fab_wr_last[engine]);
          beat_cycle[engine].push_back(cycle);
        end
      end

      header_taken = fab_hdr_valid && header_ready;
      if (header_taken)
        take_header();

      for (int engine = 0; engine < ENGINES; engine++)
        pair_writes(engine);

      // Long stalls of each write link and of the header port
      if (long_stall_percent > 0) begin
        for (int engine = 0; engine < ENGINES; engine++)
          if (write_stall_until[engine] <= cycle && chance(long_stall_percent))
            write_stall_until[engine] = cycle + longint'(random_between(long_stall_minimum, long_stall_maximum));
        if (header_stall_until <= cycle && chance(long_stall_percent))
          header_stall_until = cycle + longint'(random_between(long_stall_minimum, long_stall_maximum));
      end

      for (int engine = 0; engine < ENGINES; engine++)
        write_ready[engine] = !chance(write_stall_percent) && !write_links_held && write_beat_budget[engine] != 0 &&
                              write_stall_until[engine] <= cycle;
      header_ready = !chance(header_stall_percent) && hold_until <= cycle && !(in_order && write_open()) &&
                     !header_port_held && header_budget != 0 && header_stall_until <= cycle &&
                     header_may_go(header_taken);
    end
  end

  // Outputs change half a cycle away from the sampling edge
  always @(negedge clock) begin
    bit idle;
    idle = 1'b1;
    for (int engine = 0; engine < ENGINES; engine++) begin
      fab_rd_valid[engine] <= offer_valid[engine];
      fab_rd_data[256 * engine +: 256] <= offer_data[engine];
      fab_rd_be[32 * engine +: 32] <= offer_be[engine];
      fab_rd_tag[5 * engine +: 5] <= offer_tag[engine];
      fab_rd_last[engine] <= offer_last[engine];
      fab_rd_error[engine] <= offer_error[engine];
      fab_wr_ready[engine] <= write_ready[engine];
      if (reads[engine].size() > 0 || write_headers[engine].size() > 0 || beat_data[engine].size() > 0)
        idle = 1'b0;
    end
    fab_hdr_ready <= header_ready;
    quiet <= idle;
  end

endmodule
