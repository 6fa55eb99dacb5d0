// Fence table: allocation, eligibility, drain compare and completion select.
module fbt_fence_table #(
  parameter int FENCE_ENTRIES = 64
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [5:0]       now,

  input  logic             fence_valid,
  input  logic [19:0]      fence_data,          // tag, scope, epoch, source
  output logic             fence_ready,

  input  logic [127:0]     cluster_window,      // bit 4c+e
  input  logic [3:0]       device_window,
  input  logic [5:0]       horizon,

  output logic             completion_valid,
  output logic [19:0]      completion_data,
  input  logic             completion_ready,

  output logic             second_fence_error
);

  // Priority selects work on groups of eight entries, so that the lowest set
  // bit is found by two short OR trees instead of a carry chain.
  localparam int GROUPS = (FENCE_ENTRIES + 7) / 8;
  localparam int PADDED = 8 * GROUPS;

  // Bit k is high when no bit below k is set
  function automatic logic [PADDED-1:0] clear_below(input logic [PADDED-1:0] bits);
    logic [GROUPS-1:0] group_any;
    logic [GROUPS-1:0] group_clear;
    logic [7:0]        member;

    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |bits[8*g +: 8];
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_clear[g] = !(|(group_any & ((GROUPS'(1) << g) - GROUPS'(1))));
    end
    for (int k = 0; k < PADDED; k++) begin
      member = bits[8*(k/8) +: 8];
      clear_below[k] = group_clear[k/8] && !(|(member & ((8'(1) << (k%8)) - 8'(1))));
    end
  endfunction

  logic [FENCE_ENTRIES-1:0]        entry_valid;
  logic [FENCE_ENTRIES-1:0]        entry_eligible;
  logic [FENCE_ENTRIES-1:0]        entry_done;
  logic [FENCE_ENTRIES-1:0][19:0]  entry_data;

  // COMPLETION SELECT
  // Done entries leave in rounds. A round is the set of entries that are done
  // when the lane sends with no round open, and it leaves lowest entry first.
  // Entries that become done meanwhile wait for the next round, so that new
  // fences in low entries cannot hold back an older done fence. The group
  // select and the selects inside each group are found in parallel, and the
  // data is an AND-OR mux on each level.
  logic [FENCE_ENTRIES-1:0]       round;
  logic                           round_open;
  logic [PADDED-1:0]              finished;
  logic [PADDED-1:0]              finished_first;
  logic [GROUPS-1:0]              group_finished;
  logic [GROUPS-1:0]              group_first;
  logic [GROUPS-1:0][19:0]        group_data;
  logic [FENCE_ENTRIES-1:0]       select_entry;
  logic [FENCE_ENTRIES-1:0]       release_entry;
  logic                           release_any;

  assign round_open = |round;
  assign finished = round_open ? PADDED'(round) : PADDED'(entry_valid & entry_done);

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_finished[g] = |finished[8*g +: 8];
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_first[g] = group_finished[g] && !(|(group_finished & ((GROUPS'(1) << g) - GROUPS'(1))));
    end
    for (int k = 0; k < PADDED; k++) begin
      finished_first[k] = finished[k] && !(|(finished[8*(k/8) +: 8] & ((8'(1) << (k%8)) - 8'(1))));
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [19:0][7:0] member_bits;      // [bit][member]

    for (genvar m = 0; m < 8; m++) begin : g_member
      if (8*g + m < FENCE_ENTRIES) begin : g_used
        for (genvar b = 0; b < 20; b++) begin : g_bit
          assign member_bits[b][m] = finished_first[8*g+m] && entry_data[8*g+m][b];
        end
      end else begin : g_unused
        for (genvar b = 0; b < 20; b++) begin : g_bit
          assign member_bits[b][m] = 1'b0;
        end
      end
    end

    for (genvar b = 0; b < 20; b++) begin : g_bit
      assign group_data[g][b] = |member_bits[b];
    end
  end

  for (genvar b = 0; b < 20; b++) begin : g_data
    logic [GROUPS-1:0] group_bits;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign group_bits[g] = group_first[g] && group_data[g][b];
    end

    assign completion_data[b] = |group_bits;
  end

  for (genvar k = 0; k < FENCE_ENTRIES; k++) begin : g_select
    assign select_entry[k] = group_first[k/8] && finished_first[k];
  end

  assign completion_valid = |group_finished;
  assign release_any = completion_valid && completion_ready;
  assign release_entry = completion_ready ? select_entry : '0;

  // ALLOCATION
  // The head fence goes to the lowest free entry, which is kept one-hot in
  // free_pointer. An entry that completes at this edge is still taken. The
  // next pointer is the lowest entry that stays free after the allocation,
  // unless the entry released at this edge lies below it. The completion
  // select therefore reaches only that compare and the last mux.
  logic                     allocate;
  logic [FENCE_ENTRIES-1:0] free_pointer;
  logic [FENCE_ENTRIES-1:0] allocate_entry;
  logic [FENCE_ENTRIES-1:0] still_free;
  logic [PADDED-1:0]        still_free_clear;
  logic [FENCE_ENTRIES-1:0] still_free_first;
  logic                     release_lower;
  logic [FENCE_ENTRIES-1:0] free_pointer_next;
  logic                     second_free;
  logic [FENCE_ENTRIES-1:0] same_source;

  assign allocate = fence_valid && fence_ready;
  assign allocate_entry = allocate ? free_pointer : '0;
  assign still_free = ~entry_valid & ~allocate_entry;
  assign still_free_clear = clear_below(PADDED'(still_free));
  assign still_free_first = still_free & still_free_clear[FENCE_ENTRIES-1:0];
  assign release_lower = |(release_entry & still_free_clear[FENCE_ENTRIES-1:0]);
  assign free_pointer_next = release_lower ? release_entry : still_free_first;
  assign second_free = |(~entry_valid & ~free_pointer);

  // COMPARE
  // An entry becomes eligible at the first compare at which the horizon is
  // younger than its stamp, and done once its epoch window has drained.
  logic [5:0]               horizon_age;
  logic [FENCE_ENTRIES-1:0] passed;
  logic [FENCE_ENTRIES-1:0] drained;
  logic [FENCE_ENTRIES-1:0] eligible_now;

  assign horizon_age = now - horizon;

  // The stamp is that of an update accepted one edge earlier, which is the
  // fence's own acceptance edge unless it waited for a free entry.
  for (genvar k = 0; k < FENCE_ENTRIES; k++) begin : g_entry
    logic        entry_clock;
    logic [19:0] data;
    logic [5:0]  stamp;
    logic [5:0]  age;

    fbt_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (allocate_entry[k]),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= fence_data;
      stamp <= now - 6'd1;
    end

    assign entry_data[k] = data;
    assign age = now - stamp;
    assign passed[k] = age > horizon_age;
    assign drained[k] = data[11] ? device_window[data[10:9]] : cluster_window[{data[8:4], data[10:9]}];
    assign eligible_now[k] = entry_eligible[k] || passed[k];
    assign same_source[k] = entry_valid[k] && data[8:0] == fence_data[8:0];
  end

  // ENTRY STATE
  // The table is full after this edge only when no entry is released, and at
  // most one was free and it is being taken.
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      round <= '0;
      free_pointer <= FENCE_ENTRIES'(1);
      fence_ready <= 1'b1;
      second_fence_error <= 1'b0;
    end else begin
      entry_valid <= (entry_valid & ~release_entry) | allocate_entry;
      if (release_any) begin
        round <= finished[FENCE_ENTRIES-1:0] & ~select_entry;
      end
      free_pointer <= free_pointer_next;
      fence_ready <= release_any || second_free || (fence_ready && !allocate);
      second_fence_error <= allocate && (|same_source);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < FENCE_ENTRIES; k++) begin
      if (allocate_entry[k]) begin
        entry_eligible[k] <= 1'b0;
        entry_done[k] <= 1'b0;
      end else if (entry_valid[k] && !entry_done[k]) begin
        entry_eligible[k] <= eligible_now[k];
        entry_done[k] <= eligible_now[k] && drained[k];
      end
    end
  end

  // While the table takes fences, the pointer must name the lowest free entry
  always_ff @(posedge clk) begin
    if (!rst && fence_ready) begin
      assert (free_pointer == (~entry_valid & (entry_valid + 1'b1)));
    end
  end

  // A round holds only entries that are still done
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((round & ~(entry_valid & entry_done)) == '0);
    end
  end

endmodule
