// AHB-Lite slave for the status register and the fabric side of the core register accesses.
module fbt_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hrst,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  htrans,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic [8:0]  fabric_address,
  output logic        fabric_write,
  output logic        fabric_start,
  output logic [31:0] fabric_write_data,
  input  logic        fabric_idle,
  input  logic        fabric_done,
  input  logic        fabric_abort,
  input  logic        fabric_error,
  input  logic [31:0] fabric_read_data,
  input  logic        fabric_busy,
  input  logic        fabric_core_in_reset
);

  typedef enum logic [2:0] {
    READY,                               // no data phase, or the last cycle of one
    PENDING,                             // address phase taken while in reset
    ERROR_FIRST,
    CORE_LAUNCH,                         // waiting for the crossing to be free
    CORE_WAIT                            // waiting for the core to answer
  } state_t;

  state_t state;

  // ADDRESS PHASE DECODE
  logic bus_take;
  logic bus_status;
  logic bus_core;
  logic bus_legal;

  assign bus_take = hsel && hready && htrans[1];
  assign bus_status = haddr[11:2] == 10'd0;
  assign bus_core = haddr[11:2] == 10'd1 || haddr[11:2] == 10'd2 || haddr[11:10] == 2'b01;
  assign bus_legal = hsize == 3'd2 && haddr[1:0] == 2'b00 && (bus_status || bus_core);

  // ACCESS REGISTERS
  // An address phase is registered even while the slave is in reset. The reset synchronizer releases
  // two edges after hresetn rises, and a master may start a transfer in the first cycle after it rises,
  // so that transfer is held with hreadyout low and served once the reset has ended.
  logic       access_legal;
  logic       access_core;
  logic       access_write;
  logic [8:0] access_address;

  always_ff @(posedge hclk) begin
    if (bus_take && (hrst || state == READY)) begin
      access_legal <= bus_legal;
      access_core <= bus_core;
      access_write <= hwrite;
      access_address <= haddr[10:2];
    end
  end

  // A transfer is served in the cycle of its address phase, or from the access registers after reset
  logic serve;
  logic serve_legal;
  logic serve_core;
  logic serve_write;

  assign serve = (state == READY && bus_take) || state == PENDING;
  assign serve_legal = state == PENDING ? access_legal : bus_legal;
  assign serve_core = state == PENDING ? access_core : bus_core;
  assign serve_write = state == PENDING ? access_write : hwrite;

  // CROSSING
  assign fabric_address = access_address;
  assign fabric_write = access_write;
  assign fabric_write_data = hwdata;
  assign fabric_start = state == CORE_LAUNCH && fabric_idle && !fabric_core_in_reset;

  // RESPONSE
  // Every response bit comes from a flop, the two ERROR cycles included.
  // hresetn itself tells the reset edges from the two release edges, at which the synchronized reset
  // is still asserted. It is released after an hclk edge, as AHB-Lite requires, so its level is
  // settled at the edge. At an edge with hresetn low the slave is idle whatever the bus and its own
  // state held before.
  always_ff @(posedge hclk) begin
    if (hrst) begin
      hresp <= 1'b0;
      hrdata <= '0;
      if (hresetn && (bus_take || state == PENDING)) begin
        state <= PENDING;
        hreadyout <= 1'b0;
      end else begin
        state <= READY;
        hreadyout <= 1'b1;
      end
    end else begin
      case (state)
        READY, PENDING: begin
          hresp <= 1'b0;
          if (serve) begin
            if (!serve_legal || (serve_core && fabric_core_in_reset)) begin
              state <= ERROR_FIRST;
              hreadyout <= 1'b0;
              hresp <= 1'b1;
            end else if (serve_core) begin
              state <= CORE_LAUNCH;
              hreadyout <= 1'b0;
            end else begin
              state <= READY;
              hreadyout <= 1'b1;
              if (!serve_write) begin
                hrdata <= {30'b0, fabric_busy, fabric_core_in_reset};
              end
            end
          end
        end

        ERROR_FIRST: begin
          state <= READY;
          hreadyout <= 1'b1;
        end

        CORE_LAUNCH: begin
          if (fabric_core_in_reset) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else if (fabric_idle) begin
            state <= CORE_WAIT;
          end
        end

        CORE_WAIT: begin
          if (fabric_done && !fabric_error) begin
            state <= READY;
            hreadyout <= 1'b1;
            if (!access_write) begin
              hrdata <= fabric_read_data;
            end
          end else if (fabric_done || fabric_abort) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end
        end

        default: begin
          state <= READY;
          hreadyout <= 1'b1;
        end
      endcase
    end
  end

endmodule
