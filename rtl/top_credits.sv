// Credit counters of the 16 PC queues, one copy in each class port, all counting the same events
module top_credits
  import hbmc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [NUM_PC_IDS-1:0]      credit_pulse,
  input  logic [NUM_PC_IDS-1:0]      sent_pcs,
  input  logic                       send_valid,
  input  logic [3:0]                 send_pc,

  output logic [NUM_PC_IDS-1:0]      available,
  output logic [NUM_PC_IDS-1:0]      full
);

  localparam int CREDIT_W = $clog2(QUEUE_DEPTH + 1);

  logic [NUM_PC_IDS-1:0]                credit_pulse_q;
  logic [NUM_PC_IDS-1:0][CREDIT_W-1:0]  count_q;
  logic [NUM_PC_IDS-1:0][CREDIT_W-1:0]  count_next;
  logic [NUM_PC_IDS-1:0]                one_left_q;
  logic [NUM_PC_IDS-1:0]                two_left_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pulse_q <= '0;
    end else begin
      credit_pulse_q <= credit_pulse;
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_PC_IDS; p++) begin
      count_next[p] = count_q[p];
      if (credit_pulse_q[p] && !sent_pcs[p]) begin
        count_next[p] = count_q[p] + 1'b1;
      end else if (!credit_pulse_q[p] && sent_pcs[p]) begin
        count_next[p] = count_q[p] - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PC_IDS; p++) begin
      if (!rst_n) begin
        count_q[p] <= CREDIT_W'(QUEUE_DEPTH);
        one_left_q[p] <= 1'b1;
        two_left_q[p] <= 1'b1;
        full[p] <= 1'b1;
      end else begin
        count_q[p] <= count_next[p];
        one_left_q[p] <= count_next[p] != '0;
        two_left_q[p] <= count_next[p] > CREDIT_W'(1);
        full[p] <= count_next[p] == CREDIT_W'(QUEUE_DEPTH);
      end
    end
  end

  // A send is counted from the send register, a cycle after the pool chose it, so the class takes
  // its own send register off the count it sees.
  always_comb begin
    for (int p = 0; p < NUM_PC_IDS; p++) begin
      available[p] = (send_valid && send_pc == 4'(p)) ? two_left_q[p] : one_left_q[p];
    end
  end

endmodule
