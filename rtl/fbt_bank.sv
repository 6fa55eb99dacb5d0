// Counter bank: SRAM read-modify-write loop, drained flags and cluster bits.
module fbt_bank (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [5:0]  now,

  input  logic        head_valid,
  input  logic [5:0]  head_word,
  input  logic [1:0]  head_epoch,
  input  logic [1:0]  head_op,
  input  logic [9:0]  head_amount,
  input  logic [5:0]  head_stamp,
  output logic        take,

  output logic        sweep_busy,
  output logic [15:0] cluster_drained,       // bit 4c+e: local cluster c, epoch e
  output logic [5:0]  oldest_stamp,          // registered beside cluster_drained
  output logic        overflow_error
);

  // SWEEP
  logic [5:0] sweep_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_busy <= 1'b1;
      sweep_word <= '0;
    end else if (sweep_busy) begin
      sweep_word <= sweep_word + 6'd1;
      sweep_busy <= sweep_word != 6'd63;
    end
  end

  // ARBITRATION AND SRAM READ
  // The bank takes its queue head at every edge. The lanes are not ready
  // while the sweep runs, so the queue is empty until the sweep has ended.
  logic        read_valid;
  logic [5:0]  read_word;
  logic [1:0]  read_epoch;
  logic [5:0]  read_stamp;
  logic [15:0] read_delta;
  logic        read_forward;
  logic        head_collides;
  logic        ram_read_enable;
  logic [63:0] ram_read_data;

  assign take = head_valid;

  // The word in the read stage is written at the edge at which the head
  // would be read. That read is dropped and the loop takes the result
  // register instead.
  assign head_collides = read_valid && read_word == head_word;
  assign ram_read_enable = take && !head_collides;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_forward <= 1'b0;
    end else begin
      read_valid <= take;
      read_forward <= take && head_collides;
    end
  end

  always_ff @(posedge clk) begin
    read_word <= head_word;
    read_epoch <= head_epoch;
    read_stamp <= head_stamp;
    case (head_op)
      2'd0: read_delta <= 16'h0001;
      2'd1: read_delta <= {6'b0, head_amount};
      default: read_delta <= 16'hffff;
    endcase
  end

  // UPDATE LOOP
  // Zero is found from the operands beside the carry chain: a sum is zero
  // exactly when the XOR of the operands equals their OR shifted left by one.
  logic [63:0] result_data;
  logic [63:0] loop_word;
  logic [15:0] loop_count;
  logic [15:0] loop_sum;
  logic        loop_zero;
  logic        loop_overflow;
  logic [63:0] loop_merged;

  always_comb begin
    loop_word = read_forward ? result_data : ram_read_data;
    loop_count = '0;
    for (int epoch = 0; epoch < 4; epoch++) begin
      if (read_epoch == 2'(epoch)) begin
        loop_count = loop_word[16*epoch +: 16];
      end
    end

    loop_sum = loop_count + read_delta;
    loop_zero = (loop_count ^ read_delta) == {loop_count[14:0] | read_delta[14:0], 1'b0};
    loop_overflow = (loop_count[15] == read_delta[15]) && (loop_sum[15] != loop_count[15]);

    // Constant offsets only, because Yosys writes a variable part-select
    // assignment as a select beyond the vector, which simulators fill with X.
    loop_merged = loop_word;
    for (int epoch = 0; epoch < 4; epoch++) begin
      if (read_epoch == 2'(epoch)) begin
        loop_merged[16*epoch +: 16] = loop_sum;
      end
    end
  end

  // SRAM WRITE
  logic        ram_write_enable;
  logic [5:0]  ram_write_address;
  logic [63:0] ram_write_data;
  logic [63:0] ram_write_mask;

  assign ram_write_enable = read_valid || sweep_busy;
  assign ram_write_address = sweep_busy ? sweep_word : read_word;
  assign ram_write_data = sweep_busy ? 64'd0 : loop_merged;

  always_comb begin
    ram_write_mask = '0;
    for (int epoch = 0; epoch < 4; epoch++) begin
      if (read_epoch == 2'(epoch)) begin
        ram_write_mask[16*epoch +: 16] = 16'hffff;
      end
    end
    if (sweep_busy) begin
      ram_write_mask = '1;
    end
  end

  fbt_bank_ram u_ram (
    .clk           (clk),
    .read_enable   (ram_read_enable),
    .read_address  (head_word),
    .read_data     (ram_read_data),
    .write_enable  (ram_write_enable),
    .write_address (ram_write_address),
    .write_data    (ram_write_data),
    .write_mask    (ram_write_mask)
  );

  // RESULT STAGE
  logic       result_valid;
  logic [5:0] result_word;
  logic [1:0] result_epoch;
  logic [5:0] result_stamp;
  logic       result_zero;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      overflow_error <= 1'b0;
    end else begin
      result_valid <= read_valid;
      overflow_error <= read_valid && loop_overflow;
    end
  end

  always_ff @(posedge clk) begin
    result_data <= loop_merged;
    result_zero <= loop_zero;
    result_word <= read_word;
    result_epoch <= read_epoch;
    result_stamp <= read_stamp;
  end

  // DRAINED FLAGS
  // Sixteen groups of four sources, each group behind its own clock gate.
  // Flag 4s+e belongs to source s and epoch e.
  logic [255:0] drained;

  for (genvar group = 0; group < 16; group++) begin : g_flag_group
    logic        group_clock;
    logic [15:0] value;

    fbt_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (rst || (result_valid && result_word[5:2] == 4'(group))),
      .scan_en   (scan_en),
      .gated_clk (group_clock)
    );

    always_ff @(posedge group_clock) begin
      if (rst) begin
        value <= '1;
      end else begin
        value[{result_word[1:0], result_epoch}] <= result_zero;
      end
    end

    assign drained[16*group +: 16] = value;
  end

  // CLUSTER BITS AND OLDEST STAMP
  // The queue, the read stage and the result stage hold this bank's updates
  // in acceptance order, so the oldest is the furthest down the pipeline.
  logic [15:0] cluster_next;

  for (genvar cluster = 0; cluster < 4; cluster++) begin : g_cluster
    for (genvar epoch = 0; epoch < 4; epoch++) begin : g_epoch
      logic [15:0] member;

      for (genvar source = 0; source < 16; source++) begin : g_source
        assign member[source] = drained[4*(16*cluster+source)+epoch];
      end

      assign cluster_next[4*cluster+epoch] = &member;
    end
  end

  always_ff @(posedge clk) begin
    cluster_drained <= cluster_next;
    if (result_valid) begin
      oldest_stamp <= result_stamp;
    end else if (read_valid) begin
      oldest_stamp <= read_stamp;
    end else if (head_valid) begin
      oldest_stamp <= head_stamp;
    end else begin
      oldest_stamp <= now;
    end
  end

  // STAY BOUND
  logic [5:0] stay;

  assign stay = now - result_stamp;

  always_ff @(posedge clk) begin
    if (!rst && result_valid) begin
      assert (stay <= 6'd28);
    end
  end

endmodule
