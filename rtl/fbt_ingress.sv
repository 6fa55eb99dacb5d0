// Event lane and request registers at the west edge, with acceptance stamps.
module fbt_ingress (
  input  logic             clk,
  input  logic             rst,
  input  logic             core_in_reset,

  input  logic [3:0]       event_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0][31:0] event_data,         // reserved bits ignored
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]       event_ready,

  input  logic             request_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]      request_data,       // reserved bits ignored
  // verilator lint_on UNUSEDSIGNAL
  output logic             request_ready,

  output logic [5:0]       now,                 // acceptance stamp of this cycle

  output logic [7:0]       slot_admit,
  output logic [7:0][2:0]  slot_bank,
  output logic [7:0]       slot_rank,          // place behind the queue tail, 0 or 1
  output logic [7:0][5:0]  slot_word,
  output logic [7:0][1:0]  slot_epoch,
  output logic [7:0][1:0]  slot_op,
  output logic [7:0][9:0]  slot_amount,
  output logic [7:0][5:0]  slot_stamp,
  input  logic [7:0]       queue_room,         // queue can take two updates at this edge

  output logic             lanes_pending,       // some lane slot holds an update
  output logic [5:0]       lanes_oldest_stamp,

  output logic             fence_valid,
  output logic [19:0]      fence_data,
  input  logic             fence_ready,
  output logic             arrive_valid,
  output logic [7:0]       arrive_group,
  input  logic             arrive_ready,

  output logic             reserved_op_error,
  output logic             reserved_kind_error
);

  // STAMP COUNTER
  always_ff @(posedge clk) begin
    if (rst) begin
      now <= '0;
    end else begin
      now <= now + 6'd1;
    end
  end

  // LANE SLOTS
  // Each lane owns slots 2l and 2l+1. A slot leaves for its bank queue on its
  // own, so a lane never holds back an update to one bank behind one to another.
  logic [7:0] slot_valid;
  logic [3:0] event_accept;
  logic [3:0] event_keep;
  logic [7:0] slot_write;
  logic [7:0] slot_valid_next;

  assign event_accept = event_valid & event_ready;

  // An empty slot takes its lane's bus at every edge, and the slot that an
  // update would enter is the one that loads, so the fields wait on no port.
  // Only the valid bits, the age order and ready depend on the acceptance.
  logic [7:0] slot_load;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign event_keep[lane] = event_accept[lane] && (event_data[lane][12:11] != 2'd3);
    assign slot_write[2*lane] = event_keep[lane] && !slot_valid[2*lane];
    assign slot_write[2*lane+1] = event_keep[lane] && slot_valid[2*lane];
    assign slot_load[2*lane] = !slot_valid[2*lane];
    assign slot_load[2*lane+1] = slot_valid[2*lane] && !slot_valid[2*lane+1];
  end

  assign slot_valid_next = (slot_valid & ~slot_admit) | slot_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= slot_valid_next;
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic [2:0] bank;
    logic [5:0] word;
    logic [1:0] epoch;
    logic [1:0] op;
    logic [9:0] amount;
    logic [5:0] stamp;

    always_ff @(posedge clk) begin
      if (slot_load[slot]) begin
        bank <= event_data[slot/2][8:6];
        word <= event_data[slot/2][5:0];
        epoch <= event_data[slot/2][10:9];
        op <= event_data[slot/2][12:11];
        amount <= event_data[slot/2][22:13];
        stamp <= now;
      end
    end

    assign slot_bank[slot] = bank;
    assign slot_word[slot] = word;
    assign slot_epoch[slot] = epoch;
    assign slot_op[slot] = op;
    assign slot_amount[slot] = amount;
    assign slot_stamp[slot] = stamp;
  end

  // Ready is low from the first edge of reset until the sweep has ended, and
  // otherwise high while the lane keeps a free slot after this edge. Both
  // outcomes come from the slots' own state, and the lane's update only
  // selects one, because it arrives late in the cycle.
  logic [7:0] slot_stay;
  logic [3:0] full_if_kept;
  logic [3:0] full_if_not;

  assign slot_stay = slot_valid & ~slot_admit;

  for (genvar lane = 0; lane < 4; lane++) begin : g_full
    assign full_if_kept[lane] = slot_valid[2*lane] ? slot_stay[2*lane] : slot_stay[2*lane+1];
    assign full_if_not[lane] = slot_stay[2*lane] && slot_stay[2*lane+1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      event_ready <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        event_ready[lane] <= !core_in_reset && !(event_keep[lane] ? full_if_kept[lane] : full_if_not[lane]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int lane = 0; lane < 4; lane++) begin
        assert ((event_keep[lane] ? full_if_kept[lane] : full_if_not[lane])
                == (slot_valid_next[2*lane] && slot_valid_next[2*lane+1]));
      end
    end
  end

  // AGE ORDER
  // The order of two slots is fixed when the younger one is written, so it is
  // kept in a flop per pair and the admission does not wait for the age
  // compares. A slot written now is younger than every slot already full, and
  // between slots written at one edge the lower lane is older. Since no update
  // stays longer than the stamp range, this is the order of the stamp ages.
  logic [7:0][5:0] slot_age;
  logic [7:0][7:0] slot_older;          // [j][i]: slot j is older than slot i
  logic [7:0][7:0] same_bank;

  for (genvar i = 0; i < 8; i++) begin : g_age
    assign slot_age[i] = now - slot_stamp[i];
    assign slot_older[i][i] = 1'b0;
    assign same_bank[i][i] = 1'b0;

    for (genvar j = 0; j < i; j++) begin : g_pair
      logic order;                      // slot j is older than slot i

      always_ff @(posedge clk) begin
        if (slot_write[i]) begin
          order <= 1'b1;
        end else if (slot_write[j]) begin
          order <= 1'b0;
        end
      end

      assign slot_older[j][i] = order;
      assign slot_older[i][j] = !order;
      assign same_bank[j][i] = slot_bank[j] == slot_bank[i];
      assign same_bank[i][j] = same_bank[j][i];

      always_ff @(posedge clk) begin
        if (!rst && slot_valid[i] && slot_valid[j]) begin
          assert (order == (slot_age[j] >= slot_age[i]));
        end
      end
    end
  end

  // ADMISSION
  // A bank queue takes up to two slots a cycle, oldest first. A slot goes
  // only when every older slot bound for the same bank goes too, so each
  // queue receives its updates in acceptance order. A queue always has room
  // for one, because a full queue passes its head to the bank at the same edge.

  // A tree of pair counts, because the borrow chain of x & (x - 1) is too slow here
  function automatic logic at_least_two(input logic [7:0] bits);
    logic [3:0] pair_any;
    logic [3:0] pair_two;
    logic [1:0] quad_any;
    logic [1:0] quad_two;

    for (int p = 0; p < 4; p++) begin
      pair_any[p] = bits[2*p] || bits[2*p+1];
      pair_two[p] = bits[2*p] && bits[2*p+1];
    end
    for (int q = 0; q < 2; q++) begin
      quad_any[q] = pair_any[2*q] || pair_any[2*q+1];
      quad_two[q] = pair_two[2*q] || pair_two[2*q+1] || (pair_any[2*q] && pair_any[2*q+1]);
    end
    at_least_two = quad_two[0] || quad_two[1] || (quad_any[0] && quad_any[1]);
  endfunction

  logic [7:0] slot_ahead_one;           // at least one older slot for the same bank
  logic [7:0] slot_ahead_two;           // at least two
  logic [7:0] slot_oldest;

  for (genvar i = 0; i < 8; i++) begin : g_admit
    logic [7:0] ahead;
    logic [7:0] younger;

    for (genvar j = 0; j < 8; j++) begin : g_other
      assign ahead[j] = slot_valid[j] && slot_older[j][i] && same_bank[j][i];
      assign younger[j] = !slot_valid[j] || slot_older[i][j] || j == i;
    end

    assign slot_ahead_one[i] = |ahead;
    assign slot_ahead_two[i] = at_least_two(ahead);
    assign slot_admit[i] = slot_valid[i] && !slot_ahead_two[i] && (!slot_ahead_one[i] || queue_room[slot_bank[i]]);
    assign slot_oldest[i] = slot_valid[i] && (&younger);
  end

  assign slot_rank = slot_ahead_one;

  // OLDEST SLOT
  always_comb begin
    lanes_pending = |slot_valid;
    lanes_oldest_stamp = '0;
    for (int i = 0; i < 8; i++) begin
      lanes_oldest_stamp = lanes_oldest_stamp | ({6{slot_oldest[i]}} & slot_stamp[i]);
    end
  end

  // REQUEST REGISTER
  // Two entries in order. Entry 0 is the head offered to the fence table or
  // to the barrier unit.
  logic [1:0]       request_entry_valid;
  logic [1:0]       request_entry_arrival;
  logic [1:0][19:0] request_entry_data;
  logic             request_accept;
  logic             request_keep;
  logic             request_pop;
  logic [1:0]       request_entry_valid_next;
  logic             request_shift;
  logic             request_write_head;
  logic             request_write_tail;

  assign request_accept = request_valid && request_ready;
  assign request_keep = request_accept && !request_data[31];

  assign fence_valid = request_entry_valid[0] && !request_entry_arrival[0];
  assign fence_data = request_entry_data[0];
  assign arrive_valid = request_entry_valid[0] && request_entry_arrival[0];
  assign arrive_group = request_entry_data[0][19:12];

  assign request_pop = (fence_valid && fence_ready) || (arrive_valid && arrive_ready);
  assign request_shift = request_pop && request_entry_valid[1];
  assign request_write_head = request_keep && (request_pop ? !request_entry_valid[1] : !request_entry_valid[0]);
  assign request_write_tail = request_keep && !request_write_head;

  always_comb begin
    if (request_pop) begin
      request_entry_valid_next[0] = request_entry_valid[1] || request_keep;
      request_entry_valid_next[1] = request_entry_valid[1] && request_keep;
    end else begin
      request_entry_valid_next[0] = request_entry_valid[0] || request_keep;
      request_entry_valid_next[1] = request_entry_valid[1] || (request_entry_valid[0] && request_keep);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_entry_valid <= '0;
      request_ready <= 1'b0;
    end else begin
      request_entry_valid <= request_entry_valid_next;
      request_ready <= !core_in_reset && !(&request_entry_valid_next);
    end
  end

  always_ff @(posedge clk) begin
    if (request_shift) begin
      request_entry_arrival[0] <= request_entry_arrival[1];
      request_entry_data[0] <= request_entry_data[1];
    end else if (request_write_head) begin
      request_entry_arrival[0] <= request_data[30];
      request_entry_data[0] <= request_data[19:0];
    end
    if (request_write_tail) begin
      request_entry_arrival[1] <= request_data[30];
      request_entry_data[1] <= request_data[19:0];
    end
  end

  // RESERVED OPS AND KINDS
  always_ff @(posedge clk) begin
    if (rst) begin
      reserved_op_error <= 1'b0;
      reserved_kind_error <= 1'b0;
    end else begin
      reserved_op_error <= |(event_accept & ~event_keep);
      reserved_kind_error <= request_accept && request_data[31];
    end
  end

  // STAY BOUND
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int slot = 0; slot < 8; slot++) begin
        assert (!slot_valid[slot] || slot_age[slot] <= 6'd28);
      end
    end
  end

endmodule
