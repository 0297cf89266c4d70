// Chain of round-robin header merges, one per engine column, onto the fabric header port.
module header_arbiter #(
  parameter int ENGINES = 8
) (
  input  logic                  clock,
  input  logic                  reset_n,          // top core reset pipeline flop
  input  logic                  reset_n_early,    // its input, one cycle ahead
  input  logic                  scan_en,

  // HEADER STAGES
  input  logic [ENGINES-1:0]    header_valid,
  input  logic [ENGINES*83-1:0] header_data,      // write, tag, address, length
  output logic [ENGINES-1:0]    header_take,
  output logic [ENGINES-1:0]    header_held,      // headers of this engine in the columns or at the port

  // FABRIC PORT
  output logic                  fab_hdr_valid,
  input  logic                  fab_hdr_ready,
  output logic                  fab_hdr_write,
  output logic [2:0]            fab_hdr_engine,
  output logic [4:0]            fab_hdr_tag,
  output logic [63:0]           fab_hdr_address,
  output logic [12:0]           fab_hdr_length
);

  // Column c merges the chain from the west with engines 2c and 2c+1. Each
  // merge serves the candidate whose engine number comes first after the
  // last engine it served, so the port sees the engines in turn. A chain
  // word carries its engine number in its top three bits.
  localparam int          COLUMNS = ENGINES / 2;
  localparam int          WIDTH   = 3 + 83;
  localparam logic [3:0]  COUNT   = 4'(ENGINES);

  logic [COLUMNS-1:0]            chain_valid;
  logic [WIDTH-1:0]              chain_data [COLUMNS];
  logic [COLUMNS-1:0]            chain_take;

  for (genvar c = 0; c < COLUMNS; c++) begin : column
    logic [2:0]            candidate_valid;     // west chain, engine 2c, engine 2c+1
    logic [WIDTH-1:0]      candidate_data [3];
    logic [3:0]            offset [3];
    logic [3:0]            distance [3];
    logic [3:0]            best;
    logic [2:0]            grant;
    logic [2:0]            last_engine;
    logic                  push;
    logic [WIDTH-1:0]      push_data;
    logic                  pop;
    logic [WIDTH-1:0]      words [2];
    logic [1:0]            write_select;        // one-hot
    logic [1:0]            read_select;         // one-hot
    logic [1:0]            count;
    logic [1:0]            count_next;

    // CANDIDATES

    if (c == 0) begin : west_end
      assign candidate_valid[0] = 1'b0;
      assign candidate_data[0] = '0;
    end else begin : chained
      assign candidate_valid[0] = chain_valid[c-1];
      assign candidate_data[0] = chain_data[c-1];
    end

    assign candidate_valid[1] = header_valid[2*c];
    assign candidate_data[1] = {3'(2 * c), header_data[(2*c)*83 +: 83]};
    assign candidate_valid[2] = header_valid[2*c+1];
    assign candidate_data[2] = {3'(2 * c + 1), header_data[(2*c+1)*83 +: 83]};

    // ROUND ROBIN

    // Distance of each candidate's engine past the last one served
    for (genvar k = 0; k < 3; k++) begin : candidate
      assign offset[k] = {1'b0, candidate_data[k][WIDTH-1 -: 3]} + COUNT - {1'b0, last_engine} - 4'd1;
      assign distance[k] = (offset[k] >= COUNT) ? offset[k] - COUNT : offset[k];
    end

    always_comb begin
      best = 4'hF;
      grant = 3'b000;
      for (int k = 0; k < 3; k++) begin
        if (candidate_valid[k] && distance[k] < best) begin
          best = distance[k];
          grant = 3'b001 << k;
        end
      end
    end

    assign push = (grant != 3'b000) && (count != 2'd2);

    always_comb begin
      push_data = '0;
      for (int k = 0; k < 3; k++) begin
        push_data = push_data | (candidate_data[k] & {WIDTH{grant[k]}});
      end
    end

    if (c > 0) begin : chained_take
      assign chain_take[c-1] = push & grant[0];
    end

    assign header_take[2*c] = push & grant[1];
    assign header_take[2*c+1] = push & grant[2];

    // CHAIN REGISTER

    assign pop = chain_take[c];

    for (genvar i = 0; i < 2; i++) begin : entry
      logic             entry_clock;
      logic [WIDTH-1:0] word;

      clock_gate u_gate (
        .clock       (clock),
        .enable      (push && write_select[i]),
        .test_enable (scan_en),
        .gated_clock (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        word <= push_data;
      end

      assign words[i] = word;
    end

    assign count_next = count + {1'b0, push} - {1'b0, pop};

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        write_select <= 2'b01;
        read_select <= 2'b01;
        count <= 2'd0;
        last_engine <= 3'(ENGINES - 1);
      end else begin
        if (push) begin
          write_select <= {write_select[0], write_select[1]};
          last_engine <= push_data[WIDTH-1 -: 3];
        end
        if (pop) begin
          read_select <= {read_select[0], read_select[1]};
        end
        count <= count_next;
      end
    end

    // Valid comes from its own flop, so the port sees no logic after it
    always_ff @(posedge clock) begin
      chain_valid[c] <= reset_n_early & reset_n & (count_next != 2'd0);
    end

    assign chain_data[c] = (words[0] & {WIDTH{read_select[0]}}) | (words[1] & {WIDTH{read_select[1]}});
  end

  // PORT

  // The port's fields leave a register beside their pins, loaded from the
  // last column's head, so that no multiplexer or long wire follows a flop.
  // The register holds through a multiplexer rather than a clock gate,
  // because its enable comes from fab_hdr_ready.
  logic port_move;

  assign port_move = chain_valid[COLUMNS-1] & (!fab_hdr_valid | fab_hdr_ready);
  assign chain_take[COLUMNS-1] = port_move;

  always_ff @(posedge clock) begin
    if (port_move) begin
      {fab_hdr_engine, fab_hdr_write, fab_hdr_tag, fab_hdr_address, fab_hdr_length} <= chain_data[COLUMNS-1];
    end
  end

  always_ff @(posedge clock) begin
    fab_hdr_valid <= reset_n_early & reset_n & (port_move | (fab_hdr_valid & !fab_hdr_ready));
  end

  // HEADERS HELD
  // Counts each engine's headers between its link stage and the port, so that its status can wait
  // until its last write header has left the block. One engine holds at most seven here.
  for (genvar e = 0; e < ENGINES; e++) begin : held
    logic [2:0] count;
    logic       sent;

    assign sent = fab_hdr_valid & fab_hdr_ready & (fab_hdr_engine == 3'(e));

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        count <= 3'd0;
      end else begin
        count <= count + {2'd0, header_take[e]} - {2'd0, sent};
      end
    end

    assign header_held[e] = count != 3'd0;
  end

endmodule
