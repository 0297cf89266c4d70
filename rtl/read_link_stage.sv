// Single-register stage on an engine's fabric read link.
module read_link_stage (
  input  logic         clock,
  input  logic         reset_n,         // engine reset pipeline flop
  input  logic         reset_n_early,   // its input, one cycle ahead
  input  logic         scan_en,

  // FABRIC PORT
  input  logic         fab_rd_valid,
  output logic         fab_rd_ready,
  input  logic [255:0] fab_rd_data,
  input  logic [31:0]  fab_rd_be,
  input  logic [4:0]   fab_rd_tag,
  input  logic         fab_rd_last,
  input  logic         fab_rd_error,

  // ENGINE PINS
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [255:0] rd_data,
  output logic [31:0]  rd_be,
  output logic [4:0]   rd_tag,
  output logic         rd_last,
  output logic         rd_error
);

  logic accept;

  assign accept = fab_rd_valid & fab_rd_ready;

  // The engine never stalls completions, so ready only follows its reset.
  // The early reset drops ready on the same edge as the engine's pin.
  always_ff @(posedge clock) begin
    fab_rd_ready <= reset_n_early & reset_n & rd_ready;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= accept;
    end
  end

  // BEAT REGISTER
  // Loads every cycle. Behind a clock gate its enable would come straight from
  // fab_rd_valid, and the gate's check against its early clock missed the
  // port budget by 252 ps (top-route-9). The engine reads the beat only with
  // rd_valid.
  always_ff @(posedge clock) begin
    rd_data <= fab_rd_data;
    rd_be <= fab_rd_be;
    rd_tag <= fab_rd_tag;
    rd_last <= fab_rd_last;
    rd_error <= fab_rd_error;
  end

  // CHECKS

  // While scan_en is high the partition's outputs carry chain data, so the
  // link checks hold only in functional operation.
  // One cycle from the port to the engine's pins
  assert property (@(posedge clock) disable iff (!reset_n || scan_en)
    rd_valid == $past(accept));

  assert property (@(posedge clock) disable iff (!reset_n || scan_en)
    !rd_valid || (rd_data == $past(fab_rd_data) && rd_be == $past(fab_rd_be) && rd_tag == $past(fab_rd_tag)
                  && rd_last == $past(fab_rd_last) && rd_error == $past(fab_rd_error)));

  // The engine takes every beat
  assert property (@(posedge clock) disable iff (!reset_n || scan_en)
    !rd_valid || rd_ready);

endmodule
