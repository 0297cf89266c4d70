module scan_shift;

  timeunit 1ns;
  timeprecision 1ps;

  parameter bit TOP = 1'b0;               // copy_top with its partitions, else copy_engine alone
  parameter int PORTS = 24;
  parameter int FIRST_SHIFT_EDGE = 3;     // test_clk rising edge after test_mode rises that first raises shift_clk_0

  localparam real TEST_PERIOD = 1.25;
  localparam int  PHASES = 4;
  localparam int  MAX_LENGTH = 1000;
  localparam int  REPORTED = 10;

  logic             test_clk = 1'b0;
  logic             shift_clk = 1'b0;     // the partition's clk when it runs alone
  logic             reset_n = 1'b0;
  logic             test_mode = 1'b0;
  logic             scan_en = 1'b0;
  logic [PORTS-1:0] scan_in = '0;
  wire  [PORTS-1:0] scan_out;

  int length [PORTS];
  bit inverting [PORTS];
  int phase [PORTS];
  bit pattern [PORTS][2*MAX_LENGTH+1];

  int shifts;
  int compared = 0;
  int mismatches = 0;
  int unknowns = 0;

  always #(TEST_PERIOD / 2) test_clk = ~test_clk;

  // DESIGN
  // Functional inputs are held at 0 and the functional clocks stay low, so only the test pins move.
  if (TOP) begin : block
    copy_top dut (
      .fab_rd_valid    ('0),
      .fab_rd_ready    (),
      .fab_rd_data     ('0),
      .fab_rd_be       ('0),
      .fab_rd_tag      ('0),
      .fab_rd_last     ('0),
      .fab_rd_error    ('0),
      .fab_wr_valid    (),
      .fab_wr_ready    ('0),
      .fab_wr_data     (),
      .fab_wr_be       (),
      .fab_wr_last     (),
      .fab_hdr_valid   (),
      .fab_hdr_ready   (1'b0),
      .fab_hdr_write   (),
      .fab_hdr_engine  (),
      .fab_hdr_tag     (),
      .fab_hdr_address (),
      .fab_hdr_length  (),
      .reg_req         (1'b0),
      .reg_write       (1'b0),
      .reg_addr        ('0),
      .reg_wdata       ('0),
      .reg_ack         (),
      .reg_rdata       (),
      .core_clk        (1'b0),
      .mgmt_clk        (1'b0),
      .test_clk        (test_clk),
      .core_rst_n      (reset_n),
      .mgmt_rst_n      (reset_n),
      .test_mode       (test_mode),
      .scan_en         (scan_en),
      .scan_in         (scan_in),
      .scan_out        (scan_out)
    );
  end else begin : partition
    copy_engine dut (
      .clk         (shift_clk),
      .rst_n       (reset_n),
      .test_mode   (test_mode),
      .scan_en     (scan_en),
      .scan_in     (scan_in),
      .scan_out    (scan_out),
      .desc_valid  (1'b0),
      .desc_data   ('0),
      .desc_ready  (),
      .rd_valid    (1'b0),
      .rd_data     ('0),
      .rd_be       ('0),
      .rd_tag      ('0),
      .rd_last     (1'b0),
      .rd_error    (1'b0),
      .rd_ready    (),
      .wr_valid    (),
      .wr_data     (),
      .wr_be       (),
      .wr_last     (),
      .wr_credit   (1'b0),
      .hdr_valid   (),
      .hdr_write   (),
      .hdr_tag     (),
      .hdr_address (),
      .hdr_length  (),
      .hdr_credit  (1'b0),
      .sts_valid   (),
      .sts_id      (),
      .sts_code    (),
      .sts_detail  (),
      .sts_ready   (1'b0),
      .busy        ()
    );
  end

  // CHAIN TABLE
  // One line a scan port: port, length, 1 when scan_out shows the complement, phase (0 to 3).
  task automatic read_table();
    string file_name;
    int    file;
    int    port;
    int    chain_length;
    int    chain_inverting;
    int    chain_phase;
    int    ports_read = 0;

    if (!$value$plusargs("chains=%s", file_name)) begin
      $display("SCAN SHIFT FAIL: no chain table given (+chains=FILE)");
      $finish;
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $display("SCAN SHIFT FAIL: cannot read %s", file_name);
      $finish;
    end
    for (int p = 0; p < PORTS; p++) begin
      length[p] = 0;
    end
    while ($fscanf(file, "%d %d %d %d\n", port, chain_length, chain_inverting, chain_phase) == 4) begin
      if (port < 0 || port >= PORTS || chain_length < 1 || chain_length > MAX_LENGTH || chain_phase < 0 || chain_phase >= PHASES) begin
        $display("SCAN SHIFT FAIL: bad table line %0d %0d %0d %0d", port, chain_length, chain_inverting, chain_phase);
        $finish;
      end
      length[port] = chain_length;
      inverting[port] = chain_inverting[0];
      phase[port] = chain_phase;
      ports_read++;
    end
    $fclose(file);
    for (int p = 0; p < PORTS; p++) begin
      if (length[p] == 0) begin
        $display("SCAN SHIFT FAIL: the table gives no chain for port %0d", p);
        $finish;
      end
    end
    $display("Chain table: %0d ports from %s", ports_read, file_name);
  endtask

  // SHIFT
  // Bit pattern[p][k] is driven just after the chain's shift edge k (pattern[p][0] before the first) and taken at
  // edge k + 1. After edge k, scan_out shows the bit taken at edge k - length + 1, which was pattern[p][k - length].
  task automatic check(int p, int k);
    logic expected;
    logic seen;

    if (k < length[p]) begin
      return;
    end
    seen = scan_out[p];
    expected = pattern[p][k - length[p]] ^ inverting[p];
    compared++;
    if (seen !== expected) begin
      if (seen === 1'bx || seen === 1'bz) begin
        unknowns++;
      end else begin
        mismatches++;
      end
      if (mismatches + unknowns <= REPORTED) begin
        $display("chain %0d, shift %0d: scan_out %b, expected %b", p, k, seen, expected);
      end
    end
  endtask

  initial begin
    int seed;
    int longest;
    int edge_count;
    int done;

    read_table();
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    longest = 0;
    for (int p = 0; p < PORTS; p++) begin
      longest = (length[p] > longest) ? length[p] : longest;
    end
    shifts = 2 * longest;
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k <= shifts; k++) begin
        pattern[p][k] = $random(seed) & 1;
      end
    end

    // The divider is cleared while test_mode is low, which needs three test_clk edges.
    repeat (4) @(posedge test_clk);
    @(negedge test_clk);
    test_mode = 1'b1;
    scan_en = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      scan_in[p] = pattern[p][0];
    end

    // Rising edge e of test_clk after test_mode rose is shift edge k of phase p when e = FIRST_SHIFT_EDGE + p +
    // 4 * (k - 1). A chain is driven half a test_clk period after its edge and read half a period before its next
    // one, so a shift edge one test_clk period early or late breaks the comparison.
    edge_count = 0;
    done = 0;
    while (!done) begin
      @(posedge test_clk);
      edge_count++;
      if (!TOP && edge_count >= FIRST_SHIFT_EDGE) begin
        if ((edge_count - FIRST_SHIFT_EDGE) % PHASES == 0) begin
          shift_clk = 1'b1;
        end
        if ((edge_count - FIRST_SHIFT_EDGE) % PHASES == 2) begin
          shift_clk = 1'b0;
        end
      end
      @(negedge test_clk);
      for (int p = 0; p < PHASES; p++) begin
        int since;

        since = edge_count - FIRST_SHIFT_EDGE - p;
        if (since >= 0 && since % PHASES == 0 && since / PHASES < shifts) begin
          for (int port = 0; port < PORTS; port++) begin
            if (phase[port] == p) begin
              scan_in[port] = pattern[port][since / PHASES + 1];
            end
          end
        end
        since = edge_count + 1 - FIRST_SHIFT_EDGE - p;
        if (since > 0 && since % PHASES == 0) begin
          for (int port = 0; port < PORTS; port++) begin
            if (phase[port] == p) begin
              check(port, since / PHASES);
            end
          end
          if (p == PHASES - 1 && since / PHASES >= shifts) begin
            done = 1;
          end
        end
      end
    end

    $display("%0d shifts on %0d chains, %0d bits compared, %0d mismatches, %0d unknown", shifts, PORTS, compared,
             mismatches, unknowns);
    if (mismatches == 0 && unknowns == 0 && compared > 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
