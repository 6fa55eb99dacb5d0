// Four-phase request and acknowledge crossing between the AHB slave and the core registers.
module fbt_cdc (
  input  logic        hclk,
  input  logic        hrst,
  input  logic        clk,
  input  logic        rst,
  input  logic        core_in_reset,
  input  logic [8:0]  fabric_address,
  input  logic        fabric_write,
  input  logic        fabric_start,
  input  logic [31:0] fabric_write_data,
  output logic        fabric_idle,
  output logic        fabric_done,
  output logic        fabric_abort,
  output logic        fabric_error,
  output logic [31:0] fabric_read_data,
  output logic        fabric_busy,
  output logic        fabric_core_in_reset,
  output logic        core_request,
  output logic [8:0]  core_address,
  output logic        core_write,
  output logic [31:0] core_write_data,
  input  logic        core_done,
  input  logic [31:0] core_read_data
);

  // Data registers that cross the boundary have no reset and are held while their request or
  // acknowledge is high, so a reset on one side cannot change what the other side samples. Paths from
  // them are bounded by set_max_delay. The synchronizers have no reset either, so that each side sees
  // the true level of the other side as soon as its own reset ends.
  logic        request;                  // hclk domain
  logic        acknowledge;              // clk domain
  logic [8:0]  held_address;
  logic        held_write;
  logic [31:0] held_write_data;
  logic [31:0] held_read_data;
  logic        held_error;               // answered without access, request older than the core reset

  // FABRIC SIDE
  logic acknowledge_fabric;

  fbt_sync u_acknowledge_sync (
    .clk (hclk),
    .rst (1'b0),
    .d   (acknowledge),
    .q   (acknowledge_fabric)
  );

  fbt_sync u_core_in_reset_sync (
    .clk (hclk),
    .rst (1'b0),
    .d   (core_in_reset),
    .q   (fabric_core_in_reset)
  );

  // An access that the core has acknowledged ends with OKAY even if the core has entered reset since.
  assign fabric_idle = !request && !acknowledge_fabric;
  assign fabric_done = request && acknowledge_fabric;
  assign fabric_abort = request && !acknowledge_fabric && fabric_core_in_reset;
  assign fabric_busy = request || acknowledge_fabric;
  assign fabric_read_data = held_read_data;
  assign fabric_error = held_error;

  always_ff @(posedge hclk) begin
    if (hrst) begin
      request <= 1'b0;
    end else if (fabric_start) begin
      request <= 1'b1;
    end else if (fabric_done || fabric_abort) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (fabric_start) begin
      held_address <= fabric_address;
      held_write <= fabric_write;
      held_write_data <= fabric_write_data;
    end
  end

  // CORE SIDE
  // The core performs only a request that it has seen low since it left reset. The fabric side ends
  // an older request with ERROR once it sees the core in reset, and if the fabric clock was stopped
  // for that whole time, the request is answered with the error flag and nothing is written.
  logic request_core;
  logic armed;
  logic busy;
  logic start;
  logic stale;

  fbt_sync u_request_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (request),
    .q   (request_core)
  );

  assign start = request_core && armed && !busy && !acknowledge && !core_in_reset;
  assign stale = request_core && !armed && !busy && !acknowledge && !core_in_reset;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      busy <= 1'b0;
      acknowledge <= 1'b0;
      core_request <= 1'b0;
    end else begin
      core_request <= start;

      if (core_in_reset) begin
        armed <= 1'b0;
      end else if (!request_core) begin
        armed <= 1'b1;
      end else if (start) begin
        armed <= 1'b0;
      end

      if (start) begin
        busy <= 1'b1;
      end else if (core_done) begin
        busy <= 1'b0;
      end

      // A request that fell during the access, after a fabric reset, gets no acknowledge.
      if ((core_done && request_core && !armed) || stale) begin
        acknowledge <= 1'b1;
      end else if (!request_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Capture for the core registers
  always_ff @(posedge clk) begin
    if (start) begin
      core_address <= held_address;
      core_write <= held_write;
      core_write_data <= held_write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (core_done) begin
      held_read_data <= core_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (core_done || stale) begin
      held_error <= stale;
    end
  end

  // CHECKS
  always_ff @(posedge hclk) begin
    if (!hrst) begin
      assert (!(fabric_start && !fabric_idle));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(core_done && !busy));
    end
  end

endmodule
