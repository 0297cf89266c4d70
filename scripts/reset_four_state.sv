module reset_four_state;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int          ENGINES = 6;
  localparam int          SCAN_PORTS = 179;
  localparam real         CORE_PERIOD = 0.8888;
  localparam real         MGMT_PERIOD = 4.0;
  localparam real         RESET_LENGTH = 16.0;       // minimum length of either reset
  localparam real         SETTLE = 600.0;            // after each reset, before the next
  localparam logic [31:0] IDENTITY_VALUE = 32'h434F5059;
  localparam int          ACK_TIMEOUT = 50;          // mgmt cycles

  logic core_clk = 1'b0;
  logic mgmt_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic mgmt_rst_n = 1'b0;

  // Inputs that the interface leaves undefined while their valid or request is low are driven unknown, so that
  // they cannot hide an unknown control output.
  logic [ENGINES-1:0]     fab_rd_valid = '0;
  logic [ENGINES*256-1:0] fab_rd_data = 'x;
  logic [ENGINES*32-1:0]  fab_rd_be = 'x;
  logic [ENGINES*5-1:0]   fab_rd_tag = 'x;
  logic [ENGINES-1:0]     fab_rd_last = 'x;
  logic [ENGINES-1:0]     fab_rd_error = 'x;
  logic [ENGINES-1:0]     fab_wr_ready = '1;
  logic                   fab_hdr_ready = 1'b1;
  logic                   reg_req = 1'b0;
  logic                   reg_write = 1'bx;
  logic [11:0]            reg_addr = 'x;
  logic [31:0]            reg_wdata = 'x;

  // CONTROL OUTPUTS
  wire [ENGINES-1:0]      fab_rd_ready;
  wire [ENGINES-1:0]      fab_wr_valid;
  wire [ENGINES-1:0]      fab_wr_last;
  wire                    fab_hdr_valid;
  wire                    fab_hdr_write;
  wire [2:0]              fab_hdr_engine;
  wire                    reg_ack;

  wire [ENGINES*256-1:0]  fab_wr_data;
  wire [ENGINES*32-1:0]   fab_wr_be;
  wire [4:0]              fab_hdr_tag;
  wire [63:0]             fab_hdr_address;
  wire [12:0]             fab_hdr_length;
  wire [31:0]             reg_rdata;
  wire [SCAN_PORTS-1:0]   scan_out;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(MGMT_PERIOD / 2) mgmt_clk = ~mgmt_clk;

  // Functional mode with test_clk held low, so that the shift clock divider stays unknown behind its muxes.
  copy_top dut (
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
    .reg_rdata       (reg_rdata),
    .core_clk        (core_clk),
    .mgmt_clk        (mgmt_clk),
    .test_clk        (1'b0),
    .core_rst_n      (core_rst_n),
    .mgmt_rst_n      (mgmt_rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         ({SCAN_PORTS{1'bx}}),
    .scan_out        (scan_out)
  );

  // CHECKS
  // From the end of the first reset on, every control output is sampled at each falling edge of both clocks. The
  // qualifiers of a transfer count only while its valid is high.
  bit checking = 1'b0;
  int samples = 0;
  int unknown_samples = 0;
  int failures = 0;

  task automatic sample(string clock_name);
    string found;

    found = "";
    for (int e = 0; e < ENGINES; e++) begin
      if ($isunknown(fab_rd_ready[e])) found = {found, $sformatf(" fab_rd_ready[%0d]", e)};
      if ($isunknown(fab_wr_valid[e])) found = {found, $sformatf(" fab_wr_valid[%0d]", e)};
      if (fab_wr_valid[e] === 1'b1 && $isunknown(fab_wr_last[e])) found = {found, $sformatf(" fab_wr_last[%0d]", e)};
    end
    if ($isunknown(fab_hdr_valid)) found = {found, " fab_hdr_valid"};
    if (fab_hdr_valid === 1'b1 && $isunknown({fab_hdr_write, fab_hdr_engine})) found = {found, " fab_hdr_write/engine"};
    if ($isunknown(reg_ack)) found = {found, " reg_ack"};
    samples++;
    if (found != "") begin
      unknown_samples++;
      if (unknown_samples <= 10) begin
        $display("%t, %s falling edge: unknown%s", $realtime, clock_name, found);
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) sample("core_clk");
  end

  always @(negedge mgmt_clk) begin
    if (checking) sample("mgmt_clk");
  end

  // STIMULUS
  task automatic read_identity(string after);
    int cycles;

    @(posedge mgmt_clk);
    #0.5;
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = 12'h000;
    cycles = 0;
    do begin
      @(posedge mgmt_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < ACK_TIMEOUT);
    if (reg_ack !== 1'b1) begin
      $display("no ack for IDENTITY after %s", after);
      failures++;
    end else if (reg_rdata !== IDENTITY_VALUE) begin
      $display("IDENTITY read %h after %s", reg_rdata, after);
      failures++;
    end
    #0.5;
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 'x;
  endtask

  task automatic pulse(bit core, bit mgmt, real offset, string name);
    #(offset);
    if (core) core_rst_n = 1'b0;
    if (mgmt) mgmt_rst_n = 1'b0;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    mgmt_rst_n = 1'b1;
    $display("%t: %s released", $realtime, name);
    #(SETTLE);
    read_identity(name);
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 10);

    // Power-up: both resets from the first instant, flops unknown
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    mgmt_rst_n = 1'b1;
    checking = 1'b1;
    $display("%t: power-up reset released", $realtime);
    #(SETTLE);
    read_identity("power-up reset");

    // Each reset alone and both together, released at different clock phases
    pulse(1'b1, 1'b0, 3.3, "core reset");
    pulse(1'b0, 1'b1, 7.1, "management reset");
    pulse(1'b1, 1'b1, 1.7, "both resets");

    $display("%0d samples, %0d with an unknown control output, %0d failed register reads", samples, unknown_samples,
             failures);
    if (unknown_samples == 0 && failures == 0 && samples > 0) begin
      $display("RESET FOUR STATE PASS");
    end else begin
      $display("RESET FOUR STATE FAIL");
    end
    $finish;
  end

endmodule
