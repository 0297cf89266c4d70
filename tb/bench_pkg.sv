package bench_pkg;

  import copy_engine_pkg::*;
  import copy_reference_pkg::*;

  localparam int                 ENGINES = 6;
  localparam logic [ENGINES-1:0] ALL_ENGINES = '1;

  // Tables of queues, one queue an engine, have a power-of-two size, because Verilator loses a push onto a queue
  // in an array whose index it has to bounds-check
  localparam int                 ENGINE_SLOTS = 8;

  // REPORTING

  int unsigned error_count = 0;
  longint      cycle = 0;                 // core clock cycles since time 0

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("BENCH ERROR at %0.3f ns (core cycle %0d): %0s", $realtime, cycle, message);
    if (error_count == 40)
      $display("further errors are counted but not printed");
  endfunction

  // RANDOM NUMBERS

  // A generator of its own keeps a run repeatable whatever the simulator does with $urandom
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed_random(int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int unsigned random32();
    longint unsigned product;
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    product = random_state * 64'h2545_F491_4F6C_DD1D;
    return product[63:32];
  endfunction

  // Uniform in low to high, both included
  function automatic int random_between(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // FABRIC SETTINGS

  int unsigned latency_minimum = 40;      // core cycles from read header to first completion beat offered
  int unsigned latency_maximum = 120;
  int unsigned split_percent = 0;         // chance that a completion ends before its read does
  bit          split_inside_beat = 1'b0;  // split points at any byte, else at 32-byte address boundaries
  int unsigned completion_gap_maximum = 0; // idle cycles of one tag between its completions
  int unsigned split_continue_percent = 0; // chance that a split read's next completion follows at once
  int unsigned read_idle_percent = 0;     // chance that the read link stays idle in a cycle with work
  int unsigned write_stall_percent = 0;   // chance that fab_wr_ready is low
  int unsigned header_stall_percent = 0;  // chance that fab_hdr_ready is low
  bit          record_headers = 1'b0;
  int          header_engines [$];        // engines of the headers taken while recording
  bit          in_order = 1'b0;           // hold every header behind a write header until its payload is in
  bit          serve_oldest = 1'b0;       // among reads due, start the one due first, else any
  longint      round_trip_most = 0;       // header taken to first completion beat taken, as measured
  longint      round_trip_total = 0;
  longint      round_trip_count = 0;
  longint      round_trip_over = 0;       // reads answered more than 230 cycles after their header
  longint unsigned header_hold_address = '1; // hold fab_hdr_ready low after the read header for this address
  int unsigned header_hold_cycles = 0;
  bit          describe_fabric = 1'b0;  // the fabric prints what it holds, once
  bit          write_links_held = 1'b0; // fab_wr_ready low on every engine
  bit          header_port_held = 1'b0; // fab_hdr_ready low
  bit          pcie_order = 1'b0;       // no completion for a read taken after a write header until that payload is in
  bit          write_header_hold = 1'b0; // each write header held at fab_hdr_ until its payload is in
  int          write_beat_budget [ENGINES] = '{default: -1}; // beats taken before fab_wr_ready is held, or -1
  int          header_budget = -1;      // headers taken before fab_hdr_ready is held, or -1
  int unsigned long_stall_percent = 0;  // chance a cycle that a link not stalled starts a long stall
  int unsigned long_stall_minimum = 50;
  int unsigned long_stall_maximum = 800;

  // LINK PROBE
  // The stall run's counts at the engines' link pins come from a probe that only the white-box build holds, since the
  // command's bench keeps to the block's ports
  bit          link_probe_present = 1'b0;
  bit          link_probing = 1'b0;     // the probe follows every beat and header from its engine pin to the port
  bit          link_stall_judging = 1'b0; // every stage is expected full
  int          link_stall_judged = 0;   // engines the probe judged full
  int          link_stall_path_headers = 0; // headers sent and not yet taken at fab_hdr_, when judged
  int          link_probe_closed = 0;   // engines whose links the probe found empty at the end

  // HOST MEMORY AND POSTED DESCRIPTORS

  function automatic string operation_name(logic [1:0] operation);
    case (operation)
      OP_INSERT: return "insert";
      OP_CHECK_STRIP: return "check and strip";
      OP_CHECK_PASS: return "check and pass";
      default: return "check and remap";
    endcase
  endfunction

  class job_record;
    descriptor_t     descriptor;
    int              number;
    longint unsigned source_address;
    longint unsigned destination_address;
    longint          source_size;
    longint          destination_size;
    memory_image     source;
    longint          poison = -1;         // source offset at which the fabric answers with an error completion
    int              poison_delay = 0;    // extra latency of the poisoned read
    longint          late = -1;           // source offset whose read is answered late_delay cycles later
    int              late_delay = 0;

    // Reference
    memory_image     expected;
    memory_image     allowed;
    logic [2:0]      expected_code;
    logic [31:0]     expected_detail;
    longint          stop_offset;
    longint          must_total;

    // Seen at the fabric
    memory_image     written;             // times each destination byte was written
    longint          must_written = 0;
    longint          bytes_written = 0;
    int              engine = -1;         // engine that issued its requests
    int              pinned_engine = -1;  // engine it was steered to
    longint          read_next = 0;       // source offset of the next read
    bit              stopped = 1'b0;      // an error completion was sent
    int              reads_after_stop = 0;
    int              poison_tag = -1;     // tag of the read that holds the poisoned byte
    longint          first_read_cycle = -1;
    int              headers_taken = 0;   // write headers taken at fab_hdr_
    int              bursts_complete = 0; // write bursts whose header and whole payload were taken
    bit              tail_reported = 1'b0;

    // Status
    bit              status_seen = 1'b0;
    logic [2:0]      status_code;
    logic [31:0]     status_detail;
    int              status_engine;
    longint          status_cycle;
    bit              posted = 1'b0;       // DESC_POST acknowledged
    realtime         post_time;
    bit              killed = 1'b0;       // lost to a core reset
    realtime         killed_time;         // release of that reset
    bit              uncertain = 1'b0;    // its status may be lost to a reset
    bit              finished = 1'b0;

    function string name();
      return $sformatf("descriptor %0d (id %0d, %0s, %0d x %0d + %0d PI, source %h, destination %h)", number,
                       descriptor.id, operation_name(descriptor.operation), descriptor.sector_count,
                       model::sector_bytes(descriptor), model::pi_bytes(descriptor), source_address, destination_address);
    endfunction
  endclass

  job_record jobs [$];                    // posted and not yet retired
  int        job_numbers = 0;
  int        finished_jobs = 0;
  longint    engine_starts [ENGINE_SLOTS][$];  // first read cycle of each finished descriptor
  longint    read_beats [ENGINE_SLOTS][$];     // cycles of payload beats, while measuring
  longint    write_beats [ENGINE_SLOTS][$];
  real       core_period = 0.8888;

  // Write link gaps where one descriptor's payload follows another's on an engine
  job_record paid_job [ENGINES];          // descriptor of the engine's last payload beat
  longint    paid_cycle [ENGINES];
  int        paid_burst [ENGINES];        // beats of that beat's burst
  bit        gap_checking = 1'b0;
  int        gap_most = 0;
  int        gap_count = 0;

  // Addresses for sources and destinations, never reused in a run so that a late write finds no owner
  longint unsigned next_source_address = 64'h0000_0012_0000_0000;
  longint unsigned next_destination_address = 64'h0000_0034_0000_0000;

  // Posted descriptors and the fabric's view of host memory, as static methods so that callers share one copy
  class host;

    static function automatic longint unsigned place(bit destination, longint size, int lane, int page_offset);
      longint unsigned address;
      address = ((destination ? next_destination_address : next_source_address) + 64'hFFF) & ~64'hFFF;
      if (page_offset >= 0)
        address = address + longint'(page_offset);
      else
        address = address + 64'(random_between(0, 15) * 256);
      address = (address & ~64'h1F) | 64'(lane);
      if (destination)
        next_destination_address = address + 64'(size) + 64'd4096;
      else
        next_source_address = address + 64'(size) + 64'd4096;
      return address;
    endfunction

    // Builds a job with random data, correct PI and its reference result. Lanes -1 and page offsets -1 are random.
    static function automatic job_record new_job(descriptor_t descriptor, int source_lane = -1, int destination_lane = -1,
                                          int source_page_offset = -1, int destination_page_offset = -1,
                                          longint unsigned source_at = 0, longint unsigned destination_at = 0);
      job_record job;
      int unsigned word;
      job = new();
      job.number = job_numbers++;
      job.descriptor = descriptor;
      job.source_size = model::source_length(descriptor);
      job.destination_size = model::destination_length(descriptor);
      job.source_address = place(1'b0, job.source_size,
                                 source_lane < 0 ? random_between(0, 31) : source_lane, source_page_offset);
      job.destination_address = place(1'b1, job.destination_size,
                                      destination_lane < 0 ? random_between(0, 31) : destination_lane,
                                      destination_page_offset);
      if (source_at != 0)
        job.source_address = source_at;
      if (destination_at != 0)
        job.destination_address = destination_at;
      job.descriptor.source = job.source_address;
      job.descriptor.destination = job.destination_address;
      job.source = new(job.source_size);
      for (longint index = 0; index < job.source_size; index += 4) begin
        word = random32();
        for (int part = 0; part < 4 && index + part < job.source_size; part++)
          job.source.bytes[index + part] = word[8 * part +: 8];
      end
      model::write_source_pi(job.descriptor, job.source);
      return job;
    endfunction

    // Reference result; call after any corruption of the source or poison is set
    // The fabric stops a poisoned read at the poisoned byte, and the engine marks the whole ring beat holding it
    static function automatic void expect_result(job_record job);
      longint marked;
      marked = -1;
      if (job.poison >= 0) begin
        marked = longint'(((job.source_address + 64'(job.poison)) & ~64'h1F) - job.source_address);
        if (marked < 0)
          marked = 0;
      end
      model::expected_result(job.descriptor, job.source, marked, job.expected, job.allowed, job.expected_code,
                             job.expected_detail, job.stop_offset);
      job.written = new(job.destination_size);
      job.must_total = 0;
      foreach (job.allowed.bytes[index]) begin
        job.written.bytes[index] = 0;
        if (job.allowed.bytes[index] == MUST_BE_WRITTEN)
          job.must_total++;
      end
    endfunction

    static function automatic job_record find_source(longint unsigned address, int length);
      foreach (jobs[index]) begin
        if (address >= jobs[index].source_address &&
            address + 64'(length) <= jobs[index].source_address + 64'(jobs[index].source_size))
          return jobs[index];
      end
      return null;
    endfunction

    static function automatic job_record find_destination(longint unsigned address, int length);
      foreach (jobs[index]) begin
        if (address >= jobs[index].destination_address &&
            address + 64'(length) <= jobs[index].destination_address + 64'(jobs[index].destination_size))
          return jobs[index];
      end
      return null;
    endfunction

    static function automatic void claim_engine(job_record job, int engine, string what);
      if (job.engine < 0)
        job.engine = engine;
      else if (job.engine != engine)
        fail($sformatf("%0s came from engine %0d, but %0s belongs to engine %0d", what, engine, job.name(), job.engine));
    endfunction

    // FABRIC EVENTS

    // Source bytes that a burst ending at destination offset finish needs before its last beat can leave
    static function automatic longint source_bytes_needed(job_record job, longint finish);
      longint size;
      longint sector;
      longint position;
      longint needed;
      longint beat_end;
      size = model::sector_bytes(job.descriptor);
      sector = (finish - 1) / model::destination_stride(job.descriptor);
      position = finish - 1 - sector * model::destination_stride(job.descriptor);
      if (position >= size) begin
        needed = (sector + 1) * model::source_stride(job.descriptor);
      end else begin
        beat_end = (position / 32 + 1) * 32;
        if (job.descriptor.operation != OP_INSERT && beat_end >= size)
          needed = (sector + 1) * model::source_stride(job.descriptor);
        else
          needed = sector * model::source_stride(job.descriptor) + beat_end;
      end
      if (needed > job.source_size)
        needed = job.source_size;
      return needed;
    endfunction

    // A read header passed the port
    static function automatic job_record read_requested(int engine, longint unsigned address, int length);
      job_record job;
      longint    offset;
      string     what;
      what = $sformatf("read of %0d bytes at %h", length, address);
      job = find_source(address, length);
      if (job == null) begin
        fail($sformatf("%0s from engine %0d is outside every posted source", what, engine));
        return null;
      end
      if (job.killed)
        fail($sformatf("%0s from engine %0d belongs to %0s, which a core reset ended", what, engine, job.name()));
      claim_engine(job, engine, what);

      // The issuer stops at the edge after the error is looked up, so only reads already on their way through the
      // two-entry header link, the arbiter's register and the port's output register, and the one issued at that
      // edge, may follow the error completion
      if (job.stopped) begin
        job.reads_after_stop++;
        if (job.reads_after_stop > 5)
          fail($sformatf("%0s is read %0d after the error completion of %0s, so its reads did not stop", what,
                         job.reads_after_stop, job.name()));
      end
      if (job.first_read_cycle < 0)
        job.first_read_cycle = cycle;
      offset = longint'(address - job.source_address);
      if (offset != job.read_next)
        fail($sformatf("%0s starts at source offset %0d of %0s, but the reads so far end at %0d", what, offset,
                       job.name(), job.read_next));
      if (offset + length != job.source_size && ((address + 64'(length)) & 64'h1FF) != 0)
        fail($sformatf("%0s is not the last read of %0s and does not end on a 512-byte boundary", what, job.name()));
      if (offset + length > job.read_next)
        job.read_next = offset + length;
      return job;
    endfunction

    // A write header passed the port
    static function automatic job_record write_requested(int engine, longint unsigned address, int length);
      job_record job;
      longint    finish;
      longint    needed;
      longint    burst_length;
      string     what;
      what = $sformatf("write header of %0d bytes at %h", length, address);
      job = find_destination(address, length);
      if (job == null) begin
        fail($sformatf("%0s from engine %0d is outside every posted destination", what, engine));
        return null;
      end
      if (job.killed)
        fail($sformatf("%0s from engine %0d belongs to %0s, which a core reset ended", what, engine, job.name()));
      claim_engine(job, engine, what);
      job.headers_taken++;

      // Split at 4 KB boundaries and at the descriptor end
      burst_length = 4096 - longint'(address & 64'hFFF);
      if (burst_length > job.destination_size - longint'(address - job.destination_address))
        burst_length = job.destination_size - longint'(address - job.destination_address);
      if (length != burst_length)
        fail($sformatf("%0s of %0s should be %0d bytes long, to the next 4 KB boundary or the descriptor end", what,
                       job.name(), burst_length));

      // The realigners move whole sector beats, and a check operation's last data beat waits for the sector's PI,
      // so the burst's last beat needs the source to the end of its sector beat, or to the end of that PI. A header
      // sent ahead of those reads hangs a fabric that serves headers in order.
      finish = longint'(address - job.destination_address) + length;
      needed = source_bytes_needed(job, finish);
      if (job.read_next < needed && !job.stopped)
        fail($sformatf("%0s of %0s left before the reads up to source offset %0d (reads so far end at %0d)", what,
                       job.name(), needed, job.read_next));
      return job;
    endfunction

    // A payload beat taken at the port in cycle taken, paired with its burst's header. When the next descriptor's
    // reads began well before the last beat of the one ahead, its payload follows within three idle cycles. A
    // descriptor opens only once the last header of the one ahead has left, and a burst's header is worked out
    // from its first beat over about twelve cycles, so a short last burst ahead adds the cycles it lacks.
    static function automatic void payload_beat(int engine, job_record job, longint taken, int burst_beats);
      job_record ahead;
      longint    gap;
      int        allowed;
      ahead = paid_job[engine];
      if (job == null)
        return;
      if (ahead != null && ahead != job && gap_checking && job.first_read_cycle >= 0 &&
          job.first_read_cycle + 200 < paid_cycle[engine] && ahead.expected_code == STATUS_OK) begin
        gap = taken - paid_cycle[engine] - 1;
        allowed = paid_burst[engine] < 9 ? 12 - paid_burst[engine] : 3;
        gap_count++;
        if (gap > gap_most)
          gap_most = int'(gap);
        if (gap > allowed)
          fail($sformatf("engine %0d write link idle for %0d cycles between %0s, whose last burst has %0d beats, and %0s, whose reads began %0d cycles earlier",
                         engine, gap, ahead.name(), paid_burst[engine], job.name(), paid_cycle[engine] - job.first_read_cycle));
      end
      paid_job[engine] = job;
      paid_cycle[engine] = taken;
      paid_burst[engine] = burst_beats;
    endfunction

    // A write burst with its last beat passed the port, and the fabric stores it
    static function automatic void burst_written(job_record job, int engine, longint unsigned address, int length,
                                          memory_image data, memory_image enables);
      longint offset;
      int     reported;
      if (job == null)
        return;
      job.bursts_complete++;
      if (job.killed) begin
        fail($sformatf("write burst at %h from engine %0d stored after a core reset ended %0s", address, engine,
                       job.name()));
        return;
      end
      reported = 0;
      for (int index = 0; index < length; index++) begin
        if (enables.bytes[index] == 0)
          continue;
        offset = longint'(address - job.destination_address) + index;
        job.written.bytes[offset]++;
        job.bytes_written++;
        if (job.written.bytes[offset] > 1) begin
          if (reported < 2)
            fail($sformatf("destination offset %0d of %0s written twice", offset, job.name()));
          reported++;
        end else if (job.allowed.bytes[offset] == NEVER_WRITTEN) begin
          if (reported < 2)
            fail($sformatf("destination offset %0d of %0s must not be written (status %0d detail %0d expected)", offset,
                           job.name(), job.expected_code, job.expected_detail));
          reported++;
        end else if (data.bytes[index] != job.expected.bytes[offset]) begin
          if (reported < 2)
            fail($sformatf("destination offset %0d of %0s: %h written, %h expected", offset, job.name(), data.bytes[index],
                           job.expected.bytes[offset]));
          reported++;
        end else if (job.allowed.bytes[offset] == MUST_BE_WRITTEN) begin
          job.must_written++;
        end
      end
    endfunction

    // A descriptor whose post a reset cut may have reached an engine, so its status is taken like any other. One
    // that a core reset ended still owns a status popped before that reset's release.
    static function automatic job_record find_job(logic [7:0] id, realtime popped_at);
      foreach (jobs[index]) begin
        if ((jobs[index].posted || jobs[index].uncertain) && jobs[index].descriptor.id == id &&
            !jobs[index].status_seen && (!jobs[index].killed || popped_at < jobs[index].killed_time))
          return jobs[index];
      end
      return null;
    endfunction

    static function automatic job_record take_status(int engine, logic [2:0] code, logic [7:0] id, realtime popped_at);
      job_record job;
      job = find_job(id, popped_at);
      if (job == null) begin
        foreach (jobs[index])
          if (jobs[index].killed && jobs[index].descriptor.id == id)
            job = jobs[index];
        if (job != null)
          fail($sformatf("status for id %0d from engine %0d (code %0d) belongs to %0s, posted at %0.1f ns and abandoned by a core reset",
                         id, engine, code, job.name(), job.post_time));
        else
          fail($sformatf("status for id %0d from engine %0d (code %0d) matches no descriptor in flight", id, engine,
                         code));
        return null;
      end
      job.status_seen = 1'b1;
      job.status_code = code;
      job.status_engine = engine;
      job.status_cycle = cycle;
      if (job.engine >= 0 && job.engine != engine)
        fail($sformatf("status of %0s names engine %0d, its requests came from engine %0d", job.name(), engine,
                       job.engine));
      if (job.pinned_engine >= 0 && job.pinned_engine != engine)
        fail($sformatf("%0s ran on engine %0d, the enable mask allowed only engine %0d", job.name(), engine,
                       job.pinned_engine));
      if (code != job.expected_code)
        fail($sformatf("status of %0s: code %0d, expected code %0d detail %0d", job.name(), code, job.expected_code,
                       job.expected_detail));
      foreach (jobs[index]) begin
        if (jobs[index] != job && jobs[index].engine == engine && !jobs[index].status_seen && !jobs[index].killed &&
            !jobs[index].uncertain && jobs[index].first_read_cycle >= 0 &&
            jobs[index].first_read_cycle < job.first_read_cycle)
          fail($sformatf("engine %0d returned the status of %0s before that of %0s, which it started first", engine,
                         job.name(), jobs[index].name()));
      end
      return job;
    endfunction

    // What of a descriptor's writes has not been taken at the ports, as far as the fabric can tell. A success
    // writes every destination byte, and any descriptor has all of its bursts complete once its status is out.
    static function automatic string tail_left(job_record job);
      if (job.headers_taken != job.bursts_complete)
        return $sformatf("%0d of its %0d write bursts announced at fab_hdr_ without their whole payload at fab_wr_",
                         job.headers_taken - job.bursts_complete, job.headers_taken);
      if (job.expected_code == STATUS_OK && job.must_written != job.must_total)
        return $sformatf("%0d of its %0d destination bytes not yet taken with a header at fab_hdr_ and fab_wr_",
                         job.must_total - job.must_written, job.must_total);
      return "";
    endfunction

    static function automatic void check_detail(job_record job, logic [31:0] detail);
      job.status_detail = detail;
      if (detail != job.expected_detail)
        fail($sformatf("status of %0s: code %0d detail %0d, expected code %0d detail %0d", job.name(), job.status_code,
                       detail, job.expected_code, job.expected_detail));
    endfunction

    static function automatic void first_missing(job_record job);
      foreach (job.allowed.bytes[index]) begin
        if (job.allowed.bytes[index] == MUST_BE_WRITTEN && job.written.bytes[index] == 0) begin
          fail($sformatf("%0s ended with status %0d, but destination offset %0d was never written (%0d of %0d required bytes written)",
                         job.name(), job.status_code, index, job.must_written, job.must_total));
          return;
        end
      end
    endfunction

    static function automatic void retire_job(job_record job);
      foreach (jobs[index]) begin
        if (jobs[index] == job) begin
          jobs.delete(index);
          return;
        end
      end
    endfunction

    static function automatic void finish_job(job_record job);
      if (job.must_written != job.must_total)
        first_missing(job);
      job.finished = 1'b1;
      finished_jobs++;
      if (job.engine >= 0)
        engine_starts[job.engine].push_back(job.first_read_cycle);
      retire_job(job);
    endfunction

    // With the block idle, every descriptor whose status is in gets judged
    static function automatic void finish_settled();
      for (int index = jobs.size() - 1; index >= 0; index--)
        if (jobs[index].status_seen && !jobs[index].killed)
          finish_job(jobs[index]);
    endfunction

    // Posted descriptors whose status has not come
    static function automatic int without_status();
      int count;
      count = 0;
      foreach (jobs[index])
        if (!jobs[index].killed && !jobs[index].uncertain && !jobs[index].status_seen)
          count++;
      return count;
    endfunction

    static function automatic int unfinished();
      int count;
      count = 0;
      foreach (jobs[index])
        if (!jobs[index].killed && !jobs[index].uncertain)
          count++;
      return count;
    endfunction

    static function automatic void describe_unfinished();
      int shown;
      shown = 0;
      foreach (jobs[index]) begin
        if (jobs[index].killed || jobs[index].uncertain || shown >= 6)
          continue;
        shown++;
        describe_fabric = 1'b1;
      $display("  unfinished: %0s, engine %0d, reads to %0d of %0d, %0d of %0d required bytes, status %0s",
                 jobs[index].name(), jobs[index].engine, jobs[index].read_next, jobs[index].source_size,
                 jobs[index].must_written, jobs[index].must_total, jobs[index].status_seen ? "seen" : "not seen");
      end
    endfunction

    // Random descriptor fields other than the addresses
    static function automatic descriptor_t random_descriptor(logic [1:0] operation, bit nvme, bit large_sectors, int sectors);
      descriptor_t descriptor;
      descriptor = '0;
      descriptor.operation = operation;
      descriptor.pi_format = nvme;
      descriptor.sector_size = large_sectors;
      descriptor.sector_count = 16'(sectors);
      descriptor.application_tag = 16'(random32());
      descriptor.reference_tag = {16'(random32()), random32()};
      descriptor.remap_tag = {16'(random32()), random32()};
      // Some reference tags wrap inside the descriptor
      if (chance(10))
        descriptor.reference_tag[31:0] = 32'hFFFF_FFFF - 32'(random_between(0, sectors));
      return descriptor;
    endfunction

    static function automatic job_record random_job(int most_small_sectors, int most_large_sectors);
      bit large_sectors;
      large_sectors = chance(25);
      return host::new_job(random_descriptor(2'(random_between(0, 3)), 1'(random_between(0, 1)), large_sectors,
                                       large_sectors ? random_between(1, most_large_sectors) : random_between(1, most_small_sectors)));
    endfunction

    static function automatic job_record small_job();
      return host::new_job(random_descriptor(2'(random_between(0, 3)), 1'(random_between(0, 1)), 1'b0, 1));
    endfunction

    // Source offset of the first 32-byte aligned source address at or after offset
    static function automatic longint aligned_offset(job_record job, longint offset);
      longint unsigned address;
      address = (job.source_address + 64'(offset) + 64'h1F) & ~64'h1F;
      return longint'(address - job.source_address);
    endfunction

    // Breaks one check of a sector's source PI: 0 guard (a data bit), 1 application tag, 2 reference tag
    static function automatic void corrupt(job_record job, int sector, int check);
      int          size;
      longint      base;
      longint      pi;
      longint      position;
      byte unsigned flip;
      size = model::sector_bytes(job.descriptor);
      base = longint'(sector) * model::source_stride(job.descriptor);
      pi = base + size;
      flip = 8'(1 << random_between(0, 7));
      case (check)
        0: position = base + random_between(0, size - 1);
        1: position = pi + (job.descriptor.pi_format ? 9 : 3);
        default: position = pi + (job.descriptor.pi_format ? 15 : 7);
      endcase
      job.source.bytes[position] ^= flip;
    endfunction

    static function automatic void resolve_uncertain();
      for (int index = jobs.size() - 1; index >= 0; index--) begin
        job_record job;
        job = jobs[index];
        if (!job.uncertain || job.status_seen || job.killed)
          continue;
        if (job.engine >= 0 || job.bytes_written > 0) begin
          if (job.must_written != job.must_total)
            fail($sformatf("%0s started before a management reset, lost its status, and left %0d of %0d required bytes unwritten",
                           job.name(), job.must_total - job.must_written, job.must_total));
        end
        retire_job(job);
      end
    endfunction

    static function automatic void drop_killed();
      for (int index = jobs.size() - 1; index >= 0; index--)
        if (jobs[index].killed)
          jobs.delete(index);
    endfunction

    static function automatic int beats_within(const ref longint beats [$], input longint first, input longint last);
      int count;
      count = 0;
      foreach (beats[index])
        if (beats[index] >= first && beats[index] <= last)
          count++;
      return count;
    endfunction

    // Lowest over engines of the busier link's beats per cycle, in the window in which every engine moves payload
    // An engine's busier link is the one that carried more beats over the whole measurement (the write link on
    // insert, the read link on strip). It is busy from its first beat to its last.
    static function automatic bit reads_busier(int engine);
      return read_beats[engine].size() > write_beats[engine].size();
    endfunction

    static function automatic real link_figure(string label, bit print_window, real bound);
      longint first;
      longint last;
      int     reads;
      int     writes;
      int     boundaries;
      real    figure;
      real    lowest;
      first = 0;
      last = cycle;
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (read_beats[engine].size() == 0 || write_beats[engine].size() == 0) begin
          fail($sformatf("%0s: engine %0d moved no payload", label, engine));
          return 0.0;
        end
        if (reads_busier(engine)) begin
          if (read_beats[engine][0] > first)
            first = read_beats[engine][0];
          if (read_beats[engine][$] < last)
            last = read_beats[engine][$];
        end else begin
          if (write_beats[engine][0] > first)
            first = write_beats[engine][0];
          if (write_beats[engine][$] < last)
            last = write_beats[engine][$];
        end
      end
      if (last - first < 500) begin
        fail($sformatf("%0s: the window in which every engine is busy is only %0d cycles", label, last - first));
        return 0.0;
      end
      lowest = 2.0;
      for (int engine = 0; engine < ENGINES; engine++) begin
        reads = beats_within(read_beats[engine], first, last);
        writes = beats_within(write_beats[engine], first, last);
        figure = real'(reads_busier(engine) ? reads : writes) / real'(last - first + 1);
        boundaries = 0;
        foreach (engine_starts[engine][index])
          if (engine_starts[engine][index] > first && engine_starts[engine][index] < last)
            boundaries++;
        $display("%0s: engine %0d read link %0.4f, write link %0.4f beats per cycle, %0d descriptor starts in the window",
                 label, engine, real'(reads) / real'(last - first + 1), real'(writes) / real'(last - first + 1),
                 boundaries);
        if (boundaries == 0)
          fail($sformatf("%0s: engine %0d started no descriptor inside the window", label, engine));
        if (figure < bound)
          fail($sformatf("%0s: engine %0d moves %0.4f beats per cycle on its busier link, at least %0.2f required", label,
                         engine, figure, bound));
        if (figure < lowest)
          lowest = figure;
      end
      $display("%0s: window of %0d cycles from %0.1f ns to %0.1f ns, lowest engine %0.4f beats per cycle", label,
               last - first + 1, cycle_time(first), cycle_time(last), lowest);
      if (print_window) begin
        $display("FIGURE workload_start_ns %0.1f", cycle_time(first));
        $display("FIGURE workload_end_ns %0.1f", cycle_time(last));
      end
      return lowest;
    endfunction

    static function automatic real cycle_time(longint at_cycle);
      return (real'(at_cycle) + 0.5) * core_period;
    endfunction

    static function automatic void clear_measurement();
      for (int engine = 0; engine < ENGINES; engine++) begin
        read_beats[engine].delete();
        write_beats[engine].delete();
        engine_starts[engine].delete();
      end
    endfunction

  endclass

  // FABRIC REQUESTS

  typedef class write_request;

  class read_request;
    int              engine;
    int              tag;
    longint unsigned address;
    int              length;
    longint unsigned sent;                // address of the next byte to return
    longint          ready_cycle;         // earliest cycle of its next completion
    longint          accepted_cycle;
    bit              answered = 1'b0;
    job_record       job;
    write_request    behind [$];          // write headers taken before it whose payload had not fully arrived
  endclass

  class write_request;
    bit              complete = 1'b0;     // header and whole payload taken
    int              engine;
    longint unsigned address;
    int              length;
    int              beats_seen = 0;
    memory_image     data;
    memory_image     enables;
    job_record       job;
  endclass

endpackage
