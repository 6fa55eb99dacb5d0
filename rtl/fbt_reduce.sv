// Centre stage of the reduction: epoch windows, scope mask, device AND and horizon.
module fbt_reduce (
  input  logic             clk,
  input  logic             rst,                 // for the pick assertion only
  input  logic [5:0]       now,

  input  logic [7:0][15:0] cluster_drained,     // bank b, bit 4c+e: cluster 4b+c, epoch e
  input  logic [7:0][5:0]  bank_oldest_stamp,
  input  logic             lanes_pending,
  input  logic [5:0]       lanes_oldest_stamp,
  input  logic [31:0]      scope_mask,

  output logic [127:0]     cluster_window,      // bit 4c+e: epochs e and e-1 drained
  output logic [3:0]       device_window,
  output logic [5:0]       horizon
);

  // LANE REPORT
  // Registered at the edge at which the banks register their cluster bits.
  logic [5:0] lanes_stamp;

  always_ff @(posedge clk) begin
    lanes_stamp <= lanes_pending ? lanes_oldest_stamp : now;
  end

  // WINDOWS AND DEVICE AND
  logic [127:0]     window;
  logic [3:0][31:0] counted;            // [e][c]: cluster c drained or outside the mask
  logic [3:0]       device;

  for (genvar cluster = 0; cluster < 32; cluster++) begin : g_cluster
    logic [3:0] drained;

    assign drained = cluster_drained[cluster/4][4*(cluster%4) +: 4];

    for (genvar epoch = 0; epoch < 4; epoch++) begin : g_epoch
      assign window[4*cluster+epoch] = drained[epoch] && drained[(epoch+3)%4];
      assign counted[epoch][cluster] = window[4*cluster+epoch] || !scope_mask[cluster];
    end
  end

  for (genvar epoch = 0; epoch < 4; epoch++) begin : g_device
    assign device[epoch] = &counted[epoch];
  end

  // HORIZON
  // The oldest of the nine reports by age relative to now. Every pair is
  // compared once and all compares run in parallel. Between equal ages the
  // lower report wins, so exactly one report is picked.
  logic [8:0][5:0] report;
  logic [8:0][5:0] report_age;
  logic [8:0][8:0] wins;                // [i][j]: report i wins over report j
  logic [8:0]      pick;
  logic [5:0][8:0] picked_bits;         // [bit][report]
  logic [5:0]      oldest;

  assign report = {lanes_stamp, bank_oldest_stamp};

  for (genvar i = 0; i < 9; i++) begin : g_report
    assign report_age[i] = now - report[i];
    assign wins[i][i] = 1'b1;

    for (genvar j = 0; j < i; j++) begin : g_pair
      assign wins[i][j] = report_age[i] > report_age[j];
      assign wins[j][i] = !wins[i][j];
    end

    assign pick[i] = &wins[i];

    for (genvar b = 0; b < 6; b++) begin : g_bit
      assign picked_bits[b][i] = pick[i] && report[i][b];
    end
  end

  for (genvar b = 0; b < 6; b++) begin : g_oldest
    assign oldest[b] = |picked_bits[b];
  end

  always_ff @(posedge clk) begin
    cluster_window <= window;
    device_window <= device;
    horizon <= oldest;
  end

  // The stamp reports are unknown until reset has reached the banks, so the pick is checked out of reset
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (pick != '0 && (pick & (pick - 9'd1)) == '0);
    end
  end

endmodule
