// Eight-entry update queue in front of one counter bank.
module fbt_bank_queue #(
  parameter int BANK = 0
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  input  logic [7:0]      slot_admit,
  input  logic [7:0][2:0] slot_bank,
  input  logic [7:0]      slot_rank,
  input  logic [7:0][5:0] slot_word,
  input  logic [7:0][1:0] slot_epoch,
  input  logic [7:0][1:0] slot_op,
  input  logic [7:0][9:0] slot_amount,
  input  logic [7:0][5:0] slot_stamp,
  output logic            room_for_two,        // two updates can enter at this edge

  input  logic            take,
  output logic            head_valid,
  output logic [5:0]      head_word,
  output logic [1:0]      head_epoch,
  output logic [1:0]      head_op,
  output logic [9:0]      head_amount,
  output logic [5:0]      head_stamp
);

  // ADMISSION PORTS
  // Entries alternate between two write ports by the low bit of their
  // position. The slot of rank 0 goes to the tail entry and the slot of rank 1
  // to the entry behind it, so the rank and the tail's low bit pick the port.
  logic [2:0]       head;
  logic [2:0]       tail;
  logic [3:0]       space;
  logic [1:0]       port_valid;           // [0]: even entry, [1]: odd entry
  logic [1:0][25:0] port_data;
  logic [1:0]       enter_count;

  // The slot of rank 1 only enters beside the one of rank 0, so the two rank
  // bits give the count without an adder.
  logic [7:0]        slot_enter;
  logic [7:0][25:0]  slot_data;
  logic [25:0][7:0]  first_bits;         // [bit][slot]
  logic [25:0][7:0]  second_bits;
  logic [25:0]       first_data;
  logic [25:0]       second_data;
  logic              enter_one;
  logic              enter_two;

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    assign slot_enter[slot] = slot_admit[slot] && slot_bank[slot] == 3'(BANK);
    assign slot_data[slot] = {slot_stamp[slot], slot_amount[slot], slot_op[slot], slot_epoch[slot], slot_word[slot]};

    for (genvar b = 0; b < 26; b++) begin : g_bit
      assign first_bits[b][slot] = slot_enter[slot] && !slot_rank[slot] && slot_data[slot][b];
      assign second_bits[b][slot] = slot_enter[slot] && slot_rank[slot] && slot_data[slot][b];
    end
  end

  for (genvar b = 0; b < 26; b++) begin : g_bit
    assign first_data[b] = |first_bits[b];
    assign second_data[b] = |second_bits[b];
  end

  assign enter_one = |(slot_enter & ~slot_rank);
  assign enter_two = |(slot_enter & slot_rank);
  assign enter_count = {enter_two, enter_one && !enter_two};

  assign port_valid[0] = tail[0] ? enter_two : enter_one;
  assign port_valid[1] = tail[0] ? enter_one : enter_two;
  assign port_data[0] = tail[0] ? second_data : first_data;
  assign port_data[1] = tail[0] ? first_data : second_data;

  // ENTRIES
  logic [7:0]       entry_write;
  logic [7:0][25:0] entry;

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      entry_write[position] = port_valid[position % 2]
                           && (tail == 3'(position) || tail + 3'd1 == 3'(position));
    end
  end

  for (genvar position = 0; position < 8; position++) begin : g_entry
    logic        entry_clock;
    logic [25:0] value;

    fbt_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (entry_write[position]),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= port_data[position % 2];
    end

    assign entry[position] = value;
  end

  // POINTERS
  // The next tail and free count are formed for every count in advance, and
  // the count of this edge picks one of them.
  logic [2:0] tail_plus_one;
  logic [2:0] tail_plus_two;
  logic [3:0] space_after_take;
  logic [3:0] space_less_one;
  logic [3:0] space_less_two;

  assign tail_plus_one = tail + 3'd1;
  assign tail_plus_two = tail + 3'd2;
  assign space_after_take = space + {3'b000, take};
  assign space_less_one = space_after_take - 4'd1;
  assign space_less_two = space_after_take - 4'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      space <= 4'd8;
    end else begin
      head <= head + {2'b00, take};
      if (enter_two) begin
        tail <= tail_plus_two;
        space <= space_less_two;
      end else if (enter_one) begin
        tail <= tail_plus_one;
        space <= space_less_one;
      end else begin
        space <= space_after_take;
      end
    end
  end

  // The head leaves at the same edge whenever the queue holds one, so one
  // update always fits and two fit unless the queue is full.
  assign room_for_two = space != 4'd0;

  // HEAD
  assign head_valid = space != 4'd8;
  assign {head_stamp, head_amount, head_op, head_epoch, head_word} = entry[head];

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!take || head_valid);
      assert ({2'b00, enter_count} <= space + {3'b000, take});
      assert (!enter_two || enter_one);
    end
  end

endmodule
