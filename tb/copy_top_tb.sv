module copy_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import copy_engine_pkg::*;
  import copy_reference_pkg::*;
  import bench_pkg::*;

  localparam int  SCAN_PORTS = 179;      // 24 chains an engine and 35 in the top
  localparam real MGMT_PERIOD = 4.0;
  localparam real TEST_PERIOD = 1.25;
  localparam real RESET_LENGTH = 16.0;     // minimum reset length of both domains
  localparam int  FINISH_MARGIN = 6000;    // core cycles for the last bytes after a status

  // Register map
  localparam logic [11:0] IDENTITY = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] SOURCE_LOW = 12'h010;
  localparam logic [11:0] SOURCE_HIGH = 12'h014;
  localparam logic [11:0] DESTINATION_LOW = 12'h018;
  localparam logic [11:0] DESTINATION_HIGH = 12'h01C;
  localparam logic [11:0] SECTORS = 12'h020;
  localparam logic [11:0] DESCRIPTOR_CONTROL = 12'h024;
  localparam logic [11:0] REFERENCE_LOW = 12'h028;
  localparam logic [11:0] REFERENCE_HIGH = 12'h02C;
  localparam logic [11:0] REMAP_LOW = 12'h030;
  localparam logic [11:0] REMAP_HIGH = 12'h034;
  localparam logic [11:0] POST = 12'h040;
  localparam logic [11:0] STATUS_POP = 12'h050;
  localparam logic [11:0] STATUS_DETAIL = 12'h054;

  string       test_name;
  int          workload_round_trip;
  int unsigned seed;
  bit          arguments_read = 1'b0;

  // CLOCKS, RESETS AND TEST PINS
  logic                  core_clk = 1'b0;
  logic                  mgmt_clk = 1'b0;
  logic                  test_clk = 1'b0;
  bit                    core_clock_running = 1'b1;
  bit                    mgmt_clock_running = 1'b1;
  bit                    test_clock_running = 1'b0;
  logic                  core_rst_n;
  logic                  mgmt_rst_n;
  logic                  test_mode;
  logic                  scan_en;
  logic [SCAN_PORTS-1:0] scan_in;
  wire  [SCAN_PORTS-1:0] scan_out;

  // FABRIC LINKS
  wire  [ENGINES-1:0]     fab_rd_valid;
  wire  [ENGINES-1:0]     fab_rd_ready;
  wire  [ENGINES*256-1:0] fab_rd_data;
  wire  [ENGINES*32-1:0]  fab_rd_be;
  wire  [ENGINES*5-1:0]   fab_rd_tag;
  wire  [ENGINES-1:0]     fab_rd_last;
  wire  [ENGINES-1:0]     fab_rd_error;
  wire  [ENGINES-1:0]     fab_wr_valid;
  wire  [ENGINES-1:0]     fab_wr_ready;
  wire  [ENGINES*256-1:0] fab_wr_data;
  wire  [ENGINES*32-1:0]  fab_wr_be;
  wire  [ENGINES-1:0]     fab_wr_last;
  wire                    fab_hdr_valid;
  wire                    fab_hdr_ready;
  wire                    fab_hdr_write;
  wire  [2:0]             fab_hdr_engine;
  wire  [4:0]             fab_hdr_tag;
  wire  [63:0]            fab_hdr_address;
  wire  [12:0]            fab_hdr_length;
  wire                    fabric_quiet;

  // REGISTER PORT
  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  wire         reg_ack;
  wire  [31:0] reg_rdata;

  copy_top dut (
    .core_clk        (core_clk),
    .mgmt_clk        (mgmt_clk),
    .test_clk        (test_clk),
    .core_rst_n      (core_rst_n),
    .mgmt_rst_n      (mgmt_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .fab_rd_valid    (fab_rd_valid),
    .fab_rd_ready    (fab_rd_ready),
    .fab_rd_data     (fab_rd_data),
    .fab_rd_be       (fab_rd_be),
    .fab_rd_tag      (fab_rd_tag),
    .fab_rd_last     (fab_rd_last),
    .fab_rd_error    (fab_rd_error),
    .fab_wr_valid    (fab_wr_valid),
    .fab_wr_ready    (fab_wr_ready),
    .fab_wr_data     (fab_wr_data),
    .fab_wr_be       (fab_wr_be),
    .fab_wr_last     (fab_wr_last),
    .fab_hdr_valid   (fab_hdr_valid),
    .fab_hdr_ready   (fab_hdr_ready),
    .fab_hdr_write   (fab_hdr_write),
    .fab_hdr_engine  (fab_hdr_engine),
    .fab_hdr_tag     (fab_hdr_tag),
    .fab_hdr_address (fab_hdr_address),
    .fab_hdr_length  (fab_hdr_length),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata)
  );

  fabric_model fabric (
    .clock           (core_clk),
    .reset_n         (core_rst_n),
    .fab_rd_valid    (fab_rd_valid),
    .fab_rd_ready    (fab_rd_ready),
    .fab_rd_data     (fab_rd_data),
    .fab_rd_be       (fab_rd_be),
    .fab_rd_tag      (fab_rd_tag),
    .fab_rd_last     (fab_rd_last),
    .fab_rd_error    (fab_rd_error),
    .fab_wr_valid    (fab_wr_valid),
    .fab_wr_ready    (fab_wr_ready),
    .fab_wr_data     (fab_wr_data),
    .fab_wr_be       (fab_wr_be),
    .fab_wr_last     (fab_wr_last),
    .fab_hdr_valid   (fab_hdr_valid),
    .fab_hdr_ready   (fab_hdr_ready),
    .fab_hdr_write   (fab_hdr_write),
    .fab_hdr_engine  (fab_hdr_engine),
    .fab_hdr_tag     (fab_hdr_tag),
    .fab_hdr_address (fab_hdr_address),
    .fab_hdr_length  (fab_hdr_length),
    .quiet           (fabric_quiet)
  );

  // CLOCK GENERATORS

  // Edges are placed from the start time, so a period that the time step cannot hold exactly does not drift
  initial begin : core_clock_generator
    longint edge_count;
    wait (arguments_read);
    edge_count = 0;
    forever begin
      edge_count++;
      #(edge_count * core_period / 2.0 - $realtime);
      core_clk = core_clock_running ? ~core_clk : 1'b0;
    end
  end

  initial begin : mgmt_clock_generator
    longint edge_count;
    wait (arguments_read);
    edge_count = 0;
    #0.3;
    forever begin
      edge_count++;
      #(0.3 + edge_count * MGMT_PERIOD / 2.0 - $realtime);
      mgmt_clk = mgmt_clock_running ? ~mgmt_clk : 1'b0;
    end
  end

  initial begin : test_clock_generator
    longint edge_count;
    wait (arguments_read);
    edge_count = 0;
    forever begin
      edge_count++;
      #(0.1 + edge_count * TEST_PERIOD / 2.0 - $realtime);
      test_clk = test_clock_running ? ~test_clk : 1'b0;
    end
  end

  always @(negedge core_clk)
    cycle++;

  // REGISTER PORT DRIVER

  bit     request_open = 1'b0;
  int     request_age = 0;
  logic   last_ack = 1'b0;
  bit     judging_mgmt = 1'b0;
  bit     judging_core = 1'b0;
  int     mgmt_reset_edges = 0;
  int     core_reset_edges_mgmt = 0;
  int     register_timeout_ns = 40000;

  // One process drives the pins, so every caller's request is a small record on a queue
  class register_request;
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] read_data;
    bit          hold_through_reset;
    int          guard = -1;          // present only if no management reset came since this count
    bit          done = 1'b0;
    bit          aborted = 1'b0;
    bit          skipped = 1'b0;
    realtime     acknowledged;        // the edge that sampled ack
    int          core_resets;         // core resets before it was presented
  endclass

  register_request register_requests [$];
  bit              access_aborted = 1'b0;
  bit              access_skipped = 1'b0;
  realtime         access_time;
  int              mgmt_reset_count = 0;
  int              core_reset_count = 0;
  int              any_reset_count = 0;
  realtime         core_release_time = 0.0;

  always @(negedge mgmt_rst_n)
    mgmt_reset_count++;

  always @(negedge core_rst_n)
    core_reset_count++;

  always @(posedge core_rst_n)
    core_release_time = $realtime;

  always @(negedge mgmt_rst_n or negedge core_rst_n)
    any_reset_count++;

  // Requests start just after a negative edge and end at the positive edge that samples ack. A management
  // reset ends the host's request too, unless the request is held through the reset on purpose.
  initial begin : register_host
    register_request request;
    realtime         started;
    wait (arguments_read);
    forever begin
      @(negedge mgmt_clk);
      #(0.1);
      if (register_requests.size() == 0) begin
        reg_req = 1'b0;
        request_open = 1'b0;
        continue;
      end
      request = register_requests.pop_front();
      if (mgmt_rst_n !== 1'b1 && !request.hold_through_reset) begin
        reg_req = 1'b0;
        wait (mgmt_rst_n === 1'b1);
        @(negedge mgmt_clk);
        #(0.1);
      end
      if (request.guard >= 0 && request.guard != mgmt_reset_count) begin
        reg_req = 1'b0;
        request_open = 1'b0;
        request.aborted = 1'b1;
        request.skipped = 1'b1;
        request.done = 1'b1;
        continue;
      end
      reg_req = 1'b1;
      reg_write = request.write;
      reg_addr = request.address;
      reg_wdata = request.write ? request.data : random32();
      request_open = 1'b1;
      request_age = 0;
      late_ack_reported = 1'b0;
      request.core_resets = core_reset_count;
      started = $realtime;
      request_started = started;
      forever begin
        @(posedge mgmt_clk);
        if (reg_ack === 1'b1) begin
          request.read_data = reg_rdata;
          request.acknowledged = $realtime;
          if (!request.write)
            judge_release(request);
          break;
        end
        if (mgmt_rst_n !== 1'b1 && !request.hold_through_reset) begin
          request.aborted = 1'b1;
          #(0.1);
          reg_req = 1'b0;
          break;
        end
        if ($realtime - started > register_timeout_ns) begin
          fail($sformatf("no ack for %0s of register %h in %0d ns", request.write ? "a write" : "a read",
                         request.address, register_timeout_ns));
          break;
        end
      end
      request_open = 1'b0;
      request.done = 1'b1;
    end
  end

  // WRITE TAILS AT A STATUS

  // A status, and an engine's busy bit low, mean that the descriptor's last write header and last payload beat have
  // been taken at the ports. Both are judged at the edge that samples the read's ack. Busy is judged only for
  // descriptors whose first read was taken well before the read, because STATUS lags the core by a few cycles.
  localparam int BUSY_LAG_CYCLES = 64;

  function automatic void judge_tail(job_record job, string what);
    string left;
    if (job == null || job.killed || job.tail_reported)
      return;
    left = host::tail_left(job);
    if (left == "" && fab_hdr_valid === 1'b1 && fab_hdr_write === 1'b1 && int'(fab_hdr_engine) == job.engine &&
        fab_hdr_address >= job.destination_address &&
        fab_hdr_address < job.destination_address + 64'(job.destination_size))
      left = $sformatf("its write header at %h still offered at fab_hdr_", fab_hdr_address);
    if (left == "")
      return;
    job.tail_reported = 1'b1;
    fail($sformatf("%0s while %0s has %0s", what, job.name(), left));
  endfunction

  function automatic void judge_release(register_request request);
    logic [31:0] word;
    word = request.read_data;
    if (request.address == STATUS_POP && word[31])
      judge_tail(host::find_job(word[7:0], request.acknowledged),
                 $sformatf("STATUS_POP returned %h (engine %0d, id %0d)", word, word[26:24], word[7:0]));
    if (request.address == STATUS && core_rst_n === 1'b1 && request.core_resets == core_reset_count) begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (word[8 + engine])
          continue;
        foreach (jobs[index])
          if (jobs[index].engine == engine && jobs[index].first_read_cycle >= 0 &&
              cycle - jobs[index].first_read_cycle > BUSY_LAG_CYCLES)
            judge_tail(jobs[index], $sformatf("STATUS reads %h, engine %0d not busy,", word, engine));
      end
    end
  endfunction

  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, input bit hold_through_reset = 1'b0,
                                 input int guard = -1);
    register_request request;
    request = new();
    request.write = write;
    request.address = address;
    request.data = data;
    request.hold_through_reset = hold_through_reset;
    request.guard = guard;
    register_requests.push_back(request);
    while (!request.done)
      @(negedge mgmt_clk);
    read_data = request.read_data;
    access_aborted = request.aborted;
    access_skipped = request.skipped;
    access_time = request.acknowledged;
    if (request.aborted)
      while (mgmt_rst_n !== 1'b1)
        @(negedge mgmt_clk);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    register_access(1'b0, address, '0, data);
  endtask

  function automatic bit core_side(logic [11:0] address);
    return address == POST || address == STATUS_POP || address == STATUS_DETAIL || address == STATUS;
  endfunction

  realtime last_reset_edge = 0.0;
  realtime request_started = 0.0;
  bit      late_ack_reported = 1'b0;

  always @(posedge core_rst_n or negedge core_rst_n or posedge mgmt_rst_n or negedge mgmt_rst_n)
    last_reset_edge = $realtime;

  // Register port protocol and reset windows, judged at the host's sampling edge
  always @(posedge mgmt_clk) begin
    if (judging_mgmt && request_open && request_age > 8 && !late_ack_reported && mgmt_rst_n === 1'b1 &&
        core_rst_n === 1'b1 && request_started - last_reset_edge > 200.0) begin
      fail($sformatf("no ack for register %h within 8 cycles of its request at %0.1f ns (last reset edge %0.1f ns)",
                     reg_addr, request_started, last_reset_edge));
      late_ack_reported = 1'b1;
    end
    if (request_open)
      request_age++;
    mgmt_reset_edges = (mgmt_rst_n === 1'b0) ? mgmt_reset_edges + 1 : 0;
    core_reset_edges_mgmt = (core_rst_n === 1'b0) ? core_reset_edges_mgmt + 1 : 0;
    if (judging_mgmt && mgmt_rst_n === 1'b1 && mgmt_reset_edges == 0) begin
      if (reg_ack && !reg_req)
        fail("reg_ack is high with no request");
      if (reg_ack && last_ack)
        fail("reg_ack is high in two cycles in a row");
      if (reg_ack && request_age < 2)
        fail($sformatf("reg_ack came %0d cycle after the request, the registered port needs two", request_age));
      if (reg_ack && reg_req && core_side(reg_addr) && core_reset_edges_mgmt >= 5)
        fail($sformatf("register %h answered while the core is in reset", reg_addr));
    end
    if (judging_mgmt && mgmt_reset_edges >= 4 && reg_ack)
      fail("reg_ack is high while the register port is in reset");
    last_ack = reg_ack;
  end

  // reg_rdata is 0 in every cycle but a read's ack cycle, in a management reset too. An ack in the reset's first
  // edges may answer a read that the host has already abandoned, so its data is not judged.
  bit rdata_reported = 1'b0;

  always @(posedge mgmt_clk) begin
    if (judging_mgmt && reg_rdata !== 32'h0 &&
        !(reg_ack === 1'b1 && ((reg_req === 1'b1 && reg_write === 1'b0) || mgmt_rst_n !== 1'b1))) begin
      if (!rdata_reported)
        fail($sformatf("reg_rdata is %h with reg_ack %b, reg_req %b, reg_write %b, mgmt_rst_n %b (%0d reset edges)",
                       reg_rdata, reg_ack, reg_req, reg_write, mgmt_rst_n, mgmt_reset_edges));
      rdata_reported = 1'b1;
    end else begin
      rdata_reported = 1'b0;
    end
  end

  // DESCRIPTOR REGISTERS

  logic [31:0] shadow [16];
  bit          shadow_valid [16];
  int          next_id = 0;

  function automatic void forget_shadow();
    for (int index = 0; index < 16; index++)
      shadow_valid[index] = 1'b0;
  endfunction

  task automatic write_descriptor_register(input logic [11:0] address, input logic [31:0] data, input int guard);
    int          index;
    logic [31:0] ignored;
    index = int'(address - SOURCE_LOW) >> 2;
    if (shadow_valid[index] && shadow[index] == data)
      return;
    register_access(1'b1, address, data, ignored, 1'b0, guard);
    if (access_aborted)
      return;
    shadow[index] = data;
    shadow_valid[index] = 1'b1;
  endtask

  function automatic logic [7:0] free_id();
    bit used;
    for (int attempt = 0; attempt < 256; attempt++) begin
      used = 1'b0;
      foreach (jobs[index])
        if (jobs[index].descriptor.id == 8'(next_id))
          used = 1'b1;
      next_id = (next_id + 1) % 256;
      if (!used)
        return 8'(next_id - 1);
    end
    fail("no free descriptor id");
    return 8'h00;
  endfunction

  // Leaves access_aborted set when a management reset cut any of the writes
  task automatic stage_descriptor(input descriptor_t descriptor, input int guard = -1);
    logic [11:0] addresses [10];
    logic [31:0] values [10];
    bit          aborted;
    addresses = '{SOURCE_LOW, SOURCE_HIGH, DESTINATION_LOW, DESTINATION_HIGH, SECTORS, DESCRIPTOR_CONTROL,
                  REFERENCE_LOW, REFERENCE_HIGH, REMAP_LOW, REMAP_HIGH};
    values = '{descriptor.source[31:0], descriptor.source[63:32], descriptor.destination[31:0],
               descriptor.destination[63:32], {16'h0, descriptor.sector_count},
               {descriptor.application_tag, descriptor.id, 4'h0, descriptor.sector_size, descriptor.pi_format,
                descriptor.operation},
               descriptor.reference_tag[31:0], {16'h0, descriptor.reference_tag[47:32]},
               descriptor.remap_tag[31:0], {16'h0, descriptor.remap_tag[47:32]}};
    aborted = 1'b0;
    access_aborted = 1'b0;
    for (int index = 0; index < 10; index++) begin
      write_descriptor_register(addresses[index], values[index], guard);
      aborted |= access_aborted;
    end
    access_aborted = aborted;
  endtask

  // JOBS

  int        finished_at_start = 0;
  longint    last_movement = 0;            // last transfer at the fabric ports, or post
  int        sweep_steps = 20;
  bit        idle_checking = 1'b0;
  job_record pending [$];                  // built and waiting to be posted

  function automatic void queue_job(job_record job);
    host::expect_result(job);
    pending.push_back(job);
  endfunction

  // A management reset clears the staged fields, so staging starts again after one, and a post is never presented
  // after a reset that came during its staging. A reset during the post itself leaves the descriptor uncertain,
  // since it may have reached the queue, so it is never posted twice.
  task automatic post_job(input job_record job);
    int          resets;
    int          core_resets;
    logic [31:0] ignored;
    job.descriptor.id = free_id();
    jobs.push_back(job);
    forever begin
      resets = mgmt_reset_count;
      core_resets = core_reset_count;
      stage_descriptor(job.descriptor, resets);
      if (access_aborted || mgmt_reset_count != resets) begin
        forget_shadow();
        continue;
      end
      register_access(1'b1, POST, 32'h0000_0001, ignored, 1'b0, resets);
      if (access_skipped) begin
        forget_shadow();
        continue;
      end
      if (access_aborted) begin
        job.uncertain = 1'b1;
        return;
      end
      job.posted = 1'b1;
      job.post_time = access_time;
      last_movement = cycle;

      // A post acknowledged in a core reset's first cycles, before the port withholds ack, is dropped with the
      // queue, and the release may have come before this task saw the ack
      if (core_reset_count != core_resets && access_time < core_release_time) begin
        job.killed = 1'b1;
        job.killed_time = core_release_time;
      end
      return;
    end
  endtask

  // A read that a management reset abandoned returned nothing. The status is matched as of its pop's ack, since a
  // core reset releasing meanwhile ends its descriptor only from then on. Its detail is judged only with no reset
  // since the pop, because a core reset withholds STATUS_DETAIL until the queues are rebuilt and a management reset
  // clears it.
  task automatic pop_status(output bit popped);
    logic [31:0] word;
    logic [31:0] detail;
    int          resets;
    realtime     popped_at;
    job_record   job;
    resets = any_reset_count;
    read_register(STATUS_POP, word);
    popped = word[31] && !access_aborted;
    if (!popped)
      return;
    popped_at = access_time;
    read_register(STATUS_DETAIL, detail);
    job = host::take_status(int'(word[26:24]), word[18:16], word[7:0], popped_at);
    if (job != null && !access_aborted && resets == any_reset_count)
      host::check_detail(job, detail);
  endtask

  // A descriptor is judged once its status is in and its bytes are, or a margin after an error status
  always @(posedge core_clk) begin
    if (cycle % 4 == 0) begin
      for (int index = jobs.size() - 1; index >= 0; index--) begin
        job_record job;
        job = jobs[index];
        if (job.status_seen && !job.killed &&
            (job.must_written == job.must_total || cycle - job.status_cycle > FINISH_MARGIN))
          host::finish_job(job);
      end
    end
  end

  // Reads STATUS, pops what waits and posts into the free queue entries
  bit service_enabled = 1'b0;
  bit service_busy = 1'b0;

  initial begin : service_process
    logic [31:0] word;
    int          free_entries;
    int          waiting;
    bit          popped;
    bit          progress;
    int          resets;
    bit          settled;
    wait (arguments_read);
    forever begin
      if (!service_enabled) begin
        @(posedge mgmt_clk);
        continue;
      end
      service_busy = 1'b1;
      progress = 1'b0;
      // A read in the first cycles of a core reset, before the port sees it, may still count the statuses that
      // the reset drops
      resets = any_reset_count;
      settled = $realtime - last_reset_edge > 6.0 * MGMT_PERIOD;
      read_register(STATUS, word);
      if (!access_aborted) begin
        if (word[1])
          fail("post_refused is set after posts into free queue entries");
        free_entries = int'(word[20:16]);
        waiting = int'(word[28:24]);
        if (free_entries > 4)
          fail($sformatf("STATUS shows %0d free descriptor queue entries, the queue has 4", free_entries));
        if (waiting > 8)
          fail($sformatf("STATUS shows %0d statuses waiting, the queue has 8", waiting));
        for (int index = 0; index < waiting; index++) begin
          pop_status(popped);
          if (!popped && !access_aborted && resets == any_reset_count && settled)
            fail("STATUS_POP found no status although STATUS counted one waiting");
          progress = 1'b1;
        end
        while (free_entries > 0 && pending.size() > 0 && service_enabled) begin
          post_job(pending.pop_front());
          free_entries--;
          progress = 1'b1;
        end
      end
      service_busy = 1'b0;
      if (!progress)
        repeat (2) @(posedge mgmt_clk);
    end
  end

  task automatic pause_service();
    service_enabled = 1'b0;
    while (service_busy)
      @(posedge mgmt_clk);
  endtask

  // Leaves the service running
  task automatic run_jobs(input real limit_ns);
    realtime deadline;
    deadline = $realtime + limit_ns;
    service_enabled = 1'b1;
    while ((pending.size() > 0 || host::unfinished() > 0) && $realtime < deadline)
      @(posedge mgmt_clk);
    if (pending.size() > 0 || host::unfinished() > 0) begin
      fail($sformatf("descriptors still unfinished after %0.0f ns (%0d not posted)", limit_ns, pending.size()));
      host::describe_unfinished();
    end
  endtask

  // Waits for idle engines, an empty status queue and a quiet fabric
  task automatic wait_idle(input real limit_ns);
    logic [31:0] word;
    realtime     deadline;
    bit          popped;
    deadline = $realtime + limit_ns;
    pause_service();
    forever begin
      read_register(STATUS, word);
      for (int index = 0; index < int'(word[28:24]); index++)
        pop_status(popped);
      if (word[15:8] == 8'h00 && word[28:24] == 0 && word[20:16] == 5'd4 && fabric_quiet) begin
        repeat (16) @(posedge core_clk);
        host::finish_settled();
        break;
      end
      if ($realtime > deadline) begin
        fail($sformatf("block not idle after %0.0f ns: STATUS %h, fabric %0s", limit_ns, word,
                       fabric_quiet ? "quiet" : "busy"));
        break;
      end
      repeat (8) @(posedge mgmt_clk);
    end
  endtask

  // THROUGHPUT

  bit     measuring = 1'b0;

  always @(posedge core_clk) begin
    if (measuring) begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (fab_rd_valid[engine] && fab_rd_ready[engine])
          read_beats[engine].push_back(cycle);
        if (fab_wr_valid[engine] && fab_wr_ready[engine])
          write_beats[engine].push_back(cycle);
      end
    end
  end

  // A block that moves nothing for this long with descriptors unfinished has hung, so the run ends there
  localparam int HANG_CYCLES = 6000;

  always @(posedge core_clk) begin
    if ((fab_rd_valid & fab_rd_ready) != '0 || (fab_wr_valid & fab_wr_ready) != '0 || (fab_hdr_valid && fab_hdr_ready) ||
        core_rst_n !== 1'b1 || !core_clock_running)
      last_movement = cycle;
    if (cycle % 256 == 0 && cycle - last_movement > HANG_CYCLES && host::without_status() > 0) begin
      fail($sformatf("nothing moved at the fabric ports for %0d cycles with descriptors posted and no status", HANG_CYCLES));
      host::describe_unfinished();
      #(1.0);
      $display("BENCH FAIL: %0d errors", error_count);
      $finish;
    end
  end

  // RESET WINDOW CHECKS ON THE FABRIC SIDE

  int core_reset_edges = 0;
  int core_released_edges = 0;
  bit ready_reported = 1'b0;              // one message for each stretch of a failing check
  bit valid_reported = 1'b0;
  bit low_reported = 1'b0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      core_reset_edges++;
      core_released_edges = 0;
    end else begin
      core_reset_edges = 0;
      core_released_edges++;
    end
    if (judging_core && core_reset_edges > 6 && fab_rd_ready != '0) begin
      if (!ready_reported)
        fail($sformatf("fab_rd_ready %b while the core is in reset", fab_rd_ready));
      ready_reported = 1'b1;
    end else begin
      ready_reported = 1'b0;
    end
    if (judging_core && core_reset_edges > 6 && (fab_wr_valid != '0 || fab_hdr_valid)) begin
      if (!valid_reported)
        fail($sformatf("fab_wr_valid %b, fab_hdr_valid %b while the core is in reset", fab_wr_valid, fab_hdr_valid));
      valid_reported = 1'b1;
    end else begin
      valid_reported = 1'b0;
    end
    if (judging_core && core_rst_n === 1'b1 && core_released_edges > 12 &&
        fab_rd_ready != ALL_ENGINES) begin
      if (!low_reported)
        fail($sformatf("fab_rd_ready %b low outside reset", fab_rd_ready));
      low_reported = 1'b1;
    end else begin
      low_reported = 1'b0;
    end
  end

  // RESETS

  task automatic power_up();
    core_rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    #(100.0);
    core_rst_n = 1'b1;
    #(1.7);
    mgmt_rst_n = 1'b1;
    repeat (4) @(posedge mgmt_clk);
    judging_mgmt = 1'b1;
    $asserton;

    // Every engine's read link comes out of reset within 12 cycles
    repeat (13) @(posedge core_clk);
    if (fab_rd_ready !== ALL_ENGINES)
      fail($sformatf("fab_rd_ready %b 12 cycles after reset, every engine's read link ready expected", fab_rd_ready));
    judging_core = 1'b1;
  endtask

  // Clears reset_seen that the power-up left and checks the reset values
  task automatic first_contact();
    logic [31:0] word;
    read_register(STATUS, word);
    if (word != 32'h0004_0001)
      fail($sformatf("STATUS reads %h after power-up, reset value 00040001 expected", word));
    read_register(IDENTITY, word);
    if (word != 32'h434F_5059)
      fail($sformatf("IDENTITY reads %h, expected 434f5059", word));
    read_register(CONTROL, word);
    if (word != 32'(ALL_ENGINES))
      fail($sformatf("CONTROL reads %h after reset, an enable bit for each of %0d engines expected", word, ENGINES));
    write_register(STATUS, 32'h0000_0003);
    read_register(STATUS, word);
    if (word[1:0] != 2'b00)
      fail($sformatf("STATUS reads %h after clearing reset_seen and post_refused", word));
    if (word[20:16] != 5'd4 || word[28:24] != 5'd0)
      fail($sformatf("STATUS reads %h after reset, 4 free queue entries and no status expected", word));
    forget_shadow();
  endtask

  // FABRIC SETTINGS

  function automatic void fabric_plain(int latency_low, int latency_high);
    latency_minimum = latency_low;
    latency_maximum = latency_high;
    split_percent = 0;
    split_inside_beat = 1'b0;
    completion_gap_maximum = 0;
    split_continue_percent = 0;
    read_idle_percent = 0;
    write_stall_percent = 0;
    header_stall_percent = 0;
    in_order = 1'b0;
    pcie_order = 1'b0;
    write_header_hold = 1'b0;
    long_stall_percent = 0;
    serve_oldest = 1'b1;
    header_hold_address = '1;
    header_hold_cycles = 0;
    round_trip_most = 0;
    round_trip_total = 0;
    round_trip_count = 0;
    round_trip_over = 0;
    $display("fabric: round trip %0d to %0d cycles (at most %0.1f ns) from header to first completion beat offered, oldest due first",
             latency_low, latency_high, latency_high * core_period);
  endfunction

  function automatic void fabric_rough(int latency_low, int latency_high, int split, bit inside_beat, int gap,
                                       int read_idle, int write_stall, int header_stall);
    fabric_plain(latency_low, latency_high);
    serve_oldest = 1'b0;
    split_percent = split;
    split_inside_beat = inside_beat;
    completion_gap_maximum = gap;
    read_idle_percent = read_idle;
    write_stall_percent = write_stall;
    header_stall_percent = header_stall;
    $display("fabric: %0d%% split completions (%0s), gaps up to %0d cycles, read link idle %0d%%, fab_wr_ready low %0d%%, fab_hdr_ready low %0d%%",
             split, inside_beat ? "at any byte" : "at beat boundaries", gap, read_idle, write_stall, header_stall);
  endfunction

  // TEST SUPPORT

  function automatic void mark_after_reset(bit core, bit mgmt);
    foreach (jobs[index]) begin
      if (!(jobs[index].posted || jobs[index].uncertain) || jobs[index].finished)
        continue;
      if (core) begin
        jobs[index].killed = 1'b1;
        jobs[index].killed_time = $realtime;
      end else if (!jobs[index].status_seen)
        jobs[index].uncertain = 1'b1;
    end
    if (mgmt)
      forget_shadow();
  endfunction

  task automatic reset_pulse(bit core, bit mgmt, real length);
    if (core)
      core_rst_n = 1'b0;
    if (mgmt)
      mgmt_rst_n = 1'b0;
    #(length);
    if (core)
      core_rst_n = 1'b1;
    if (mgmt)
      mgmt_rst_n = 1'b1;
    mark_after_reset(core, mgmt);
  endtask

  function automatic string reset_name(bit core, bit mgmt);
    return core && mgmt ? "core and management reset" : core ? "core reset" : "management reset";
  endfunction

  task automatic wait_for_status_waiting(input real limit_ns);
    logic [31:0] word;
    realtime     deadline;
    deadline = $realtime + limit_ns;
    forever begin
      read_register(STATUS, word);
      if (word[28:24] != 0)
        break;
      if ($realtime > deadline) begin
        fail("no status reached the status queue");
        break;
      end
    end
  endtask

  task automatic wait_written(input job_record job, input real limit_ns);
    realtime deadline;
    deadline = $realtime + limit_ns;
    while (job.must_written != job.must_total && $realtime < deadline)
      @(posedge core_clk);
    if (job.must_written != job.must_total)
      fail($sformatf("%0s not written after %0.0f ns", job.name(), limit_ns));
  endtask

  task automatic check_reset_seen(input string what);
    logic [31:0] word;
    read_register(STATUS, word);
    if (!word[0])
      fail($sformatf("reset_seen is clear after a %0s", what));
    write_register(STATUS, 32'h0000_0001);
    read_register(STATUS, word);
    if (word[0])
      fail("reset_seen did not clear on a write of one");
  endtask

  task automatic settle_after_reset(input real limit_ns);
    run_jobs(limit_ns);
    wait_idle(limit_ns);
    #(200.0);
    host::resolve_uncertain();
    host::drop_killed();
  endtask

  // The measured round trip includes any wait behind other completions on the engine's link, which the engine's
  // own burst of reads at a descriptor chain's start causes
  function automatic void report_round_trip();
    if (round_trip_count == 0)
      return;
    $display("fabric: measured round trip from header to first beat taken: %0.1f cycles on average, %0d at most, %0d of %0d reads over 230",
             real'(round_trip_total) / real'(round_trip_count), round_trip_most, round_trip_over, round_trip_count);
  endfunction

  function automatic void report_gaps();
    $display("write link: %0d descriptor boundaries with the next descriptor's reads begun early, longest gap %0d cycles",
             gap_count, gap_most);
    if (gap_count == 0)
      fail("no descriptor followed another on an engine's write link");
    gap_count = 0;
    gap_most = 0;
  endfunction

  // WORKLOAD

  task automatic test_workload();
    real figure;
    fabric_plain(workload_round_trip * 4 / 5, workload_round_trip);
    for (int index = 0; index < 3 * ENGINES; index++)
      queue_job(host::new_job(host::random_descriptor(OP_INSERT, 1'b0, 1'b0, 128)));
    host::clear_measurement();
    measuring = 1'b1;
    gap_checking = 1'b1;
    run_jobs(30000.0);
    measuring = 1'b0;
    gap_checking = 1'b0;
    figure = host::link_figure("workload", 1'b1, 0.98);
    report_round_trip();
    report_gaps();
    $display("FIGURE link_beats_per_cycle %0.4f", figure);
  endtask

  // OTHER OPERATIONS AT FULL RATE, THEN READY STALLS

  task automatic test_operations();
    logic [1:0] operations [5];
    bit         nvme [5];
    bit         large_sectors [5];
    int         sectors [5];
    string      label;
    operations = '{OP_CHECK_STRIP, OP_CHECK_REMAP, OP_CHECK_PASS, OP_CHECK_REMAP, OP_INSERT};
    nvme = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1};
    large_sectors = '{1'b0, 1'b0, 1'b1, 1'b1, 1'b1};
    sectors = '{96, 96, 12, 12, 12};
    fabric_plain(workload_round_trip * 4 / 5, workload_round_trip);
    for (int phase = 0; phase < 5; phase++) begin
      label = $sformatf("%0s, %0d-byte PI, %0d-byte sectors", operation_name(operations[phase]),
                        nvme[phase] ? 16 : 8, large_sectors[phase] ? 4096 : 512);
      for (int index = 0; index < 3 * ENGINES; index++)
        queue_job(host::new_job(host::random_descriptor(operations[phase], nvme[phase], large_sectors[phase],
                                                        sectors[phase])));
      host::clear_measurement();
      round_trip_most = 0;
      round_trip_total = 0;
      round_trip_count = 0;
      round_trip_over = 0;
      measuring = 1'b1;
      gap_checking = 1'b1;
      run_jobs(30000.0);
      measuring = 1'b0;
      gap_checking = 1'b0;
      void'(host::link_figure(label, 1'b0, 0.98));
      report_round_trip();
      report_gaps();
      wait_idle(5000.0);
    end

    // Random ready stalls on the write links and the header port, one-cycle stalls among them
    fabric_rough(20, 120, 0, 1'b0, 0, 0, 35, 35);
    for (int index = 0; index < 24; index++)
      queue_job(host::random_job(16, 3));
    run_jobs(30000.0);
  endtask

  // ALIGNMENT

  task automatic test_alignment();
    int          counts [5];
    descriptor_t descriptor;
    bit          large_sectors;
    job_record   paired;
    logic [1:0]  operation;
    counts = '{1, 2, 3, 5, 7};
    fabric_rough(20, 100, 30, 1'b0, 8, 5, 10, 10);
    for (int index = 0; index < 40; index++) begin
      large_sectors = (index % 4 == 3);
      descriptor = host::random_descriptor(2'(index % 4), 1'((index / 4) % 2), large_sectors, counts[index % 5]);
      queue_job(host::new_job(descriptor, index % 32, (index * 13 + 7) % 32, (index % 3 == 1) ? 4096 - 64 : -1,
                        (index % 3 == 0) ? 4096 - 96 : -1));
    end

    // 4096 bytes to 128 bytes below a 4 KB boundary
    queue_job(host::new_job(host::random_descriptor(OP_CHECK_STRIP, 1'b0, 1'b0, 8), 0, 0, -1, 4096 - 128));

    // Source and destination across a 4 GB boundary
    queue_job(host::new_job(host::random_descriptor(OP_INSERT, 1'b1, 1'b0, 5), -1, -1, -1, -1, 64'h0000_00FF_FFFF_FE03,
                      64'h0000_01FF_FFFF_FF1D));
    queue_job(host::new_job(host::random_descriptor(OP_CHECK_REMAP, 1'b0, 1'b1, 2), -1, -1, -1, -1, 64'h0000_02FF_FFFF_F7E1,
                      64'h0000_03FF_FFFF_F00A));

    // Every address bit at one and at zero, the destination ending just below 2^64
    queue_job(host::new_job(host::random_descriptor(OP_CHECK_PASS, 1'b1, 1'b0, 3), -1, -1, -1, -1, 64'hA5A5_5A5A_F0F0_0F03,
                      64'h5A5A_A5A5_0F0F_F11D));
    queue_job(host::new_job(host::random_descriptor(OP_INSERT, 1'b0, 1'b0, 4), -1, -1, -1, -1, 64'h5A5A_A5A5_0F0F_E0E1,
                      64'hFFFF_FFFF_FFFF_F7D0));
    run_jobs(40000.0);
    wait_idle(5000.0);

    // PI formats alternating between back-to-back descriptors on engine 0, with fast reads and frequent write
    // stalls, so that the next descriptor's first beat waits in the destination realigner while the last PI of the
    // one before is placed
    fabric_rough(10, 30, 0, 1'b0, 0, 0, 60, 0);
    write_register(CONTROL, 32'h0000_0001);
    for (int index = 0; index < 24; index++) begin
      operation = (index % 3 == 2) ? OP_CHECK_REMAP : ((index % 3 == 1) ? OP_CHECK_PASS : OP_INSERT);
      descriptor = host::random_descriptor(operation, 1'(index % 2), 1'b0, 1 + (index / 2) % 2);
      paired = host::new_job(descriptor, -1, (index * 7 + 19) % 32);
      paired.pinned_engine = 0;
      queue_job(paired);
    end
    run_jobs(20000.0);
    write_register(CONTROL, 32'h0000_00FF);
    wait_idle(5000.0);

    // Source offset 16 with the header port held after the first read, which then completes alone
    for (int variant = 0; variant < 2; variant++) begin
      job_record job;
      fabric_plain(20, 60);
      job = host::new_job(host::random_descriptor(variant ? OP_CHECK_PASS : OP_INSERT, 1'(variant), 1'b0, 4), 16, -1,
                          0, -1);
      header_hold_address = job.source_address;
      header_hold_cycles = 400;
      queue_job(job);
      run_jobs(10000.0);
      wait_idle(5000.0);
    end
  endtask

  // REORDERED AND SPLIT COMPLETIONS

  task automatic test_reorder();
    job_record job;

    // Splits at any byte, completions of many tags interleaved, ready stalls
    fabric_rough(10, 200, 60, 1'b1, 20, 15, 30, 30);
    split_continue_percent = 30;
    for (int index = 0; index < 32; index++)
      queue_job(host::random_job(12, 3));
    run_jobs(40000.0);
    wait_idle(5000.0);

    // A beat split inside, its rest delayed behind other tags or sent in the next cycle, and one-beat reads
    // answered at once while the drain waits on them
    fabric_rough(1, 80, 90, 1'b1, 60, 0, 0, 0);
    split_continue_percent = 50;
    for (int index = 0; index < 12; index++)
      queue_job(host::random_job(16, 3));
    for (int index = 0; index < 12; index++) begin
      job = host::new_job(host::random_descriptor(2'(index % 4), 1'(index / 4 % 2), 1'b0, 3), 8 + (index % 3) * 8, -1,
                          512 * random_between(1, 7) - 32);
      queue_job(job);
    end
    run_jobs(40000.0);
    split_continue_percent = 0;
  endtask

  // HEADER ORDER AT AN IN-ORDER FABRIC

  // The fabric holds every header behind a write header until that burst's payload is in, as a PCIe fabric
  // keeps reads behind posted writes, so a write header sent ahead of a read its payload needs hangs the block
  task automatic test_header_order();
    job_record job;
    ordered_switch();

    fabric_rough(20, 120, 20, 1'b0, 4, 0, 20, 30);
    in_order = 1'b1;
    $display("fabric: in order, headers held behind each write header until its payload is complete");

    // 4 KB inserts needing eight 512-byte reads, with the header port held after the first and after the fourth
    for (int variant = 0; variant < 2; variant++) begin
      job = host::new_job(host::random_descriptor(OP_INSERT, 1'b0, 1'b0, 8), 0, 0, 0, 0);
      header_hold_address = job.source_address + 64'(variant ? 1536 : 0);
      header_hold_cycles = 300;
      queue_job(job);
      run_jobs(20000.0);
      wait_idle(5000.0);
    end

    // Check operations whose bursts end inside a sector's last data beat, with its PI in the next read
    for (int variant = 0; variant < 3; variant++) begin
      job = host::new_job(host::random_descriptor(2'(variant + 1), 1'(variant == 2), 1'b1, 4), 0, 0, 0, 0);
      header_hold_address = job.source_address + 64'd3584;
      header_hold_cycles = 200;
      queue_job(job);
      run_jobs(20000.0);
      wait_idle(5000.0);
    end

    // Mixed traffic on every engine
    fabric_rough(20, 120, 20, 1'b0, 4, 0, 30, 40);
    in_order = 1'b1;
    for (int index = 0; index < 24; index++)
      queue_job(host::random_job(16, 3));
    run_jobs(60000.0);
    in_order = 1'b0;
    wait_idle(5000.0);

    arbitration_order();
  endtask

  // With fab_hdr_ready high in one cycle of eight at random every engine keeps headers waiting, so round robin
  // shows each engine once in every run of as many headers as there are engines
  task automatic arbitration_order();
    realtime deadline;
    bit      started;
    int      seen [ENGINES];
    fabric_plain(100, 150);
    header_stall_percent = 88;
    $display("fabric: fab_hdr_ready low %0d%%, every engine with headers waiting", header_stall_percent);
    for (int index = 0; index < ENGINES; index++)
      queue_job(host::new_job(host::random_descriptor(OP_INSERT, 1'b0, 1'b0, 64)));
    fork
      run_jobs(40000.0);
      begin
        deadline = $realtime + 10000.0;
        started = 1'b0;
        while (!started && $realtime < deadline) begin
          @(posedge core_clk);
          started = host::unfinished() == ENGINES;
          foreach (jobs[index])
            if (jobs[index].engine < 0)
              started = 1'b0;
        end
        if (!started)
          fail("the engines did not all start under a slow header port");
        header_engines.delete();
        record_headers = 1'b1;
        while (header_engines.size() < 16 * ENGINES && $realtime < deadline)
          @(posedge core_clk);
        record_headers = 1'b0;
        header_stall_percent = 0;
      end
    join
    for (int first = 2 * ENGINES; first + ENGINES <= header_engines.size(); first++) begin
      foreach (seen[engine])
        seen[engine] = 0;
      for (int index = first; index < first + ENGINES; index++)
        seen[header_engines[index]]++;
      foreach (seen[engine]) begin
        if (seen[engine] != 1) begin
          fail($sformatf("headers %0d to %0d at a saturated header port come from engines %p, each engine once expected",
                         first, first + ENGINES - 1, header_engines[first:first + ENGINES - 1]));
          return;
        end
      end
    end
  endtask

  // LINK STALL

  // Every engine's write link and the header port are held while payload flows. The header port goes first, so that
  // the reads issued into ring space that the drain frees fill the header path, then the write links, whose stages
  // fill from the beats already on their way. Both are released together once every engine has stopped on its
  // credits.
  localparam int WRITE_STAGE_BEATS = 5;    // four FIFO entries and the output register
  localparam int HEADER_LEAD_CYCLES = 100;
  localparam int STALL_CYCLES = 100;

  int port_beats [ENGINES];                // payload beats taken at each write port
  bit stall_watching = 1'b0;
  int stall_streak [ENGINES];              // beats taken back to back from the first take after the release
  bit stall_started [ENGINES];
  bit stall_broken [ENGINES];

  always @(posedge core_clk) begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (fab_wr_valid[engine] && fab_wr_ready[engine]) begin
        port_beats[engine]++;
        if (stall_watching && !stall_broken[engine]) begin
          stall_streak[engine]++;
          stall_started[engine] = 1'b1;
        end
      end else if (stall_watching && stall_started[engine]) begin
        stall_broken[engine] = 1'b1;
      end
    end
  end

  function automatic int fewest_port_beats();
    int fewest;
    fewest = port_beats[0];
    foreach (port_beats[engine])
      if (port_beats[engine] < fewest)
        fewest = port_beats[engine];
    return fewest;
  endfunction

  task automatic test_link_stall();
    bit      probed;
    realtime deadline;
    probed = $test$plusargs("link_probe");
    if (probed && !link_probe_present)
      fail("+link_probe asks for the probe on the engines' link pins, which this build does not hold");
    if (!probed)
      $display("link stall: the engines' link pins are not probed in this build, so the stage occupancy is not judged");
    fabric_plain(20, 40);
    foreach (port_beats[engine])
      port_beats[engine] = 0;
    link_probing = 1'b1;

    // One long insert an engine, with its destination on a 4 KB boundary, so that every burst but the last has 128
    // beats and no engine waits on a burst's header during the stall
    for (int engine = 0; engine < ENGINES; engine++)
      queue_job(host::new_job(host::random_descriptor(OP_INSERT, 1'b0, 1'b0, 128), -1, -1, -1, 0));
    service_enabled = 1'b1;
    deadline = $realtime + 10000.0;
    while (fewest_port_beats() < 64 && $realtime < deadline)
      @(posedge core_clk);
    if (fewest_port_beats() < 64)
      fail("link stall: the engines did not all move payload before the stall");

    $display("link stall: fab_hdr_ready low at %0.1f ns, every fab_wr_ready low %0d cycles later, then both for %0d cycles",
             $realtime, HEADER_LEAD_CYCLES, STALL_CYCLES);
    header_port_held = 1'b1;
    repeat (HEADER_LEAD_CYCLES) @(posedge core_clk);
    write_links_held = 1'b1;
    repeat (STALL_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    if (fab_wr_valid != ALL_ENGINES || !fab_hdr_valid)
      fail($sformatf("link stall: fab_wr_valid %b and fab_hdr_valid %b with every link held, a beat and a header waiting expected",
                     fab_wr_valid, fab_hdr_valid));

    // The probe judges every stage at the next edge
    link_stall_judged = 0;
    link_stall_path_headers = 0;
    link_stall_judging = 1'b1;
    repeat (2) @(posedge core_clk);
    link_stall_judging = 1'b0;
    if (probed) begin
      $display("link stall: %0d headers between the engines' pins and fab_hdr_", link_stall_path_headers);
      if (link_stall_judged != ENGINES)
        fail($sformatf("link stall: %0d of %0d engines had full write and header stages and had stopped sending",
                       link_stall_judged, ENGINES));
    end

    foreach (stall_streak[engine]) begin
      stall_streak[engine] = 0;
      stall_started[engine] = 1'b0;
      stall_broken[engine] = 1'b0;
    end
    stall_watching = 1'b1;
    header_port_held = 1'b0;
    write_links_held = 1'b0;
    repeat (40) @(posedge core_clk);
    stall_watching = 1'b0;
    for (int engine = 0; engine < ENGINES; engine++)
      $display("link stall: engine %0d moved %0d beats back to back from its first take after the release", engine,
               stall_streak[engine]);
    foreach (stall_streak[engine])
      if (stall_streak[engine] < WRITE_STAGE_BEATS)
        fail($sformatf("link stall: engine %0d moved %0d beats back to back after the release, the %0d that waited expected",
                       engine, stall_streak[engine], WRITE_STAGE_BEATS));

    run_jobs(20000.0);
    wait_idle(5000.0);
    link_probe_closed = 0;
    link_probing = 1'b0;
    repeat (2) @(posedge core_clk);
    if (probed && link_probe_closed != ENGINES)
      fail($sformatf("link stall: the probe closed the links of %0d of %0d engines", link_probe_closed, ENGINES));

    write_tails();
  endtask

  // WRITE TAILS

  // Engine 5 alone with one check and strip of one sector with 16-byte PI, 512 destination bytes in 17 beats. The
  // switch answers the reads at once and then holds the last 1 to 5 write beats, or takes every beat and holds the
  // write header. Neither the status nor the busy bit may come out while it does.
  localparam longint unsigned TAIL_SOURCE = 64'h0000_6A0B_6140_CEE8;
  localparam longint unsigned TAIL_DESTINATION = 64'h0000_D09C_283C_FD73;
  localparam int              TAIL_BEATS = 17;
  localparam int              TAIL_WAIT_CYCLES = 200;

  task automatic tail_held(input int held_beats, input int variant);
    job_record   job;
    logic [31:0] word;
    realtime     deadline;
    int          beats_before;
    string       held;
    job = host::new_job(host::random_descriptor(OP_CHECK_STRIP, 1'b1, 1'b0, 1), -1, -1, -1, -1,
                        TAIL_SOURCE + 64'(variant) * 64'h1_0000_0000,
                        TAIL_DESTINATION + 64'(variant) * 64'h1_0000_0000);
    job.pinned_engine = 5;
    host::expect_result(job);
    held = held_beats > 0 ? $sformatf("the last %0d of %0d write beats held at fab_wr_", held_beats, TAIL_BEATS) :
                            "the write header held at fab_hdr_";

    // Two reads, then the write header
    beats_before = port_beats[5];
    if (held_beats > 0)
      write_beat_budget[5] = TAIL_BEATS - held_beats;
    else
      header_budget = 2;
    if (variant == 0)
      next_id = 200;
    post_job(job);
    deadline = $realtime + 5000.0;
    while ($realtime < deadline &&
           (held_beats > 0 ? port_beats[5] - beats_before < TAIL_BEATS - held_beats :
                             port_beats[5] - beats_before < TAIL_BEATS || !(fab_hdr_valid && fab_hdr_write)))
      @(posedge core_clk);
    if ($realtime >= deadline)
      fail($sformatf("write tail: %0s did not reach the stall with %0s", job.name(), held));
    repeat (TAIL_WAIT_CYCLES) @(posedge core_clk);

    read_register(STATUS_POP, word);
    if (word[31]) begin
      fail($sformatf("write tail: STATUS_POP returned %h %0d cycles into a stall with %0s", word, TAIL_WAIT_CYCLES,
                     held));
      void'(host::take_status(int'(word[26:24]), word[18:16], word[7:0], access_time));
    end
    read_register(STATUS, word);
    if (!word[13])
      fail($sformatf("write tail: STATUS reads %h, engine 5 not busy, with %0s", word, held));

    write_beat_budget[5] = -1;
    header_budget = -1;
    run_jobs(10000.0);
    wait_idle(5000.0);
  endtask

  // Software stops the block as the integration notes describe and then resets the core, with the switch stalling
  // fab_wr_ready and fab_hdr_ready for long stretches. Once STATUS has read idle twice nothing of a descriptor may
  // still be on the links, since the core reset would withdraw it.
  task automatic stop_engines(input int rounds);
    job_record   batch [$];
    job_record   job;
    logic [31:0] word;
    realtime     deadline;
    bit          popped;
    bit          idle_once;
    string       left;
    fabric_plain(10, 60);
    long_stall_percent = 1;
    $display("fabric: long stalls of %0d to %0d cycles on every write link and the header port", long_stall_minimum,
             long_stall_maximum);
    for (int round = 0; round < rounds; round++) begin
      batch.delete();
      for (int index = 0; index < 10; index++) begin
        job = host::random_job(6, 1);
        queue_job(job);
        batch.push_back(job);
      end

      // Stop posting, then pop until two reads of STATUS at least four cycles apart show the block idle
      service_enabled = 1'b1;
      while (pending.size() > 0)
        @(posedge mgmt_clk);
      pause_service();
      idle_once = 1'b0;
      deadline = $realtime + 40000.0;
      forever begin
        read_register(STATUS, word);
        for (int index = 0; index < int'(word[28:24]); index++)
          pop_status(popped);
        if (word[13:8] == 0 && word[20:16] == 5'd4 && word[28:24] == 0) begin
          if (idle_once)
            break;
          idle_once = 1'b1;
          repeat (4) @(posedge mgmt_clk);
        end else begin
          idle_once = 1'b0;
        end
        if ($realtime > deadline) begin
          fail($sformatf("stopping the engines: STATUS reads %h after %0.0f ns", word, 40000.0));
          break;
        end
      end

      if (fab_hdr_valid || fab_wr_valid != '0 || !fabric_quiet)
        fail($sformatf("stopping the engines: STATUS read idle twice with fab_hdr_valid %b (%0s header at %h), fab_wr_valid %b, fabric %0s",
                       fab_hdr_valid, fab_hdr_write ? "write" : "read", fab_hdr_address, fab_wr_valid,
                       fabric_quiet ? "quiet" : "holding a burst or read"));
      foreach (batch[index]) begin
        left = host::tail_left(batch[index]);
        if (!batch[index].status_seen)
          fail($sformatf("stopping the engines: STATUS read idle twice without the status of %0s", batch[index].name()));
        else if (left != "")
          fail($sformatf("stopping the engines: STATUS read idle twice while %0s has %0s", batch[index].name(), left));
      end
      $display("stopping the engines: round %0d stopped at %0.1f ns, core reset", round, $realtime);
      reset_pulse(1'b1, 1'b0, RESET_LENGTH);
      check_reset_seen("core reset after stopping the engines");
      settle_after_reset(20000.0);
    end
    long_stall_percent = 0;
  endtask

  task automatic write_tails();
    fabric_plain(4, 12);
    write_register(CONTROL, 32'h0000_0020);
    tail_held(3, 0);
    for (int held_beats = 1; held_beats <= 5; held_beats++)
      if (held_beats != 3)
        tail_held(held_beats, held_beats);
    tail_held(0, 6);
    write_register(CONTROL, 32'(ALL_ENGINES));
    stop_engines(3);
  endtask

  // ORDERED SWITCH

  // A check operation whose burst ends in a sector's last data beat or in its PI, where that PI ends 1 to 31 bytes
  // before a 512-byte read boundary. The burst needs no byte of the read that starts at that boundary.
  function automatic job_record boundary_job(logic [1:0] operation, bit nvme, bit large_sectors);
    descriptor_t     descriptor;
    int              size;
    int              pi;
    int              source_stride;
    int              destination_stride;
    int              sector;
    int              shortfall;
    int              finish;
    longint unsigned source;
    longint unsigned destination;
    size = large_sectors ? 4096 : 512;
    pi = nvme ? 16 : 8;
    source_stride = size + pi;
    destination_stride = operation == OP_CHECK_STRIP ? size : size + pi;
    sector = large_sectors ? random_between(0, 2) : random_between(1, 8);
    shortfall = random_between(1, 31);
    descriptor = host::random_descriptor(operation, nvme, large_sectors,
                                         sector + 1 + random_between(1, large_sectors ? 1 : 4));
    if (operation == OP_CHECK_STRIP || chance(50))
      finish = sector * destination_stride + size - random_between(0, 31);
    else
      finish = sector * destination_stride + size + random_between(1, pi);

    // The PI's end lands shortfall bytes below a 512-byte boundary, and the burst's end on a 4 KB boundary
    source = (next_source_address + 64'hFFF) & ~64'hFFF;
    source += 64'(((-((sector + 1) * source_stride + shortfall)) % 512 + 512) % 512) + 64'(512 * random_between(0, 7));
    destination = (next_destination_address + 64'(finish) + 64'hFFF) & ~64'hFFF;
    destination -= 64'(finish);
    return host::new_job(descriptor, -1, -1, -1, -1, source, destination);
  endfunction

  // Engine 2 alone with a check and remap of 27 sectors, whose second burst ends with sector 8's PI 2 bytes
  // below a 512-byte source boundary, twice, so that it starts from two places in the ring
  task automatic ordered_phase(input int variant, input int placements);
    job_record job;
    write_register(CONTROL, 32'h0000_0004);
    for (int copy = 0; copy < 2; copy++) begin
      job = host::new_job(host::random_descriptor(OP_CHECK_REMAP, 1'b1, 1'b0, 27), -1, -1, -1, -1,
                          64'h0000_87F6_AE4D_ED6E + 64'(2 * variant + copy) * 64'h1_0000_0000,
                          64'hAFFB_9570_1AFD_ED70 + 64'(2 * variant + copy) * 64'h1_0000_0000);
      job.pinned_engine = 2;
      queue_job(job);
      run_jobs(20000.0);
    end
    write_register(CONTROL, 32'(ALL_ENGINES));
    wait_idle(5000.0);
    for (int index = 0; index < placements; index++)
      queue_job(boundary_job(2'(1 + index % 3), 1'((index / 3) % 2), index % 4 == 3));
    run_jobs(40000.0);
    wait_idle(5000.0);
  endtask

  task automatic ordered_switch();
    fabric_plain(2, 18);
    pcie_order = 1'b1;
    $display("fabric: PCIe order, no completion for a read taken after a write header until that burst is in");
    ordered_phase(0, 16);
    pcie_order = 1'b0;
    write_header_hold = 1'b1;
    $display("fabric: each write header held at fab_hdr_ until its payload is in");
    ordered_phase(1, 16);
    write_header_hold = 1'b0;
  endtask

  // ERRORS

  task automatic test_errors();
    job_record job;
    job_record follower;
    int        sector;

    fabric_rough(10, 80, 20, 1'b0, 4, 0, 10, 10);

    // Error completions: at the first byte of an unaligned source, so every beat of the read is marked
    job = host::new_job(host::random_descriptor(OP_INSERT, 1'b0, 1'b0, 6), 11);
    job.poison = 0;
    queue_job(job);

    // inside the third read, at a beat boundary
    job = host::new_job(host::random_descriptor(OP_CHECK_STRIP, 1'b1, 1'b0, 6));
    job.poison = host::aligned_offset(job, 2 * 512 + 200);
    queue_job(job);

    // as the first message of a 512-byte read, inside the second 4096-byte sector
    job = host::new_job(host::random_descriptor(OP_CHECK_PASS, 1'b0, 1'b1, 2), 0, -1, 0);
    job.poison = 4112 + 496;
    queue_job(job);

    // in the PI of sector 2, after its data has arrived
    job = host::new_job(host::random_descriptor(OP_CHECK_REMAP, 1'b1, 1'b0, 5), 24);
    job.poison = 2 * 528 + 512 + 8;
    queue_job(job);

    // in the last read of an insert
    job = host::new_job(host::random_descriptor(OP_INSERT, 1'b1, 1'b1, 3));
    job.poison = host::aligned_offset(job, 3 * 4096 - 100);
    queue_job(job);

    // exactly at a sector boundary, so the sector before it completes with its PI
    job = host::new_job(host::random_descriptor(OP_INSERT, 1'b0, 1'b0, 5), 0, -1, 0);
    job.poison = 3 * 512;
    queue_job(job);

    // at the last data beat of a check operation's sector
    job = host::new_job(host::random_descriptor(OP_CHECK_PASS, 1'b1, 1'b0, 3), 0, -1, 0);
    job.poison = 528 + 480;
    queue_job(job);

    // PI check failures of every kind on each format and check operation
    for (int operation = 1; operation < 4; operation++) begin
      for (int nvme = 0; nvme < 2; nvme++) begin
        for (int check = 0; check < 3; check++) begin
          job = host::new_job(host::random_descriptor(2'(operation), 1'(nvme), 1'(check == 1 && operation == 2), 6));
          sector = random_between(0, job.descriptor.sector_count - 1);
          host::corrupt(job, sector, check);
          queue_job(job);
          queue_job(host::random_job(8, 2));
        end
      end
    end

    // Guard before application tag before reference tag
    job = host::new_job(host::random_descriptor(OP_CHECK_STRIP, 1'b1, 1'b0, 4));
    host::corrupt(job, 2, 1);
    host::corrupt(job, 2, 0);
    host::corrupt(job, 3, 2);
    queue_job(job);
    job = host::new_job(host::random_descriptor(OP_CHECK_PASS, 1'b0, 1'b0, 4));
    host::corrupt(job, 1, 2);
    host::corrupt(job, 1, 1);
    queue_job(job);
    job = host::new_job(host::random_descriptor(OP_CHECK_REMAP, 1'b0, 1'b0, 3));
    host::corrupt(job, 0, 2);
    queue_job(job);
    run_jobs(40000.0);
    wait_idle(5000.0);

    // An error completion in the middle of a beat, after part of the beat has arrived
    fabric_rough(10, 80, 30, 1'b1, 4, 0, 10, 10);
    job = host::new_job(host::random_descriptor(OP_CHECK_STRIP, 1'b0, 1'b0, 4));
    job.poison = 700 + random_between(1, 30);
    queue_job(job);
    job = host::new_job(host::random_descriptor(OP_INSERT, 1'b1, 1'b0, 4));
    job.poison = 1300 + random_between(1, 30);
    queue_job(job);
    run_jobs(20000.0);
    wait_idle(5000.0);

    // Error on a descriptor's last outstanding read while the next descriptor's first read has fully arrived,
    // both on engine 2
    fabric_plain(10, 30);
    write_register(CONTROL, 32'h0000_0004);
    job = host::new_job(host::random_descriptor(OP_CHECK_PASS, 1'b0, 1'b0, 4), 0, -1, 0);
    job.poison = 4 * 520 - 40;
    job.poison_delay = 400;
    job.pinned_engine = 2;
    queue_job(job);
    follower = host::random_job(6, 1);
    follower.pinned_engine = 2;
    queue_job(follower);
    run_jobs(20000.0);
    write_register(CONTROL, 32'h0000_00FF);
    wait_idle(5000.0);

    // Error while the drain entry queue is full, on engine 3. The drain waits on a late read of the first
    // descriptor, whose last read is one beat. The next descriptor's first read is one beat too, and its full
    // reads fill the ring behind them, so sixteen entries wait behind the drain's head when its third read fails
    // and the end marker waits for room.
    write_register(CONTROL, 32'h0000_0008);
    job = host::new_job(host::random_descriptor(OP_INSERT, 1'b0, 1'b0, 2), 0, -1, 32);
    job.late = 480;
    job.late_delay = 800;
    job.pinned_engine = 3;
    queue_job(job);
    follower = host::new_job(host::random_descriptor(OP_INSERT, 1'b0, 1'b0, 32), 0, -1, 480);
    follower.poison = 32 + 2 * 512 + 64;
    follower.poison_delay = 300;
    follower.pinned_engine = 3;
    queue_job(follower);
    job = host::small_job();
    job.pinned_engine = 3;
    queue_job(job);
    run_jobs(20000.0);
    write_register(CONTROL, 32'h0000_00FF);
    wait_idle(5000.0);

    // Aligned 4 KB copy whose first burst ends on a read boundary, at an in-order fabric, with an error on the
    // burst's last read after two of its beats
    fabric_rough(20, 60, 0, 1'b0, 0, 0, 0, 20);
    in_order = 1'b1;
    job = host::new_job(host::random_descriptor(OP_CHECK_PASS, 1'b0, 1'b0, 9), 0, 0, 0, 0);
    job.poison = 3584 + 64;
    queue_job(job);
    run_jobs(20000.0);
    wait_idle(5000.0);
    in_order = 1'b0;

    // Remap of a misdirected sector on one engine: sector 3 expects tag 100h and carries 105h with a good guard,
    // then the engine takes the next descriptor
    write_register(CONTROL, 32'h0000_0020);
    job = host::new_job(host::random_descriptor(OP_CHECK_REMAP, 1'b0, 1'b0, 6));
    job.descriptor.reference_tag = 48'h0000_0000_00FD;
    model::write_source_pi(job.descriptor, job.source);
    model::put_pi(1'b0, job.source, 3 * 520 + 512, model::guard_of(1'b0, job.source, 3 * 520, 512), job.descriptor.application_tag,
           48'h105);
    job.pinned_engine = 5;
    queue_job(job);
    follower = host::random_job(6, 1);
    follower.pinned_engine = 5;
    queue_job(follower);
    run_jobs(20000.0);
    write_register(CONTROL, 32'h0000_00FF);
    wait_idle(5000.0);

    // Errors early in long inserts on engine 0, back to back so that both descriptor slots take one, each with
    // reads still to issue. The middle one has 16384 sectors, a count with bit 14 set that only the stop keeps short.
    write_register(CONTROL, 32'h0000_0001);
    for (int index = 0; index < 3; index++) begin
      job = host::new_job(host::random_descriptor(OP_INSERT, 1'(index % 2), 1'b0, (index == 1) ? 16384 : 24), 0, -1,
                          0);
      job.poison = 600 + index * 512;
      job.pinned_engine = 0;
      queue_job(job);
    end
    run_jobs(20000.0);
    write_register(CONTROL, 32'h0000_00FF);
    wait_idle(5000.0);

    // Error on read tag 11 of a long insert on engine 0, while its reads are still being issued. The engine starts
    // idle with every tag free, and the round trip outlasts twelve reads, so the twelfth read takes tag 11. One
    // descriptor alone, then another, so that each descriptor slot takes the error once.
    fabric_plain(200, 210);
    write_register(CONTROL, 32'h0000_0001);
    for (int index = 0; index < 2; index++) begin
      job = host::new_job(host::random_descriptor(OP_INSERT, 1'b0, 1'b0, 64), 0, -1, 0);
      job.poison = 11 * 512 + 96;
      job.pinned_engine = 0;
      queue_job(job);
      run_jobs(20000.0);
      wait_idle(5000.0);
      if (job.poison_tag != 11)
        fail($sformatf("the poisoned read of %0s took tag %0d, not 11", job.name(), job.poison_tag));
    end

    // Error in the second source beat of an insert that follows another on engine 0. Its second destination beat has
    // the low address bits of the previous descriptor's last beat, 4 GB higher, and the aborted burst must still run
    // to the length in its header.
    fabric_plain(10, 30);
    job = host::new_job(host::random_descriptor(OP_INSERT, 1'b0, 1'b0, 4), -1, 0, -1, 0);
    job.pinned_engine = 0;
    queue_job(job);
    follower = host::new_job(host::random_descriptor(OP_INSERT, 1'b0, 1'b0, 2), 0, -1, -1, -1, 0,
                             job.destination_address + 64'h1_0000_0000 + 64'd2016 + 64'(random_between(1, 31)));
    follower.poison = 40;
    follower.pinned_engine = 0;
    queue_job(follower);
    run_jobs(20000.0);
    wait_idle(5000.0);

    // Guard failure in sector 1025 of a long check and strip on engine 0, where the detail needs bit 10 of the
    // sector index
    job = host::new_job(host::random_descriptor(OP_CHECK_STRIP, 1'b0, 1'b0, 1026));
    host::corrupt(job, 1025, 0);
    job.pinned_engine = 0;
    queue_job(job);
    run_jobs(40000.0);
    wait_idle(5000.0);
    write_register(CONTROL, 32'h0000_00FF);

    test_refusals();
    test_dispatch();
    test_status_backlog();
  endtask

  // Posts into a full queue and of a zero sector count are refused
  task automatic test_refusals();
    logic [31:0] word;
    job_record   job;
    job_record   held [$];

    write_register(CONTROL, 32'h0000_0000);
    read_register(CONTROL, word);
    if (word[7:0] != 8'h00)
      fail($sformatf("CONTROL reads %h after writing 0", word));
    for (int index = 0; index < 6; index++) begin
      job = host::small_job();
      host::expect_result(job);
      post_job(job);
      held.push_back(job);
      read_register(STATUS, word);
      if (word[1])
        fail($sformatf("post %0d into a queue with room was refused", index));
      if (word[20:16] == 0)
        break;
    end
    if (word[20:16] != 0)
      fail($sformatf("the descriptor queue never filled with every engine disabled (STATUS %h)", word));

    job = host::small_job();
    host::expect_result(job);
    post_job(job);
    read_register(STATUS, word);
    if (!word[1])
      fail("a post into a full queue was not refused");
    host::retire_job(job);
    write_register(STATUS, 32'h0000_0002);
    read_register(STATUS, word);
    if (word[1])
      fail("post_refused did not clear on a write of one");
    #(200.0);
    foreach (held[index])
      if (held[index].engine >= 0)
        fail($sformatf("%0s started with every engine disabled", held[index].name()));

    write_register(CONTROL, 32'h0000_00FF);
    run_jobs(10000.0);
    wait_idle(5000.0);

    // A zero sector count
    job = host::small_job();
    host::expect_result(job);
    job.descriptor.sector_count = 0;
    post_job(job);
    read_register(STATUS, word);
    if (!word[1])
      fail("a post with a sector count of 0 was not refused");
    if (word[20:16] != 5'd4)
      fail($sformatf("a refused post took a queue entry (STATUS %h)", word));
    host::retire_job(job);
    write_register(STATUS, 32'h0000_0002);
    #(500.0);
  endtask

  // DISPATCH ORDER

  task automatic start_job(input job_record job, input real limit_ns);
    realtime deadline;
    deadline = $realtime + limit_ns;
    queue_job(job);
    service_enabled = 1'b1;
    while (job.engine < 0 && $realtime < deadline)
      @(posedge core_clk);
    if (job.engine < 0)
      fail($sformatf("%0s did not start", job.name()));
  endtask

  function automatic void check_engine(job_record job, int expected, string rule);
    if (job.engine != expected)
      fail($sformatf("%0s went to engine %0d, engine %0d expected (%0s)", job.name(), job.engine, expected, rule));
  endfunction

  // The round-robin pointer is set by the engine served last, which the enable mask can choose
  task automatic test_dispatch();
    job_record job;
    job_record busy_jobs [2];
    job_record batch [$];
    int        expected;
    fabric_plain(20, 60);
    $display("dispatch: round robin from the last engine served");

    // One at a time, with every engine idle
    write_register(CONTROL, 32'h0000_0004);
    queue_job(host::small_job());
    run_jobs(10000.0);
    write_register(CONTROL, 32'(ALL_ENGINES));
    expected = 2;
    for (int index = 0; index <= ENGINES; index++) begin
      job = host::small_job();
      queue_job(job);
      run_jobs(10000.0);
      expected = (expected + 1) % ENGINES;
      check_engine(job, expected, "every engine idle, so the one after the last served");
    end

    // Engines 1 and 0 busy, in that order, so engine 1 is next in turn but engine 2 is the first idle one
    write_register(CONTROL, 32'h0000_0002);
    busy_jobs[0] = host::new_job(host::random_descriptor(OP_INSERT, 1'b0, 1'b0, 96));
    start_job(busy_jobs[0], 10000.0);
    write_register(CONTROL, 32'h0000_0001);
    busy_jobs[1] = host::new_job(host::random_descriptor(OP_INSERT, 1'b0, 1'b0, 96));
    start_job(busy_jobs[1], 10000.0);
    write_register(CONTROL, 32'(ALL_ENGINES));
    job = host::small_job();
    start_job(job, 10000.0);
    check_engine(job, 2, "idle engines before busy ones with room");
    if (busy_jobs[0].status_seen || busy_jobs[1].status_seen)
      fail("the descriptors meant to keep engines 0 and 1 busy ended too soon");
    run_jobs(20000.0);

    // Twice as many long descriptors as engines, posted together. The first half finds every engine idle and
    // the second every engine busy with room, so both go round in engine order.
    expected = job.engine >= 0 ? job.engine : 2;
    for (int index = 0; index < 2 * ENGINES; index++) begin
      job = host::new_job(host::random_descriptor(OP_INSERT, 1'b0, 1'b0, 96));
      batch.push_back(job);
      queue_job(job);
    end
    run_jobs(40000.0);
    foreach (batch[index])
      check_engine(batch[index], (expected + 1 + index) % ENGINES,
                   index < ENGINES ? "every engine idle" : "every engine busy with room");
    wait_idle(5000.0);
  endtask

  // STATUS QUEUE FULL

  // With nothing popped the status queue fills and the link stages and engines hold statuses back. Popping
  // then frees one entry at a time, and every status must still come out, in each engine's order.
  task automatic test_status_backlog();
    logic [31:0] word;
    job_record   job;
    realtime     deadline;
    pause_service();
    fabric_plain(20, 60);
    for (int index = 0; index < 4 * ENGINES; index++) begin
      job = host::small_job();
      host::expect_result(job);
      deadline = $realtime + 10000.0;
      forever begin
        read_register(STATUS, word);
        if (word[20:16] != 0 || $realtime > deadline)
          break;
      end
      post_job(job);
    end
    deadline = $realtime + 10000.0;
    while (word[28:24] < 8 && $realtime < deadline)
      read_register(STATUS, word);
    #(1000.0);
    read_register(STATUS, word);
    $display("status backlog: %0d descriptors posted, STATUS %h with nothing popped", 4 * ENGINES, word);
    if (word[28:24] != 8)
      fail($sformatf("STATUS shows %0d statuses waiting with %0d descriptors posted and none popped, 8 expected",
                     word[28:24], 4 * ENGINES));
    run_jobs(20000.0);
    wait_idle(5000.0);
  endtask

  // RESETS

  // A reset with engines busy and a status waiting, then a post in the first cycle after it
  task automatic reset_in_traffic(bit core, bit mgmt);
    job_record after;
    real       offset;
    realtime   deadline;
    fabric_rough(10, 120, 30, 1'b1, 10, 5, 20, 20);
    repeat (16)
      queue_job(host::random_job(24, 4));
    service_enabled = 1'b1;
    deadline = $realtime + 20000.0;
    while (finished_jobs < 4 + finished_at_start && $realtime < deadline)
      @(posedge mgmt_clk);
    pause_service();
    wait_for_status_waiting(5000.0);
    after = host::random_job(8, 1);
    host::expect_result(after);
    if (!mgmt) begin
      after.descriptor.id = free_id();
      jobs.push_back(after);
      stage_descriptor(after.descriptor);
    end
    offset = real'(random_between(0, 3999)) / 1000.0;
    #(offset);
    $display("%0s of %0.0f ns at %0.3f ns with %0d descriptors in flight", reset_name(core, mgmt), RESET_LENGTH,
             $realtime, host::unfinished());
    reset_pulse(core, mgmt, RESET_LENGTH);
    if (!mgmt) begin
      write_register(POST, 32'h0000_0001);
      after.posted = 1'b1;
    end else begin
      post_job(after);
    end
    check_reset_seen(reset_name(core, mgmt));
    settle_after_reset(40000.0);
  endtask

  // A reset at a random moment while the register port is busy with posts and pops
  task automatic reset_racing_traffic(bit core, bit mgmt);
    real delay;
    fabric_rough(10, 120, 30, 1'b1, 10, 5, 20, 20);
    repeat (14)
      queue_job(host::random_job(24, 4));
    delay = real'(random_between(600000, 1500000)) / 1000.0;
    fork
      run_jobs(40000.0);
      begin
        #(delay);
        $display("%0s at %0.3f ns while the register port is in use", reset_name(core, mgmt), $realtime);
        reset_pulse(core, mgmt, RESET_LENGTH);
      end
    join
    settle_after_reset(40000.0);
  endtask

  // Resets stepped one core cycle at a time across a descriptor's crossing into the core, or across its
  // status's crossing back. A status is left waiting each time, so every reset must drop it.
  task automatic reset_sweep(bit core, bit mgmt, bit across_status, int steps);
    job_record left;
    job_record job;
    job_record after;
    logic [31:0] word;
    fabric_plain(8, 16);
    $display("%0s stepped across the %0s crossing, %0d steps of one core cycle", reset_name(core, mgmt),
             across_status ? "status" : "descriptor", steps);
    for (int step = 0; step < steps; step++) begin
      left = host::small_job();
      host::expect_result(left);
      post_job(left);
      wait_written(left, 5000.0);
      wait_for_status_waiting(5000.0);

      job = host::small_job();
      host::expect_result(job);
      post_job(job);
      if (across_status) begin
        wait_written(job, 5000.0);
        @(posedge core_clk);
      end
      #(real'(step) * core_period + 0.21);
      reset_pulse(core, mgmt, RESET_LENGTH);
      left.killed = 1'b1;

      read_register(STATUS, word);
      if (!word[0])
        fail($sformatf("reset_seen is clear after a %0s at step %0d dropped a waiting status", reset_name(core, mgmt),
                       step));
      write_register(STATUS, 32'h0000_0001);
      after = host::small_job();
      queue_job(after);
      settle_after_reset(20000.0);
    end
  endtask

  // The register port answers other registers during a long core reset and holds back the core side's
  task automatic long_core_reset();
    job_record   after;
    logic [31:0] word;
    realtime     release_time;
    fabric_rough(10, 60, 0, 1'b0, 0, 0, 10, 10);
    repeat (6)
      queue_job(host::random_job(16, 2));
    service_enabled = 1'b1;
    #(600.0);
    pause_service();
    after = host::small_job();
    host::expect_result(after);
    after.descriptor.id = free_id();
    jobs.push_back(after);
    stage_descriptor(after.descriptor);
    release_time = $realtime + 300.0;
    $display("core reset of 300 ns at %0.3f ns, register accesses during it", $realtime);
    fork
      reset_pulse(1'b1, 1'b0, 300.0);
    join_none
    #(40.0);
    read_register(IDENTITY, word);
    if ($realtime >= release_time)
      fail("IDENTITY was not answered during a core reset");
    if (word != 32'h434F_5059)
      fail($sformatf("IDENTITY reads %h during a core reset", word));
    write_register(CONTROL, 32'h0000_00FF);
    write_register(POST, 32'h0000_0001);
    after.posted = 1'b1;
    if ($realtime < release_time)
      fail("DESC_POST was acknowledged during a core reset");
    check_reset_seen("long core reset");
    settle_after_reset(40000.0);
  endtask

  // A request held through a long management reset is answered only after it, within 8 cycles
  task automatic long_mgmt_reset();
    logic [31:0] word;
    realtime     release_time;
    release_time = $realtime + 200.0;
    $display("management reset of 200 ns at %0.3f ns, a request held through it", $realtime);
    fork
      reset_pulse(1'b0, 1'b1, 200.0);
    join_none
    #(30.0);
    register_access(1'b0, IDENTITY, '0, word, 1'b1);
    if ($realtime < release_time)
      fail("a request was answered during a management reset");
    else if ($realtime > release_time + 9 * MGMT_PERIOD)
      fail($sformatf("a request held through a management reset was answered %0.1f ns after the release",
                     $realtime - release_time));
    if (word != 32'h434F_5059)
      fail($sformatf("IDENTITY reads %h after a management reset", word));
    read_register(CONTROL, word);
    if (word != 32'(ALL_ENGINES))
      fail($sformatf("CONTROL reads %h after a management reset", word));
    check_reset_seen("management reset");
    settle_after_reset(20000.0);
  endtask

  // A reset with the status queue full and more statuses done behind it. A management reset loses only the eight
  // statuses in the queue, so every other descriptor's status must still come, and a core reset loses them all.
  task automatic reset_with_status_queue_full(bit core, bit mgmt);
    logic [31:0] word;
    job_record   job;
    job_record   batch [$];
    realtime     deadline;
    int          returned;
    pause_service();
    fabric_plain(20, 60);

    for (int index = 0; index < 2 * ENGINES; index++) begin
      job = host::small_job();
      host::expect_result(job);
      deadline = $realtime + 10000.0;
      forever begin
        read_register(STATUS, word);
        if (word[20:16] != 0 || $realtime > deadline)
          break;
      end
      post_job(job);
      batch.push_back(job);
    end

    foreach (batch[index])
      wait_written(batch[index], 10000.0);
    #(500.0);
    read_register(STATUS, word);
    $display("%0s with the status queue full: %0d descriptors written, STATUS %h", reset_name(core, mgmt),
             batch.size(), word);
    if (word[28:24] != 8)
      fail($sformatf("STATUS shows %0d statuses waiting with %0d descriptors written and none popped, 8 expected",
                     word[28:24], batch.size()));

    reset_pulse(core, mgmt, RESET_LENGTH);
    check_reset_seen(reset_name(core, mgmt));
    wait_idle(20000.0);
    returned = 0;
    foreach (batch[index])
      if (batch[index].status_seen)
        returned++;
    $display("%0s with the status queue full: %0d of %0d statuses came back", reset_name(core, mgmt), returned,
             batch.size());
    if (!core && returned != batch.size() - 8)
      fail($sformatf("%0d of %0d statuses came back after a management reset with 8 in the full status queue, %0d expected",
                     returned, batch.size(), batch.size() - 8));
    settle_after_reset(20000.0);
  endtask

  // A W1C of reset_seen presented 1 to 8 mgmt_clk cycles after a reset falls, and withheld or held until the reset
  // is over, must leave the reset's report set. A descriptor waits in the queue each time, so the reset drops it.
  task automatic reset_seen_race(bit core, bit mgmt);
    logic [31:0] word;
    logic [31:0] ignored;
    job_record   job;
    pause_service();
    fabric_plain(8, 16);
    for (int delay = 1; delay <= 8; delay++) begin
      write_register(STATUS, 32'h0000_0001);
      read_register(STATUS, word);
      if (word[0])
        fail($sformatf("reset_seen did not clear on a write of one (STATUS %h)", word));
      write_register(CONTROL, 32'h0000_0000);
      job = host::small_job();
      host::expect_result(job);
      post_job(job);
      @(negedge mgmt_clk);
      #(1.1);
      fork
        reset_pulse(core, mgmt, RESET_LENGTH);
        begin
          repeat (delay) @(posedge mgmt_clk);
          register_access(1'b1, STATUS, 32'h0000_0001, ignored, 1'b1);
        end
      join
      read_register(STATUS, word);
      if (!word[0])
        fail($sformatf("reset_seen reads 0 (STATUS %h) after a %0s with a W1C of it presented %0d mgmt_clk cycles after the fall and held until its ack",
                       word, reset_name(core, mgmt), delay));
      write_register(STATUS, 32'h0000_0001);
      write_register(CONTROL, 32'(ALL_ENGINES));
      settle_after_reset(20000.0);
    end
  endtask

  // A read of CONTROL presented after edge 1 of a management reset and held through it
  task automatic held_read_in_mgmt_reset();
    logic [31:0] word;
    pause_service();
    @(posedge mgmt_clk);
    #(1.0);
    $display("management reset at %0.3f ns, a read of CONTROL presented after its edge 1 and held", $realtime);
    fork
      reset_pulse(1'b0, 1'b1, RESET_LENGTH);
      begin
        @(posedge mgmt_clk);
        register_access(1'b0, CONTROL, '0, word, 1'b1);
      end
    join
    if (word != 32'(ALL_ENGINES))
      fail($sformatf("CONTROL reads %h when held through a management reset", word));
    check_reset_seen("management reset with a read held through it");
  endtask

  task automatic test_resets(bit core, bit mgmt);
    finished_at_start = finished_jobs;
    reset_in_traffic(core, mgmt);
    reset_racing_traffic(core, mgmt);
    reset_with_status_queue_full(core, mgmt);
    if (core && !mgmt)
      long_core_reset();
    if (mgmt && !core)
      long_mgmt_reset();
    reset_sweep(core, mgmt, 1'b0, sweep_steps);
    reset_sweep(core, mgmt, 1'b1, sweep_steps);
    if (core && mgmt) begin
      // Overlapping, with either released first
      queue_job(host::random_job(8, 1));
      queue_job(host::random_job(8, 1));
      run_jobs(10000.0);
      fork
        reset_pulse(1'b1, 1'b0, RESET_LENGTH + 6.0);
        begin
          #(5.3);
          reset_pulse(1'b0, 1'b1, RESET_LENGTH);
        end
      join
      settle_after_reset(20000.0);
      queue_job(host::random_job(8, 1));
      run_jobs(10000.0);
    end
    reset_seen_race(core, mgmt);
    if (mgmt)
      held_read_in_mgmt_reset();
  endtask

  // IDLE

  task automatic test_idle();
    logic [11:0] addresses [10];
    logic [31:0] masks [10];
    logic [31:0] values [10];
    logic [31:0] word;
    realtime     start;
    addresses = '{SOURCE_LOW, SOURCE_HIGH, DESTINATION_LOW, DESTINATION_HIGH, SECTORS, DESCRIPTOR_CONTROL,
                  REFERENCE_LOW, REFERENCE_HIGH, REMAP_LOW, REMAP_HIGH};
    masks = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_FFFF, 32'hFFFF_FF0F,
              32'hFFFF_FFFF, 32'h0000_FFFF, 32'hFFFF_FFFF, 32'h0000_FFFF};
    foreach (addresses[index]) begin
      read_register(addresses[index], word);
      if (word != 0)
        fail($sformatf("register %h reads %h after reset, 0 expected", addresses[index], word));
    end
    // Every bit at one and at zero, then random values
    for (int pattern = 0; pattern < 3; pattern++) begin
      foreach (addresses[index]) begin
        values[index] = pattern == 0 ? 32'hFFFF_FFFF : pattern == 1 ? 32'h0000_0000 : random32();
        write_register(addresses[index], values[index]);
      end
      foreach (addresses[index]) begin
        read_register(addresses[index], word);
        if (word != (values[index] & masks[index]))
          fail($sformatf("register %h reads %h after writing %h, unlisted bits read 0", addresses[index], word,
                         values[index]));
      end
    end
    forget_shadow();
    write_register(CONTROL, 32'hFFFF_FF5A);
    read_register(CONTROL, word);
    if (word != 32'(8'h5A & 8'(ALL_ENGINES)))
      fail($sformatf("CONTROL reads %h after writing ffffff5a to %0d engine enables", word, ENGINES));
    write_register(CONTROL, 32'h0000_00FF);
    read_register(IDENTITY | 12'h003, word);
    if (word != 32'h434F_5059)
      fail($sformatf("IDENTITY at byte address 003 reads %h, address bits 1:0 are ignored", word));
    write_register(IDENTITY, random32());
    read_register(IDENTITY, word);
    if (word != 32'h434F_5059)
      fail($sformatf("IDENTITY reads %h after a write", word));
    read_register(POST, word);
    if (word != 0)
      fail($sformatf("DESC_POST reads %h", word));
    write_register(12'h07C, random32());
    read_register(12'h07C, word);
    if (word != 0)
      fail($sformatf("unmapped register 07c reads %h", word));
    write_register(12'hFFC, random32());
    read_register(12'hFFC, word);
    if (word != 0)
      fail($sformatf("unmapped register ffc reads %h", word));
    read_register(STATUS_POP, word);
    if (word != 0)
      fail($sformatf("STATUS_POP reads %h with no status waiting", word));
    read_register(STATUS, word);
    if (word != 32'h0004_0000)
      fail($sformatf("STATUS reads %h with nothing posted", word));

    #(200.0);
    idle_checking = 1'b1;
    start = $realtime;
    #(2000.0);
    idle_checking = 1'b0;
    $display("FIGURE idle_start_ns %0.1f", start);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
  endtask

  bit idle_reported = 1'b0;

  always @(posedge core_clk) begin
    if (idle_checking && (fab_wr_valid != '0 || fab_hdr_valid ||
                          fab_rd_ready != ALL_ENGINES)) begin
      if (!idle_reported)
        fail($sformatf("idle block: fab_wr_valid %b, fab_hdr_valid %b, fab_rd_ready %b", fab_wr_valid, fab_hdr_valid,
                       fab_rd_ready));
      idle_reported = 1'b1;
    end else begin
      idle_reported = 1'b0;
    end
  end

  // SCAN SHIFT

  // The functional clocks stop, test_clk clears the divider with test_mode low, and the pins change with every
  // clock quiet
  task automatic test_shift();
    realtime start;
    int      shift_cycles;
    shift_cycles = 750;
    @(negedge mgmt_clk);
    judging_mgmt = 1'b0;
    judging_core = 1'b0;
    core_clock_running = 1'b0;
    mgmt_clock_running = 1'b0;
    test_clock_running = 1'b1;
    repeat (4) @(posedge test_clk);
    #(0.2);
    test_clock_running = 1'b0;
    #(3.0);
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(3.0);
    test_clock_running = 1'b1;
    start = $realtime;
    for (int shift = 0; shift < shift_cycles; shift++) begin
      repeat (4) @(posedge test_clk);
      #(0.3);
      for (int bit_index = 0; bit_index < SCAN_PORTS; bit_index++)
        scan_in[bit_index] = random32() >= 32'h8000_0000;
      if (shift > shift_cycles - 100 &&
          ($isunknown(fab_wr_valid) || $isunknown(fab_hdr_valid) || $isunknown(fab_rd_ready) || $isunknown(reg_ack)))
        fail("unknown control output after the chains were filled");
    end
    $display("scan shift: %0d shift cycles of 5 ns from test_clk %0.2f ns, random scan_in on %0d ports", shift_cycles,
             TEST_PERIOD, SCAN_PORTS);
    $display("FIGURE shift_start_ns %0.1f", start);
    $display("FIGURE shift_end_ns %0.1f", $realtime);
    test_clock_running = 1'b0;
  endtask

  // RUN

  function automatic real test_limit_ns();
    case (test_name)
      "workload": return 40000.0;
      "operations": return 120000.0;
      "alignment": return 60000.0;
      "reorder": return 120000.0;
      "errors": return 100000.0;
      "header_order": return 120000.0;
      "core_reset", "mgmt_reset", "resets_together": return 200000.0;
      "idle": return 20000.0;
      "shift": return 20000.0;
      "link_stall": return 60000.0;
      default: return 1000.0;
    endcase
  endfunction

  task automatic run_test();
    power_up();
    first_contact();
    case (test_name)
      "workload": test_workload();
      "operations": test_operations();
      "alignment": test_alignment();
      "reorder": test_reorder();
      "errors": test_errors();
      "header_order": test_header_order();
      "core_reset": test_resets(1'b1, 1'b0);
      "mgmt_reset": test_resets(1'b0, 1'b1);
      "resets_together": test_resets(1'b1, 1'b1);
      "idle": test_idle();
      "shift": test_shift();
      "link_stall": test_link_stall();
      default: fail($sformatf("no test named %0s", test_name));
    endcase
    if (test_name != "shift")
      final_checks();
  endtask

  task automatic final_checks();
    wait_idle(20000.0);
    #(200.0);
    host::resolve_uncertain();
    host::drop_killed();
    foreach (jobs[index])
      fail($sformatf("%0s never finished (status %0s, %0d of %0d required bytes written)", jobs[index].name(),
                     jobs[index].status_seen ? "seen" : "not seen", jobs[index].must_written, jobs[index].must_total));
    if (pending.size() != 0)
      fail($sformatf("%0d descriptors were never posted", pending.size()));
    if (!fabric_quiet)
      fail("the fabric still holds reads, write headers or payload at the end");
    $display("%0d descriptors checked", finished_jobs);
  endtask

  // MAIN

  initial begin : watchdog
    real limit_ns;
    wait (arguments_read);
    limit_ns = test_limit_ns();
    #(limit_ns);
    fail($sformatf("watchdog: test %0s still running after %0.0f ns", test_name, limit_ns));
    host::describe_unfinished();
    $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

  initial begin : main
    // The design's own assertions judge nothing until its reset has acted on a random start state
    $assertoff;
    core_rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    forget_shadow();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("round_trip=%d", workload_round_trip))
      workload_round_trip = 150;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.8888;
    seed_random(seed);
    arguments_read = 1'b1;
    $display("test %0s, seed %0d, core clock %0.4f ns, management clock %0.1f ns", test_name, seed, core_period,
             MGMT_PERIOD);

    if (model::self_check_errors() != 0)
      fail("the reference CRCs miss their check values");

    run_test();

    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
