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

  always_comb begin
    port_valid = '0;
    port_data = '0;
    for (int slot = 0; slot < 8; slot++) begin
      if (slot_admit[slot] && slot_bank[slot] == 3'(BANK)) begin
        port_valid[slot_rank[slot] ^ tail[0]] = 1'b1;
        port_data[slot_rank[slot] ^ tail[0]] = port_data[slot_rank[slot] ^ tail[0]]
                                             | {slot_stamp[slot], slot_amount[slot], slot_op[slot], slot_epoch[slot], slot_word[slot]};
      end
    end
    enter_count = {1'b0, port_valid[0]} + {1'b0, port_valid[1]};
  end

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
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      space <= 4'd8;
    end else begin
      head <= head + {2'b00, take};
      tail <= tail + {1'b0, enter_count};
      space <= space - {2'b00, enter_count} + {3'b000, take};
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
    end
  end

endmodule
