// Fence and barrier completion tracker, one coherent-home slice.
module fbt_slice #(
  parameter int FENCE_ENTRIES = 56,
  parameter int CPL_CREDITS = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        evt0_valid,
  input  logic [31:0] evt0_data,
  output logic        evt0_ready,
  input  logic        evt1_valid,
  input  logic [31:0] evt1_data,
  output logic        evt1_ready,
  input  logic        evt2_valid,
  input  logic [31:0] evt2_data,
  output logic        evt2_ready,
  input  logic        evt3_valid,
  input  logic [31:0] evt3_data,
  output logic        evt3_ready,

  input  logic        req_valid,
  input  logic [31:0] req_data,
  output logic        req_ready,

  output logic        cpl0_valid,
  output logic [31:0] cpl0_data,
  input  logic        cpl0_credit,
  output logic        cpl1_valid,
  output logic [31:0] cpl1_data,
  input  logic        cpl1_credit,

  input  logic        hclk,
  // hresetn sets the fabric reset synchronizer and is also sampled by the AHB slave, which tells its
  // reset edges from its release edges by it; the release is synchronous to hclk.
  // verilator lint_off SYNCASYNCNET
  input  logic        hresetn,
  // verilator lint_on SYNCASYNCNET
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  input  logic        scan_en,
  input  logic        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] scan_in,                 // stitched after synthesis
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0] scan_out
);

  assign scan_out = '0;

  // RESETS
  logic rst;
  logic hrst;
  logic core_in_reset;
  logic [7:0] bank_sweep_busy;
  logic barrier_sweep_busy;

  fbt_reset_sync u_core_reset_sync (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  fbt_reset_sync u_fabric_reset_sync (
    .clk       (hclk),
    .reset_n   (hresetn),
    .test_mode (test_mode),
    .rst       (hrst)
  );

  always_ff @(posedge clk) begin
    core_in_reset <= rst || (|bank_sweep_busy) || barrier_sweep_busy;
  end

  // INGRESS
  logic [5:0]       now;
  logic [3:0]       event_ready;
  logic [7:0]       slot_admit;
  logic [7:0][2:0]  slot_bank;
  logic [7:0]       slot_rank;
  logic [7:0][5:0]  slot_word;
  logic [7:0][1:0]  slot_epoch;
  logic [7:0][1:0]  slot_op;
  logic [7:0][9:0]  slot_amount;
  logic [7:0][5:0]  slot_stamp;
  logic [7:0]       queue_room;
  logic             lanes_pending;
  logic [5:0]       lanes_oldest_stamp;
  logic             fence_valid;
  logic [19:0]      fence_data;
  logic             fence_ready;
  logic             arrive_valid;
  logic [7:0]       arrive_group;
  logic             arrive_ready;
  logic             reserved_op_error;
  logic             reserved_kind_error;

  fbt_ingress u_ingress (
    .clk                 (clk),
    .rst                 (rst),
    .core_in_reset       (core_in_reset),
    .event_valid         ({evt3_valid, evt2_valid, evt1_valid, evt0_valid}),
    .event_data          ({evt3_data, evt2_data, evt1_data, evt0_data}),
    .event_ready         (event_ready),
    .request_valid       (req_valid),
    .request_data        (req_data),
    .request_ready       (req_ready),
    .now                 (now),
    .slot_admit          (slot_admit),
    .slot_bank           (slot_bank),
    .slot_rank           (slot_rank),
    .slot_word           (slot_word),
    .slot_epoch          (slot_epoch),
    .slot_op             (slot_op),
    .slot_amount         (slot_amount),
    .slot_stamp          (slot_stamp),
    .queue_room          (queue_room),
    .lanes_pending       (lanes_pending),
    .lanes_oldest_stamp  (lanes_oldest_stamp),
    .fence_valid         (fence_valid),
    .fence_data          (fence_data),
    .fence_ready         (fence_ready),
    .arrive_valid        (arrive_valid),
    .arrive_group        (arrive_group),
    .arrive_ready        (arrive_ready),
    .reserved_op_error   (reserved_op_error),
    .reserved_kind_error (reserved_kind_error)
  );

  assign {evt3_ready, evt2_ready, evt1_ready, evt0_ready} = event_ready;

  // COUNTER BANKS
  logic [7:0][15:0] cluster_drained;
  logic [7:0][5:0]  bank_oldest_stamp;
  logic [7:0]       overflow_error;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic       take;
    logic       head_valid;
    logic [5:0] head_word;
    logic [1:0] head_epoch;
    logic [1:0] head_op;
    logic [9:0] head_amount;
    logic [5:0] head_stamp;

    fbt_bank_queue #(
      .BANK (bank)
    ) u_queue (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .slot_admit   (slot_admit),
      .slot_bank    (slot_bank),
      .slot_rank    (slot_rank),
      .slot_word    (slot_word),
      .slot_epoch   (slot_epoch),
      .slot_op      (slot_op),
      .slot_amount  (slot_amount),
      .slot_stamp   (slot_stamp),
      .room_for_two (queue_room[bank]),
      .take         (take),
      .head_valid   (head_valid),
      .head_word    (head_word),
      .head_epoch   (head_epoch),
      .head_op      (head_op),
      .head_amount  (head_amount),
      .head_stamp   (head_stamp)
    );

    fbt_bank u_bank (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .now             (now),
      .head_valid      (head_valid),
      .head_word       (head_word),
      .head_epoch      (head_epoch),
      .head_op         (head_op),
      .head_amount     (head_amount),
      .head_stamp      (head_stamp),
      .take            (take),
      .sweep_busy      (bank_sweep_busy[bank]),
      .cluster_drained (cluster_drained[bank]),
      .oldest_stamp    (bank_oldest_stamp[bank]),
      .overflow_error  (overflow_error[bank])
    );
  end

  // REDUCTION
  logic [31:0]      scope_mask;
  logic [127:0]     cluster_window;
  logic [3:0]       device_window;
  logic [5:0]       horizon;

  fbt_reduce u_reduce (
    .clk                (clk),
    .rst                (rst),
    .now                (now),
    .cluster_drained    (cluster_drained),
    .bank_oldest_stamp  (bank_oldest_stamp),
    .lanes_pending      (lanes_pending),
    .lanes_oldest_stamp (lanes_oldest_stamp),
    .scope_mask         (scope_mask),
    .cluster_window     (cluster_window),
    .device_window      (device_window),
    .horizon            (horizon)
  );

  // FENCE TABLE
  logic        completion_valid;
  logic [19:0] completion_data;
  logic        completion_ready;
  logic        second_fence_error;

  fbt_fence_table #(
    .FENCE_ENTRIES (FENCE_ENTRIES)
  ) u_fence_table (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .now                (now),
    .fence_valid        (fence_valid),
    .fence_data         (fence_data),
    .fence_ready        (fence_ready),
    .cluster_window     (cluster_window),
    .device_window      (device_window),
    .horizon            (horizon),
    .completion_valid   (completion_valid),
    .completion_data    (completion_data),
    .completion_ready   (completion_ready),
    .second_fence_error (second_fence_error)
  );

  // BARRIER
  logic        group_valid;
  logic        group_write;
  logic [7:0]  group_index;
  logic [9:0]  group_size;
  logic        group_done;
  logic [31:0] group_read_data;
  logic        release_valid;
  logic [15:0] release_data;
  logic        release_ready;
  logic        unconfigured_error;

  fbt_barrier u_barrier (
    .clk                (clk),
    .rst                (rst),
    .sweep_busy         (barrier_sweep_busy),
    .arrive_valid       (arrive_valid),
    .arrive_group       (arrive_group),
    .arrive_ready       (arrive_ready),
    .group_valid        (group_valid),
    .group_write        (group_write),
    .group_index        (group_index),
    .group_size         (group_size),
    .group_done         (group_done),
    .group_read_data    (group_read_data),
    .release_valid      (release_valid),
    .release_data       (release_data),
    .release_ready      (release_ready),
    .unconfigured_error (unconfigured_error)
  );

  // COMPLETION LANES
  logic credit_error0;
  logic credit_error1;

  fbt_completion #(
    .CPL_CREDITS (CPL_CREDITS)
  ) u_completion (
    .clk           (clk),
    .rst           (rst),
    .core_in_reset (core_in_reset),
    .fence_valid   (completion_valid),
    .fence_data    (completion_data),
    .fence_ready   (completion_ready),
    .release_valid (release_valid),
    .release_data  (release_data),
    .release_ready (release_ready),
    .cpl0_valid    (cpl0_valid),
    .cpl0_data     (cpl0_data),
    .cpl0_credit   (cpl0_credit),
    .cpl1_valid    (cpl1_valid),
    .cpl1_data     (cpl1_data),
    .cpl1_credit   (cpl1_credit),
    .credit_error0 (credit_error0),
    .credit_error1 (credit_error1)
  );

  // REGISTERS AND CROSSING
  logic [6:0]  error_set;

  assign error_set = {second_fence_error, credit_error1, credit_error0, unconfigured_error,
                      |overflow_error, reserved_kind_error, reserved_op_error};

  logic [8:0]  fabric_address;
  logic        fabric_write;
  logic        fabric_start;
  logic [31:0] fabric_write_data;
  logic        fabric_idle;
  logic        fabric_done;
  logic        fabric_abort;
  logic        fabric_error;
  logic [31:0] fabric_read_data;
  logic        fabric_busy;
  logic        fabric_core_in_reset;
  logic        core_request;
  logic [8:0]  core_address;
  logic        core_write;
  logic [31:0] core_write_data;
  logic        core_done;
  logic [31:0] core_read_data;

  fbt_ahb u_ahb (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .hrst                 (hrst),
    .hsel                 (hsel),
    .haddr                (haddr),
    .hwrite               (hwrite),
    .hsize                (hsize),
    .htrans               (htrans),
    .hburst               (hburst),
    .hprot                (hprot),
    .hmastlock            (hmastlock),
    .hready               (hready),
    .hwdata               (hwdata),
    .hrdata               (hrdata),
    .hreadyout            (hreadyout),
    .hresp                (hresp),
    .fabric_address       (fabric_address),
    .fabric_write         (fabric_write),
    .fabric_start         (fabric_start),
    .fabric_write_data    (fabric_write_data),
    .fabric_idle          (fabric_idle),
    .fabric_done          (fabric_done),
    .fabric_abort         (fabric_abort),
    .fabric_error         (fabric_error),
    .fabric_read_data     (fabric_read_data),
    .fabric_busy          (fabric_busy),
    .fabric_core_in_reset (fabric_core_in_reset)
  );

  fbt_cdc u_cdc (
    .hclk                 (hclk),
    .hrst                 (hrst),
    .clk                  (clk),
    .rst                  (rst),
    .core_in_reset        (core_in_reset),
    .fabric_address       (fabric_address),
    .fabric_write         (fabric_write),
    .fabric_start         (fabric_start),
    .fabric_write_data    (fabric_write_data),
    .fabric_idle          (fabric_idle),
    .fabric_done          (fabric_done),
    .fabric_abort         (fabric_abort),
    .fabric_error         (fabric_error),
    .fabric_read_data     (fabric_read_data),
    .fabric_busy          (fabric_busy),
    .fabric_core_in_reset (fabric_core_in_reset),
    .core_request         (core_request),
    .core_address         (core_address),
    .core_write           (core_write),
    .core_write_data      (core_write_data),
    .core_done            (core_done),
    .core_read_data       (core_read_data)
  );

  fbt_regs u_regs (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .core_request    (core_request),
    .core_address    (core_address),
    .core_write      (core_write),
    .core_write_data (core_write_data),
    .core_done       (core_done),
    .core_read_data  (core_read_data),
    .scope_mask      (scope_mask),
    .error_set       (error_set),
    .group_valid     (group_valid),
    .group_write     (group_write),
    .group_index     (group_index),
    .group_size      (group_size),
    .group_done      (group_done),
    .group_read_data (group_read_data)
  );

endmodule
