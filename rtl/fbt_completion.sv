// Credit lanes for fence completions and barrier releases.
module fbt_completion #(
  parameter int CPL_CREDITS = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_in_reset,
  input  logic        fence_valid,
  input  logic [19:0] fence_data,
  output logic        fence_ready,
  input  logic        release_valid,
  input  logic [15:0] release_data,
  output logic        release_ready,
  output logic        cpl0_valid,
  output logic [31:0] cpl0_data,
  input  logic        cpl0_credit,
  output logic        cpl1_valid,
  output logic [31:0] cpl1_data,
  input  logic        cpl1_credit,
  output logic        credit_error0,
  output logic        credit_error1
);

  localparam int COUNT_WIDTH = $clog2(CPL_CREDITS + 1);
  localparam logic [COUNT_WIDTH-1:0] FULL = COUNT_WIDTH'(CPL_CREDITS);

  // CREDIT PORTS
  logic credit_returned0;
  logic credit_returned1;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_returned0 <= 1'b0;
      credit_returned1 <= 1'b0;
    end else begin
      credit_returned0 <= cpl0_credit;
      credit_returned1 <= cpl1_credit;
    end
  end

  // Returns are dropped during the sweep as well as in reset
  logic credit_taken0;
  logic credit_taken1;

  assign credit_taken0 = credit_returned0 && !core_in_reset;
  assign credit_taken1 = credit_returned1 && !core_in_reset;

  // CREDIT COUNTS
  logic [COUNT_WIDTH-1:0] credits0;
  logic [COUNT_WIDTH-1:0] credits1;
  logic                   send0;
  logic                   send1;

  // A credit in the port register can be spent in the same cycle, which saves one cycle of the loop.
  assign fence_ready = credits0 != '0 || credit_taken0;
  assign release_ready = credits1 != '0 || credit_taken1;

  assign send0 = fence_valid && fence_ready;
  assign send1 = release_valid && release_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits0 <= FULL;
      credit_error0 <= 1'b0;
    end else begin
      credit_error0 <= 1'b0;
      if (credit_taken0 && !send0) begin
        if (credits0 == FULL) begin
          credit_error0 <= 1'b1;
        end else begin
          credits0 <= credits0 + 1'b1;
        end
      end else if (send0 && !credit_taken0) begin
        credits0 <= credits0 - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credits1 <= FULL;
      credit_error1 <= 1'b0;
    end else begin
      credit_error1 <= 1'b0;
      if (credit_taken1 && !send1) begin
        if (credits1 == FULL) begin
          credit_error1 <= 1'b1;
        end else begin
          credits1 <= credits1 + 1'b1;
        end
      end else if (send1 && !credit_taken1) begin
        credits1 <= credits1 - 1'b1;
      end
    end
  end

  // OUTPUT REGISTERS
  logic [19:0] fence_message;
  logic [15:0] release_message;

  always_ff @(posedge clk) begin
    if (rst) begin
      cpl0_valid <= 1'b0;
      fence_message <= '0;
    end else begin
      cpl0_valid <= send0;
      if (send0) begin
        fence_message <= fence_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cpl1_valid <= 1'b0;
      release_message <= '0;
    end else begin
      cpl1_valid <= send1;
      if (send1) begin
        release_message <= release_data;
      end
    end
  end

  assign cpl0_data = {12'b0, fence_message};
  assign cpl1_data = {16'b0, release_message};

endmodule
