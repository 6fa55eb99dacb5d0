// Centre stage of the reduction: epoch windows, scope mask, device AND and horizon.
module fbt_reduce (
  input  logic             clk,
  input  logic [5:0]       now,

  input  logic [7:0][15:0] cluster_drained,     // bank b, bit 4c+e: cluster 4b+c, epoch e
  input  logic [7:0][5:0]  bank_oldest_stamp,
  input  logic             lanes_pending,
  input  logic [5:0]       lanes_oldest_stamp,
  input  logic [31:0]      scope_mask,

  output logic [127:0]     cluster_window,      // bit 4c+e: epochs e, e-1 and e-2 drained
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
      assign window[4*cluster+epoch] = drained[epoch] && drained[(epoch+3)%4] && drained[(epoch+2)%4];
      assign counted[epoch][cluster] = window[4*cluster+epoch] || !scope_mask[cluster];
    end
  end

  for (genvar epoch = 0; epoch < 4; epoch++) begin : g_device
    assign device[epoch] = &counted[epoch];
  end

  // HORIZON
  // The oldest of the nine reports by age relative to now, picked by a tree
  // of pairwise compares. Equal ages mean equal stamps.
  logic [8:0][5:0] report;
  logic [8:0][5:0] report_age;
  logic [3:0][5:0] first;
  logic [3:0][5:0] first_age;
  logic [1:0][5:0] second;
  logic [1:0][5:0] second_age;
  logic [5:0]      third;
  logic [5:0]      third_age;
  logic [5:0]      oldest;

  assign report = {lanes_stamp, bank_oldest_stamp};

  always_comb begin
    for (int k = 0; k < 9; k++) begin
      report_age[k] = now - report[k];
    end
    for (int k = 0; k < 4; k++) begin
      first[k] = report_age[2*k+1] > report_age[2*k] ? report[2*k+1] : report[2*k];
      first_age[k] = report_age[2*k+1] > report_age[2*k] ? report_age[2*k+1] : report_age[2*k];
    end
    for (int k = 0; k < 2; k++) begin
      second[k] = first_age[2*k+1] > first_age[2*k] ? first[2*k+1] : first[2*k];
      second_age[k] = first_age[2*k+1] > first_age[2*k] ? first_age[2*k+1] : first_age[2*k];
    end
    third = second_age[1] > second_age[0] ? second[1] : second[0];
    third_age = second_age[1] > second_age[0] ? second_age[1] : second_age[0];
    oldest = report_age[8] > third_age ? report[8] : third;
  end

  always_ff @(posedge clk) begin
    cluster_window <= window;
    device_window <= device;
    horizon <= oldest;
  end

endmodule
