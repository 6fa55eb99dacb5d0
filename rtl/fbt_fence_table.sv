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

  logic [FENCE_ENTRIES-1:0]        entry_valid;
  logic [FENCE_ENTRIES-1:0]        entry_eligible;
  logic [FENCE_ENTRIES-1:0]        entry_done;

  // ALLOCATION
  // The head fence goes to the lowest free entry. An entry that completes at
  // this edge is still taken.
  logic                     allocate;
  logic [FENCE_ENTRIES-1:0] entry_free;
  logic [FENCE_ENTRIES-1:0] allocate_entry;
  logic [FENCE_ENTRIES-1:0] same_source;

  assign allocate = fence_valid && fence_ready;
  assign entry_free = ~entry_valid;
  assign allocate_entry = allocate ? entry_free & (~entry_free + 1'b1) : '0;

  // COMPARE AND COMPLETION SELECT
  // An entry becomes eligible at the first compare at which the horizon is
  // younger than its stamp, and done once its epoch window has drained. The
  // lowest done entry goes to the completion lane.
  logic [5:0]                     horizon_age;
  logic [FENCE_ENTRIES-1:0]       passed;
  logic [FENCE_ENTRIES-1:0]       drained;
  logic [FENCE_ENTRIES-1:0]       eligible_now;
  logic [FENCE_ENTRIES-1:0]       entry_finished;
  logic [FENCE_ENTRIES-1:0]       select_entry;
  logic [FENCE_ENTRIES-1:0]       release_entry;
  logic [FENCE_ENTRIES-1:0][19:0] offered_data;

  assign horizon_age = now - horizon;
  assign entry_finished = entry_valid & entry_done;
  assign select_entry = entry_finished & (~entry_finished + 1'b1);
  assign release_entry = completion_ready ? select_entry : '0;
  assign completion_valid = |entry_finished;

  always_comb begin
    completion_data = '0;
    for (int k = 0; k < FENCE_ENTRIES; k++) begin
      completion_data = completion_data | offered_data[k];
    end
  end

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

    assign age = now - stamp;
    assign passed[k] = age > horizon_age;
    assign drained[k] = data[11] ? device_window[data[10:9]] : cluster_window[{data[8:4], data[10:9]}];
    assign eligible_now[k] = entry_eligible[k] || passed[k];
    assign same_source[k] = entry_valid[k] && data[8:0] == fence_data[8:0];
    assign offered_data[k] = select_entry[k] ? data : '0;
  end

  // ENTRY STATE
  logic [FENCE_ENTRIES-1:0] entry_valid_next;

  assign entry_valid_next = (entry_valid & ~release_entry) | allocate_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      fence_ready <= 1'b1;
      second_fence_error <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      fence_ready <= !(&entry_valid_next);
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

endmodule
