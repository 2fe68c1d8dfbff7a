// Completion queue of one class port: completed tags in the order in which they completed.
// Up to four requests complete in one cycle, and they are entered in the order of the inputs. The
// four oldest entries sit in a window of registers that the read-ahead and the answer stage read,
// and the others wait in a FIFO behind it. While the FIFO is empty new entries go straight into the
// window, so a completion is visible there in the next cycle.
module top_completion_queue
  import hbmc_pkg::*;
#(
  parameter int WIDTH = TAG_W + 3
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic [3:0]                 push_valid,
  input  logic [3:0][WIDTH-1:0]      push_entry,
  input  logic                       pop,

  output logic [3:0]                 window_valid,
  output logic [3:0][WIDTH-1:0]      window
);

  localparam int DEPTH = 1 << TAG_W;
  localparam int WINDOW = 4;

  logic [TAG_W:0]             write_ptr_q;
  logic [TAG_W:0]             read_ptr_q;
  logic [2:0]                 window_count_q;
  logic [WIDTH-1:0]           fifo_q [DEPTH];
  logic                       fifo_empty;
  logic [WIDTH-1:0]           fifo_head;
  logic [3:0][2:0]            position;
  logic [2:0]                 push_count;
  logic [2:0]                 space;
  logic [2:0]                 to_window;
  logic [2:0]                 to_fifo;
  logic [2:0]                 kept_count;
  logic                       refill;
  logic [3:0]                 lane_valid;
  logic [3:0][WIDTH-1:0]      lane;
  logic [3:0][1:0]            bank_lane;
  logic [3:0]                 bank_load;
  logic [3:0][WIDTH-1:0]      bank_data;
  logic [3:0][TAG_W-3:0]      bank_row;
  logic [3:0][WIDTH-1:0]      window_next;

  assign fifo_empty = write_ptr_q == read_ptr_q;
  assign fifo_head = fifo_q[read_ptr_q[TAG_W-1:0]];

  // order of this cycle's entries
  always_comb begin
    push_count = '0;
    for (int i = 0; i < 4; i++) begin
      position[i] = push_count;
      push_count = push_count + 3'(push_valid[i]);
    end
  end

  // The split between window and FIFO uses the registered window count, not the pop, to keep the
  // answer stage off the FIFO's write enables. A pop into a full window costs one cycle at most.
  assign space = 3'(WINDOW) - window_count_q;
  assign to_window = !fifo_empty ? 3'd0 : (push_count < space ? push_count : space);
  assign to_fifo = push_count - to_window;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      lane_valid[j] = 3'(j) < to_fifo;
      lane[j] = '0;
      for (int i = 0; i < 4; i++) begin
        if (push_valid[i] && position[i] == to_window + 3'(j)) begin
          lane[j] = lane[j] | push_entry[i];
        end
      end
    end
  end

  // FIFO
  // Entry e sits in bank e mod 4. Four consecutive entries lie in four banks, so each bank takes at
  // most one lane a cycle and its entries share one data bus instead of a four-way select each.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [TAG_W-1:0] index;
      bank_lane[b] = 2'(b) - write_ptr_q[1:0];
      bank_load[b] = lane_valid[bank_lane[b]];
      bank_data[b] = lane[bank_lane[b]];
      index = write_ptr_q[TAG_W-1:0] + TAG_W'(bank_lane[b]);
      bank_row[b] = index[TAG_W-1:2];
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_load[e % 4] && bank_row[e % 4] == (TAG_W - 2)'(e / 4)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= bank_data[e % 4];
    end

    assign fifo_q[e] = entry_q;
  end

  // window
  assign kept_count = window_count_q - 3'(pop);
  assign refill = !fifo_empty && kept_count < 3'(WINDOW);

  always_comb begin
    for (int w = 0; w < WINDOW; w++) begin
      window_next[w] = window[w];
      if (3'(w) < kept_count) begin
        if (pop && w < WINDOW - 1) begin
          window_next[w] = window[(w + 1) % WINDOW];
        end
      end else if (refill) begin
        if (3'(w) == kept_count) begin
          window_next[w] = fifo_head;
        end
      end else begin
        for (int i = 0; i < 4; i++) begin
          if (push_valid[i] && position[i] < to_window && kept_count + position[i] == 3'(w)) begin
            window_next[w] = push_entry[i];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      window_count_q <= '0;
    end else begin
      write_ptr_q <= write_ptr_q + (TAG_W + 1)'(to_fifo);
      read_ptr_q <= read_ptr_q + (TAG_W + 1)'(refill);
      window_count_q <= kept_count + 3'(refill) + to_window;
    end
  end

  always_ff @(posedge clk) begin
    window <= window_next;
  end

  always_comb begin
    for (int w = 0; w < WINDOW; w++) begin
      window_valid[w] = 3'(w) < window_count_q;
    end
  end

endmodule
