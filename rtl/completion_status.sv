// Engine status collection and the status queue to the management domain.
module completion_status #(
  parameter int ENGINES = 8
) (
  input  logic                  scan_en,

  // CORE SIDE
  input  logic                  core_clock,
  input  logic                  core_reset_n,
  input  logic                  core_queue_clear,
  input  logic [ENGINES-1:0]    status_valid,     // link stage registers
  input  logic [ENGINES*43-1:0] status_data,      // id, code, detail
  output logic [ENGINES-1:0]    status_take,

  // MANAGEMENT SIDE
  input  logic                  mgmt_clock,
  input  logic                  mgmt_queue_clear,
  input  logic                  pop,              // never while empty
  output logic [45:0]           head,             // engine, id, code, detail
  output logic                  empty,
  output logic [3:0]            waiting
);

  localparam logic [3:0] LAST = 4'(ENGINES - 1);

  logic                  full;
  logic                  push;
  logic [45:0]           push_data;
  logic [2:0]            pick_index;
  logic [ENGINES-1:0]    pick;
  logic [42:0]           picked_data;
  logic [2:0]            last_served;
  logic [ENGINES-1:0]    load;
  logic [ENGINES-1:0]    slot_valid;
  logic [ENGINES*43-1:0] slot_data;
  logic [ENGINES-1:0]    take_sent;

  // INPUT SLOTS

  // The link stages sit at their engines, up to half the die away. Each
  // engine's status is first loaded into a slot of its own here, so that the
  // wires from the link stages end in a register and no decision travels back
  // in the same cycle. The take goes back registered: the link stage still
  // shows the loaded status for the cycle the take is on its way, and the slot
  // refuses that engine in that cycle. A slot keeps its status through a
  // queue clear and pushes it once the clear ends, so that a management reset
  // loses only the statuses already in the queue.
  for (genvar e = 0; e < ENGINES; e++) begin : slot
    assign load[e] = status_valid[e] && !slot_valid[e] && !take_sent[e];

    always_ff @(posedge core_clock) begin
      if (!core_reset_n) begin
        slot_valid[e] <= 1'b0;
        take_sent[e] <= 1'b0;
      end else begin
        slot_valid[e] <= load[e] || (slot_valid[e] && !(push && pick[e]));
        take_sent[e] <= load[e];
      end
    end

    always_ff @(posedge core_clock) begin
      if (load[e]) begin
        slot_data[e*43 +: 43] <= status_data[e*43 +: 43];
      end
    end
  end

  assign status_take = take_sent;

  // COLLECTION

  // One status a cycle, round robin from the engine after the last one taken
  always_comb begin
    pick_index = last_served;
    for (int step = ENGINES; step >= 1; step--) begin
      if (slot_valid[(int'(last_served) + step) % ENGINES]) begin
        pick_index = 3'((int'(last_served) + step) % ENGINES);
      end
    end
  end

  assign push = (slot_valid != '0) && !full && !core_queue_clear;
  for (genvar e = 0; e < ENGINES; e++) begin : take
    assign pick[e] = (pick_index == e);
  end

  always_comb begin
    picked_data = '0;
    for (int e = 0; e < ENGINES; e++) begin
      picked_data = picked_data | (slot_data[e*43 +: 43] & {43{pick[e]}});
    end
  end

  assign push_data = {pick_index, picked_data};

  always_ff @(posedge core_clock) begin
    if (core_queue_clear) begin
      last_served <= LAST[2:0];
    end else if (push) begin
      last_served <= pick_index;
    end
  end

  // QUEUE

  async_fifo #(
    .WIDTH        (46),
    .ADDRESS_BITS (3)
  ) u_queue (
    .scan_en      (scan_en),
    .write_clock  (core_clock),
    .write_clear  (core_queue_clear),
    .write_enable (push),
    .write_data   (push_data),
    .write_full   (full),
    .write_free   (),
    .read_clock   (mgmt_clock),
    .read_clear   (mgmt_queue_clear),
    .read_enable  (pop),
    .read_data    (head),
    .read_empty   (empty),
    .read_count   (waiting)
  );

endmodule
