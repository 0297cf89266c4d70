// Four-entry credit FIFO with an output register on an engine's fabric write link.
module write_link_stage (
  input  logic         clock,
  input  logic         reset_n,         // engine reset pipeline flop
  input  logic         reset_n_early,   // its input, one cycle ahead
  input  logic         scan_en,

  // ENGINE PINS
  input  logic         wr_valid,
  input  logic [255:0] wr_data,
  input  logic [31:0]  wr_be,
  input  logic         wr_last,
  output logic         wr_credit,

  // FABRIC PORT
  output logic         fab_wr_valid,
  input  logic         fab_wr_ready,
  output logic [255:0] fab_wr_data,
  output logic [31:0]  fab_wr_be,
  output logic         fab_wr_last,

  output logic         pending          // beats or a credit still to reach the engine
);

  // The credit loop is five cycles: engine output flop, this FIFO, the move
  // to the output register, the take at the port with its registered credit,
  // and the engine's input flop. The engine's five credits cover the four
  // entries and the output register. A credit returns only once the port has
  // taken its beat, so the engine's count shows when its beats have left.
  localparam int          ENTRIES = 4;
  localparam int          WIDTH   = 256 + 32 + 1;
  localparam logic [2:0]  FULL    = 3'd4;

  logic [WIDTH-1:0]              words [ENTRIES];
  logic [ENTRIES-1:0]            write_select;   // one-hot
  logic [ENTRIES-1:0]            write_select_next;
  logic [ENTRIES-1:0]            load_select;    // write_select while an entry is free
  logic [ENTRIES-1:0]            read_select;    // one-hot
  logic [2:0]                    count;
  logic [2:0]                    count_next;
  logic                          move;
  logic [WIDTH-1:0]              head;

  assign move = (count != 3'd0) & (!fab_wr_valid | fab_wr_ready);
  assign count_next = count + {2'b00, wr_valid} - {2'b00, move};
  assign write_select_next = wr_valid ? {write_select[ENTRIES-2:0], write_select[ENTRIES-1]} : write_select;

  // STORAGE

  // Each entry's gate opens from registers alone, so the beat from the
  // engine travels from its output flop straight to the entry's data pins.
  // The free entry at the write pointer loads every cycle, and a valid beat
  // only moves the pointer past it.
  for (genvar i = 0; i < ENTRIES; i++) begin : entry
    logic             entry_clock;
    logic [WIDTH-1:0] word;

    clock_gate u_gate (
      .clock       (clock),
      .enable      (load_select[i]),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      word <= {wr_last, wr_be, wr_data};
    end

    assign words[i] = word;
  end

  // POINTERS AND CREDIT

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_select <= ENTRIES'(1);
      load_select <= ENTRIES'(1);
      read_select <= ENTRIES'(1);
      count <= 3'd0;
      wr_credit <= 1'b0;
    end else begin
      write_select <= write_select_next;
      load_select <= (count_next == FULL) ? '0 : write_select_next;
      if (move) begin
        read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
      end
      count <= count_next;
      wr_credit <= fab_wr_valid & fab_wr_ready;
    end
  end

  // OUTPUT REGISTER

  // A one-hot select maps the head multiplexer onto AND-OR cells
  always_comb begin
    head = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      head = head | (words[k] & {WIDTH{read_select[k]}});
    end
  end

  // The output register holds through a multiplexer rather than a clock
  // gate, because its enable comes from fab_wr_ready and a gate's enable
  // would have to arrive before the gate's early clock.
  always_ff @(posedge clock) begin
    if (move) begin
      {fab_wr_last, fab_wr_be, fab_wr_data} <= head;
    end
  end

  // The early reset drops valid on the same edge as the engine's pin
  always_ff @(posedge clock) begin
    fab_wr_valid <= reset_n_early & reset_n & (move | (fab_wr_valid & !fab_wr_ready));
  end

  assign pending = (count != 3'd0) | fab_wr_valid | wr_credit;

  // CHECKS

  // While scan_en is high the partition's outputs carry chain data, so the
  // link checks hold only in functional operation.
  assert property (@(posedge clock) disable iff (!reset_n || scan_en)
    !(wr_valid && count == FULL));

  // The entry at the write pointer is loading whenever the FIFO has room
  assert property (@(posedge clock) disable iff (!reset_n || scan_en)
    load_select == ((count == FULL) ? '0 : write_select));

endmodule
