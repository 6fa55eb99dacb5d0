// Core domain registers behind the crossing: error bits, scope mask and group configuration.
module fbt_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        core_request,
  input  logic [8:0]  core_address,
  input  logic        core_write,
  input  logic [31:0] core_write_data,
  output logic        core_done,
  output logic [31:0] core_read_data,
  output logic [31:0] scope_mask,
  input  logic [6:0]  error_set,
  output logic        group_valid,
  output logic        group_write,
  output logic [7:0]  group_index,
  output logic [9:0]  group_size,
  input  logic        group_done,
  input  logic [31:0] group_read_data
);

  // DECODE
  // The fabric side sends only three address codes: 1 for ERROR, 2 for SCOPE_MASK and 256 + g for
  // GROUP[g], so two bits tell them apart.
  logic is_group;
  logic is_scope;
  logic is_error;

  assign is_group = core_address[8];
  assign is_scope = !core_address[8] && core_address[1];
  assign is_error = !core_address[8] && !core_address[1];

  // ERROR
  // A bit that is set and cleared in the same cycle stays set.
  logic [6:0] error_bits;
  logic [6:0] error_clear;

  assign error_clear = (core_request && core_write && is_error) ? core_write_data[6:0] : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_bits <= '0;
    end else begin
      error_bits <= (error_bits & ~error_clear) | error_set;
    end
  end

  // SCOPE MASK
  logic scope_load;
  logic scope_clk;

  assign scope_load = rst || (core_request && core_write && is_scope);

  fbt_clock_gate u_scope_gate (
    .clk       (clk),
    .enable    (scope_load),
    .scan_en   (scan_en),
    .gated_clk (scope_clk)
  );

  always_ff @(posedge scope_clk) begin
    if (rst) begin
      scope_mask <= '1;
    end else begin
      scope_mask <= core_write_data;
    end
  end

  // GROUP ACCESS
  // Index, size and write flag stay in the crossing's capture registers until the access ends.
  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= core_request && is_group;
    end
  end

  assign group_write = core_write;
  assign group_index = core_address[7:0];
  assign group_size = core_write_data[9:0];

  // RESPONSE
  assign core_done = (core_request && !is_group) || group_done;

  always_comb begin
    if (is_group) begin
      core_read_data = group_read_data;
    end else if (is_scope) begin
      core_read_data = scope_mask;
    end else begin
      core_read_data = {25'b0, error_bits};
    end
  end

endmodule
