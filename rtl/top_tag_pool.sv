// Free tags of one class port, with a candidate ready in each buffer bank
module top_tag_pool
  import hbmc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       take,
  input  logic                       take_bank,
  input  logic [TAG_W-1:0]           take_tag,
  input  logic                       release_valid,
  input  logic [TAG_W-1:0]           release_tag,

  output logic [1:0]                 candidate_valid,
  output logic [1:0][TAG_W-1:0]      candidate
);

  localparam int TAGS = 1 << TAG_W;
  localparam int BANK_TAGS = TAGS / 2;

  logic [TAGS-1:0]                   free_q;
  logic [1:0]                        index_valid_q;
  logic [1:0][TAG_W-2:0]             index_q;
  logic [1:0][BANK_TAGS-1:0]         bank_free;
  logic [1:0][BANK_TAGS-1:0]         others_free;
  logic [1:0]                        next_valid;
  logic [1:0][TAG_W-2:0]             next_index;

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (!rst_n) begin
        free_q[t] <= 1'b1;
      end else if (release_valid && release_tag == TAG_W'(t)) begin
        free_q[t] <= 1'b1;
      end else if (take && take_tag == TAG_W'(t)) begin
        free_q[t] <= 1'b0;
      end
    end
  end

  // The next candidate is looked for among the free tags other than the current one, so that a
  // take only selects between two registered values and never waits for the search.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < BANK_TAGS; i++) begin
        bank_free[b][i] = free_q[2 * i + b];
      end
      others_free[b] = bank_free[b];
      if (index_valid_q[b]) begin
        others_free[b][index_q[b]] = 1'b0;
      end
      next_valid[b] = others_free[b] != '0;
      next_index[b] = '0;
      for (int i = BANK_TAGS - 1; i >= 0; i--) begin
        if (others_free[b][i]) begin
          next_index[b] = (TAG_W - 1)'(i);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!rst_n) begin
        index_valid_q[b] <= 1'b0;
      end else if (!index_valid_q[b] || (take && take_bank == b[0])) begin
        index_valid_q[b] <= next_valid[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!index_valid_q[b] || (take && take_bank == b[0])) begin
        index_q[b] <= next_index[b];
      end
    end
  end

  // A take arrives here a cycle after the port chose its tag, which the candidate register still
  // holds. That bank therefore offers the search's result, the next free tag, for one cycle.
  for (genvar b = 0; b < 2; b++) begin : g_candidate
    logic taken;

    assign taken = take && take_bank == b[0];
    assign candidate_valid[b] = taken ? next_valid[b] : index_valid_q[b];
    assign candidate[b] = {taken ? next_index[b] : index_q[b], b[0]};
  end

endmodule
