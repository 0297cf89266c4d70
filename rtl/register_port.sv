// Management register port with descriptor staging, queue access and block status.
module register_port
  import copy_engine_pkg::*;
#(
  parameter int ENGINES = 8
) (
  input  logic               clock,
  input  logic               reset_n,
  input  logic               queue_clear,      // management side of the queues
  input  logic               queue_ready,      // both sides out of reset
  input  logic               scan_en,

  // REGISTER PORT
  input  logic               reg_req,
  input  logic               reg_write,
  input  logic [11:0]        reg_addr,
  input  logic [31:0]        reg_wdata,
  output logic               reg_ack,
  output logic [31:0]        reg_rdata,

  // ENGINES
  output logic [ENGINES-1:0] engine_enable,
  input  logic [ENGINES-1:0] engine_busy,      // core domain

  // DESCRIPTOR QUEUE
  output logic               post_valid,
  output descriptor_t        post_descriptor,
  input  logic               queue_full,
  input  logic [2:0]         queue_free,

  // STATUS QUEUE
  output logic               status_pop,
  input  logic [45:0]        status_head,      // engine, id, code, detail
  input  logic               status_empty,
  input  logic [3:0]         status_waiting
);

  // REGISTER MAP
  localparam logic [11:0] IDENTITY              = 12'h000;
  localparam logic [11:0] CONTROL               = 12'h004;
  localparam logic [11:0] STATUS                = 12'h008;
  localparam logic [11:0] DESC_SOURCE_LOW       = 12'h010;
  localparam logic [11:0] DESC_SOURCE_HIGH      = 12'h014;
  localparam logic [11:0] DESC_DESTINATION_LOW  = 12'h018;
  localparam logic [11:0] DESC_DESTINATION_HIGH = 12'h01C;
  localparam logic [11:0] DESC_SECTORS          = 12'h020;
  localparam logic [11:0] DESC_CONTROL          = 12'h024;
  localparam logic [11:0] DESC_REFERENCE_LOW    = 12'h028;
  localparam logic [11:0] DESC_REFERENCE_HIGH   = 12'h02C;
  localparam logic [11:0] DESC_REMAP_LOW        = 12'h030;
  localparam logic [11:0] DESC_REMAP_HIGH       = 12'h034;
  localparam logic [11:0] DESC_POST             = 12'h040;
  localparam logic [11:0] STATUS_POP            = 12'h050;
  localparam logic [11:0] STATUS_DETAIL         = 12'h054;

  localparam logic [31:0] IDENTITY_VALUE = 32'h434F_5059;

  typedef enum logic [1:0] {
    IDLE,
    ACKNOWLEDGE,     // reg_ack is high
    SETTLE           // skips the request sampled in the acknowledge cycle
  } state_t;

  state_t             state;
  logic               request;
  logic               write;
  logic [11:0]        address;           // word address, byte bits dropped
  logic [31:0]        write_data;
  logic               core_side;
  logic               perform;
  logic               write_strobe;
  logic               read_strobe;
  logic               queue_was_ready;   // queue_ready one cycle late
  logic [31:0]        read_value;
  logic [ENGINES-1:0] busy_seen;
  logic [7:0]         busy_field;
  logic [7:0]         enable_field;

  // Descriptor staging
  logic [31:0]        source_low;
  logic [31:0]        source_high;
  logic [31:0]        destination_low;
  logic [31:0]        destination_high;
  logic [15:0]        sector_count;
  logic [1:0]         operation;
  logic               pi_format;
  logic               sector_size;
  logic [7:0]         id;
  logic [15:0]        application_tag;
  logic [31:0]        reference_low;
  logic [15:0]        reference_high;
  logic [31:0]        remap_low;
  logic [15:0]        remap_high;

  // Status
  logic               reset_seen;
  logic               post_refused;
  logic [31:0]        status_detail;

  // INPUT REGISTERS

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  always_ff @(posedge clock) begin
    write <= reg_write;
    address <= {reg_addr[11:2], 2'b00};
    write_data <= reg_wdata;
  end

  // HANDSHAKE

  // Accesses that touch the queues wait while either side is in reset
  assign core_side = (address == STATUS) || (address == DESC_POST) || (address == STATUS_POP)
                     || (address == STATUS_DETAIL);
  assign perform = (state == IDLE) && request && (queue_ready || !core_side);
  assign write_strobe = perform && write;
  assign read_strobe = perform && !write;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      state <= IDLE;
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= perform;
      case (state)
        IDLE: begin
          if (perform) begin
            state <= ACKNOWLEDGE;
          end
        end
        ACKNOWLEDGE: begin
          state <= SETTLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Reset, because the edge that resets the port still sees the read it abandons
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      reg_rdata <= 32'd0;
    end else begin
      reg_rdata <= read_strobe ? read_value : 32'd0;
    end
  end

  // CONTROL AND STATUS

  // A STATUS write withheld or held through a reset is served in the cycle in
  // which queue_ready rises, after the clear has ended, so it leaves reset_seen set.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      engine_enable <= '1;
      reset_seen <= 1'b1;
      post_refused <= 1'b0;
      queue_was_ready <= 1'b0;
    end else begin
      if (write_strobe && address == CONTROL) begin
        engine_enable <= write_data[ENGINES-1:0];
      end

      queue_was_ready <= queue_ready;
      if (queue_clear) begin
        reset_seen <= 1'b1;
      end else if (write_strobe && address == STATUS && write_data[0] && queue_was_ready) begin
        reset_seen <= 1'b0;
      end

      if (write_strobe && address == DESC_POST && (queue_full || sector_count == 16'd0)) begin
        post_refused <= 1'b1;
      end else if (write_strobe && address == STATUS && write_data[1]) begin
        post_refused <= 1'b0;
      end
    end
  end

  for (genvar e = 0; e < ENGINES; e++) begin : busy_sync
    synchronizer u_sync (
      .clock    (clock),
      .clear    (1'b0),
      .data_in  (engine_busy[e]),
      .data_out (busy_seen[e])
    );
  end

  assign busy_field = 8'(busy_seen);
  assign enable_field = 8'(engine_enable);

  // DESCRIPTOR STAGING

  // The staging registers and the status detail read 0 after a reset. Their
  // gates open while the reset is asserted, and the reset loads zeros.
  logic [31:0] load_data;

  assign load_data = reset_n ? write_data : 32'd0;

  gated_register #(.WIDTH(32)) u_source_low (
    .clock    (clock),
    .enable   ((write_strobe && address == DESC_SOURCE_LOW) || !reset_n),
    .scan_en  (scan_en),
    .data_in  (load_data),
    .data_out (source_low)
  );

  gated_register #(.WIDTH(32)) u_source_high (
    .clock    (clock),
    .enable   ((write_strobe && address == DESC_SOURCE_HIGH) || !reset_n),
    .scan_en  (scan_en),
    .data_in  (load_data),
    .data_out (source_high)
  );

  gated_register #(.WIDTH(32)) u_destination_low (
    .clock    (clock),
    .enable   ((write_strobe && address == DESC_DESTINATION_LOW) || !reset_n),
    .scan_en  (scan_en),
    .data_in  (load_data),
    .data_out (destination_low)
  );

  gated_register #(.WIDTH(32)) u_destination_high (
    .clock    (clock),
    .enable   ((write_strobe && address == DESC_DESTINATION_HIGH) || !reset_n),
    .scan_en  (scan_en),
    .data_in  (load_data),
    .data_out (destination_high)
  );

  gated_register #(.WIDTH(32)) u_reference_low (
    .clock    (clock),
    .enable   ((write_strobe && address == DESC_REFERENCE_LOW) || !reset_n),
    .scan_en  (scan_en),
    .data_in  (load_data),
    .data_out (reference_low)
  );

  gated_register #(.WIDTH(32)) u_remap_low (
    .clock    (clock),
    .enable   ((write_strobe && address == DESC_REMAP_LOW) || !reset_n),
    .scan_en  (scan_en),
    .data_in  (load_data),
    .data_out (remap_low)
  );

  // The sector count has a reset, because a post checks it for zero
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      sector_count <= 16'd0;
    end else if (write_strobe && address == DESC_SECTORS) begin
      sector_count <= write_data[15:0];
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      operation <= 2'd0;
      pi_format <= 1'b0;
      sector_size <= 1'b0;
      id <= 8'd0;
      application_tag <= 16'd0;
      reference_high <= 16'd0;
      remap_high <= 16'd0;
    end else begin
      if (write_strobe && address == DESC_CONTROL) begin
        operation <= write_data[1:0];
        pi_format <= write_data[2];
        sector_size <= write_data[3];
        id <= write_data[15:8];
        application_tag <= write_data[31:16];
      end
      if (write_strobe && address == DESC_REFERENCE_HIGH) begin
        reference_high <= write_data[15:0];
      end
      if (write_strobe && address == DESC_REMAP_HIGH) begin
        remap_high <= write_data[15:0];
      end
    end
  end

  // QUEUES

  assign post_valid = write_strobe && address == DESC_POST && !queue_full && sector_count != 16'd0;

  assign post_descriptor.id = id;
  assign post_descriptor.operation = operation;
  assign post_descriptor.pi_format = pi_format;
  assign post_descriptor.sector_size = sector_size;
  assign post_descriptor.sector_count = sector_count;
  assign post_descriptor.source = {source_high, source_low};
  assign post_descriptor.destination = {destination_high, destination_low};
  assign post_descriptor.application_tag = application_tag;
  assign post_descriptor.reference_tag = {reference_high, reference_low};
  assign post_descriptor.remap_tag = {remap_high, remap_low};

  assign status_pop = read_strobe && address == STATUS_POP && !status_empty;

  gated_register #(.WIDTH(32)) u_status_detail (
    .clock    (clock),
    .enable   (status_pop || !reset_n),
    .scan_en  (scan_en),
    .data_in  (reset_n ? status_head[31:0] : 32'd0),
    .data_out (status_detail)
  );

  // READ DATA

  always_comb begin
    case (address)
      IDENTITY: begin
        read_value = IDENTITY_VALUE;
      end
      CONTROL: begin
        read_value = {24'd0, enable_field};
      end
      STATUS: begin
        read_value = {3'd0, 1'b0, status_waiting, 3'd0, 2'd0, queue_free, busy_field, 6'd0, post_refused, reset_seen};
      end
      DESC_SOURCE_LOW: begin
        read_value = source_low;
      end
      DESC_SOURCE_HIGH: begin
        read_value = source_high;
      end
      DESC_DESTINATION_LOW: begin
        read_value = destination_low;
      end
      DESC_DESTINATION_HIGH: begin
        read_value = destination_high;
      end
      DESC_SECTORS: begin
        read_value = {16'd0, sector_count};
      end
      DESC_CONTROL: begin
        read_value = {application_tag, id, 4'd0, sector_size, pi_format, operation};
      end
      DESC_REFERENCE_LOW: begin
        read_value = reference_low;
      end
      DESC_REFERENCE_HIGH: begin
        read_value = {16'd0, reference_high};
      end
      DESC_REMAP_LOW: begin
        read_value = remap_low;
      end
      DESC_REMAP_HIGH: begin
        read_value = {16'd0, remap_high};
      end
      STATUS_POP: begin
        if (status_empty) begin
          read_value = 32'd0;
        end else begin
          read_value = {1'b1, 4'd0, status_head[45:43], 5'd0, status_head[34:32], 8'd0, status_head[42:35]};
        end
      end
      STATUS_DETAIL: begin
        read_value = status_detail;
      end
      default: begin
        read_value = 32'd0;
      end
    endcase
  end

endmodule
