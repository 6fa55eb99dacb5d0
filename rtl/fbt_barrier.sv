// Barrier arrival counters for 256 groups in two group memories, with the release queue.
module fbt_barrier (
  input  logic        clk,
  input  logic        rst,
  output logic        sweep_busy,
  input  logic        arrive_valid,
  input  logic [7:0]  arrive_group,
  output logic        arrive_ready,
  input  logic        group_valid,
  input  logic        group_write,
  input  logic [7:0]  group_index,
  input  logic [9:0]  group_size,
  output logic        group_done,
  output logic [31:0] group_read_data,
  output logic        release_valid,
  output logic [15:0] release_data,
  input  logic        release_ready,
  output logic        unconfigured_error
);

  localparam logic [2:0] QUEUE_DEPTH = 3'd4;

  // Word layout in the group memories
  // [9:0] size, [19:10] arrival count, [27:20] generation, [63:28] zero

  // SWEEP
  logic [6:0] sweep_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_busy <= 1'b1;
      sweep_address <= '0;
    end else if (sweep_busy) begin
      sweep_address <= sweep_address + 1'b1;
      if (sweep_address == 7'd127) begin
        sweep_busy <= 1'b0;
      end
    end
  end

  // PIPELINE REGISTERS
  logic       a_valid;
  logic       a_config;                  // configuration access, else arrival
  logic       a_write;
  logic [7:0] a_group;
  logic [9:0] a_size;
  logic       b_valid;
  logic       b_config;
  logic       b_write;
  logic [7:0] b_group;
  logic [9:0] b_size;
  logic       b_forward;                 // word comes from the result register
  logic [27:0] result_word;

  // ADMISSION
  logic [2:0] queue_count;
  logic [2:0] reserved;
  logic       take_arrival;

  // Every arrival in the pipeline holds a queue entry, so the queue never overflows and the pipeline
  // never stalls. A configuration access takes the slot of its cycle.
  assign reserved = queue_count + {2'b0, a_valid && !a_config} + {2'b0, b_valid && !b_config};
  assign arrive_ready = !sweep_busy && !group_valid && reserved < QUEUE_DEPTH;
  assign take_arrival = arrive_valid && arrive_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= take_arrival || group_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take_arrival || group_valid) begin
      a_config <= group_valid;
      a_write <= group_write;
      a_group <= group_valid ? group_index : arrive_group;
      a_size <= group_size;
    end
  end

  // READ
  // The word that stage B writes at this edge is not read. Stage B takes it from the result register.
  logic       same_group;
  logic       read_enable0;
  logic       read_enable1;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] read_data0;
  logic [63:0] read_data1;
  // verilator lint_on UNUSEDSIGNAL

  assign same_group = b_valid && a_group == b_group;
  assign read_enable0 = a_valid && !same_group && !a_group[7];
  assign read_enable1 = a_valid && !same_group && a_group[7];

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid) begin
      b_config <= a_config;
      b_write <= a_write;
      b_group <= a_group;
      b_size <= a_size;
      b_forward <= same_group;
    end
  end

  // MODIFY
  logic [27:0] stored_word;
  logic [9:0]  size;
  logic [9:0]  count;
  logic [7:0]  generation;
  logic [9:0]  count_next;
  logic        arrival;
  logic        configured;
  logic        release_push;
  logic [27:0] updated_word;

  always_comb begin
    if (b_forward) begin
      stored_word = result_word;
    end else if (b_group[7]) begin
      stored_word = read_data1[27:0];
    end else begin
      stored_word = read_data0[27:0];
    end
  end

  assign size = stored_word[9:0];
  assign count = stored_word[19:10];
  assign generation = stored_word[27:20];
  assign count_next = count + 1'b1;

  assign arrival = b_valid && !b_config;
  assign configured = size != '0;
  assign release_push = arrival && configured && count_next == size;

  always_comb begin
    if (b_config) begin
      if (b_write) begin
        updated_word = {generation, 10'd0, b_size};
      end else begin
        updated_word = stored_word;
      end
    end else if (!configured) begin
      updated_word = stored_word;
    end else if (count_next == size) begin
      updated_word = {generation + 1'b1, 10'd0, size};
    end else begin
      updated_word = {generation, count_next, size};
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid) begin
      result_word <= updated_word;
    end
  end

  // WRITE
  // Arrivals to an unconfigured group write their word back unchanged, so that the write enable comes
  // from flops and not from the read data.
  logic       b_writes;
  logic       write_enable0;
  logic       write_enable1;
  logic [6:0] write_address;
  logic [63:0] write_data;

  assign b_writes = b_valid && (!b_config || b_write);
  assign write_enable0 = sweep_busy || (b_writes && !b_group[7]);
  assign write_enable1 = sweep_busy || (b_writes && b_group[7]);
  assign write_address = sweep_busy ? sweep_address : b_group[6:0];
  assign write_data = sweep_busy ? '0 : {36'b0, updated_word};

  // GROUP MEMORIES
  fbt_group_ram u_group_ram0 (
    .clk           (clk),
    .read_enable   (read_enable0),
    .read_address  (a_group[6:0]),
    .read_data     (read_data0),
    .write_enable  (write_enable0),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    ({64{1'b1}})
  );

  fbt_group_ram u_group_ram1 (
    .clk           (clk),
    .read_enable   (read_enable1),
    .read_address  (a_group[6:0]),
    .read_data     (read_data1),
    .write_enable  (write_enable1),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    ({64{1'b1}})
  );

  // CONFIGURATION RESPONSE
  always_ff @(posedge clk) begin
    if (rst) begin
      group_done <= 1'b0;
      unconfigured_error <= 1'b0;
    end else begin
      group_done <= b_valid && b_config;
      unconfigured_error <= arrival && !configured;
    end
  end

  assign group_read_data = {4'b0, result_word};

  // RELEASE QUEUE
  // The entry under the write pointer is loaded by every arrival in stage B and kept only on a release,
  // which keeps the read data compare out of the load enable.
  logic [15:0] queue_entries [4];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic        release_pop;

  always_ff @(posedge clk) begin
    if (arrival) begin
      queue_entries[write_pointer] <= {generation, b_group};
    end
  end

  assign release_pop = release_valid && release_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (release_push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (release_pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (release_push && !release_pop) begin
        queue_count <= queue_count + 1'b1;
      end else if (release_pop && !release_push) begin
        queue_count <= queue_count - 1'b1;
      end
    end
  end

  assign release_valid = queue_count != '0;
  assign release_data = queue_entries[read_pointer];

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(sweep_busy && (a_valid || group_valid)));
      assert (!(release_push && !release_pop && queue_count == QUEUE_DEPTH));
    end
  end

endmodule
