// Request queue of one pseudo-channel. A request keeps the entry it was pushed into until its bundle
// issues. At push we record which older entries go to the same address (bank, row and column), and
// the request waits until all of them have left, so requests to one address keep their order while
// others may pass. Every cycle we also register which entries could serve a read slot and a write slot
// in the next cycle, so that the slot itself only takes the oldest registered candidate. Younger
// requests of the other direction can keep a bank busy at every entry of a request's direction, so
// once the oldest request has been the oldest for AGE_LIMIT cycles we close its bank to that direction
// until it issues.
module ch_request_queue
  import hbmc_pkg::*;
#(
  parameter int DEPTH = QUEUE_DEPTH
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             push_valid,
  input  logic             push_write,
  input  logic [3:0]       push_bank,
  input  logic [13:0]      push_row,
  input  logic [4:0]       push_col,
  input  logic [1:0]       push_class,
  input  logic [TAG_W-1:0] push_tag,

  input  logic             select_read_next,
  input  logic             select_write_next,
  input  logic [15:0]      bank_ready_next,

  output logic             found,
  output logic [3:0]       pick_bank,
  output logic [13:0]      pick_row,
  output logic [4:0]       pick_col,
  output logic [1:0]       pick_class,
  output logic [TAG_W-1:0] pick_tag
);

  typedef struct packed {
    logic             write;
    logic [3:0]       bank;
    logic [13:0]      row;
    logic [4:0]       col;
    logic [1:0]       class_id;
    logic [TAG_W-1:0] tag;
  } request_t;

  localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;
  localparam int AGE_W = $clog2(AGE_LIMIT + 1);
  localparam int SELECT_COPIES = 2;

  // bit of the pair (first, second), first < second
  function automatic int pair_index(input int first, input int second);
    return first * DEPTH - first * (first + 1) / 2 + second - first - 1;
  endfunction

  request_t         entry [DEPTH];
  logic [DEPTH-1:0] valid_q;
  logic [DEPTH-1:0] leave_q;
  logic [DEPTH-1:0] eligible_read_q;
  logic [DEPTH-1:0] eligible_write_q;
  logic [PAIRS-1:0] first_older_q;

  request_t         push_entry;
  logic [DEPTH-1:0] free;
  logic [DEPTH-1:0] push_slot;
  logic [DEPTH-1:0] address_match;
  logic [DEPTH-1:0] remain;
  logic [DEPTH-1:0] valid_next;
  logic [DEPTH-1:0] depend_next [DEPTH];
  logic [DEPTH-1:0] write_next;
  logic [DEPTH-1:0] ready_next;
  logic [DEPTH-1:0] older [DEPTH];
  logic [DEPTH-1:0] candidate;
  logic [DEPTH-1:0] pick;

  logic [DEPTH-1:0] oldest;
  logic [DEPTH-1:0] oldest_q;
  logic [AGE_W-1:0] age_q;
  request_t         oldest_entry;
  logic             hold_q;
  logic             hold_write_q;
  logic [3:0]       hold_bank_q;
  logic [15:0]      closed_to_read;
  logic [15:0]      closed_to_write;

  // push into the lowest free entry
  // An entry that issued in the previous cycle is still counted as taken here, and it is freed
  // at the end of this cycle. Its credit reaches the top in this same cycle, so no push needs it yet.
  assign free = ~valid_q;
  assign push_slot = push_valid ? (free & (~free + DEPTH'(1))) : '0;

  assign push_entry.write = push_write;
  assign push_entry.bank = push_bank;
  assign push_entry.row = push_row;
  assign push_entry.col = push_col;
  assign push_entry.class_id = push_class;
  assign push_entry.tag = push_tag;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic     entry_clk;
    request_t entry_q;

    clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (push_slot[i]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_entry;
    end

    assign entry[i] = entry_q;
    assign address_match[i] = entry_q.bank == push_bank && entry_q.row == push_row
                              && entry_q.col == push_col;
  end

  // occupancy
  assign remain = valid_q & ~leave_q;
  assign valid_next = remain | push_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '0;
      leave_q <= '0;
    end else begin
      valid_q <= valid_next;
      leave_q <= pick;
    end
  end

  // age pairs
  // A new entry is younger than every valid one. Pairs with an invalid entry are never read.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = i + 1; j < DEPTH; j++) begin
        if (push_slot[j]) begin
          first_older_q[pair_index(i, j)] <= 1'b1;
        end else if (push_slot[i]) begin
          first_older_q[pair_index(i, j)] <= 1'b0;
        end
      end
    end
  end

  // older[i][j] is set when entry j is older than entry i
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        if (j < i) begin
          older[i][j] = first_older_q[pair_index(j, i)];
        end else if (j > i) begin
          older[i][j] = !first_older_q[pair_index(i, j)];
        end else begin
          older[i][j] = 1'b0;
        end
      end
    end
  end

  // same-address dependencies
  // Row i lists the older entries to the same address that entry i waits for. A column clears when
  // its entry leaves.
  for (genvar i = 0; i < DEPTH; i++) begin : g_depend
    for (genvar j = 0; j < DEPTH; j++) begin : g_column
      if (i == j) begin : g_self
        assign depend_next[i][j] = 1'b0;
      end else begin : g_other
        logic bit_q;

        assign depend_next[i][j] = push_slot[i] ? remain[j] && address_match[j]
                                                : bit_q && !leave_q[j];

        always_ff @(posedge clk) begin
          bit_q <= depend_next[i][j];
        end
      end
    end
  end

  // age of the oldest entry
  // An entry that issued in the previous cycle no longer counts, so the next one starts its count.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      oldest[i] = remain[i] && !(|(remain & older[i]));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      oldest_q <= '0;
      age_q <= '0;
    end else begin
      oldest_q <= oldest;
      if (oldest != oldest_q) begin
        age_q <= '0;
      end else if (age_q != AGE_W'(AGE_LIMIT)) begin
        age_q <= age_q + AGE_W'(1);
      end
    end
  end

  always_comb begin
    oldest_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      oldest_entry = oldest_entry | (entry[i] & {$bits(request_t){oldest_q[i]}});
    end
  end

  // bank closed to the other direction
  always_ff @(posedge clk) begin
    if (reset) begin
      hold_q <= 1'b0;
      hold_write_q <= 1'b0;
      hold_bank_q <= '0;
    end else begin
      hold_q <= age_q == AGE_W'(AGE_LIMIT) && oldest == oldest_q && oldest_q != '0;
      hold_write_q <= oldest_entry.write;
      hold_bank_q <= oldest_entry.bank;
    end
  end

  assign closed_to_read = hold_q && hold_write_q ? 16'(1) << hold_bank_q : '0;
  assign closed_to_write = hold_q && !hold_write_q ? 16'(1) << hold_bank_q : '0;

  // candidates for the next slot
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic [3:0] bank;
      bank = push_slot[i] ? push_bank : entry[i].bank;
      write_next[i] = push_slot[i] ? push_write : entry[i].write;
      ready_next[i] = valid_next[i] && !(|depend_next[i]) && bank_ready_next[bank]
                      && !(write_next[i] ? closed_to_write[bank] : closed_to_read[bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      eligible_read_q <= '0;
      eligible_write_q <= '0;
    end else begin
      eligible_read_q <= ready_next & ~write_next;
      eligible_write_q <= ready_next & write_next;
    end
  end

  // slot selects, one copy for each half of the entries
  for (genvar copy = 0; copy < SELECT_COPIES; copy++) begin : g_select
    localparam int FIRST = copy * DEPTH / SELECT_COPIES;
    localparam int LAST = (copy + 1) * DEPTH / SELECT_COPIES - 1;

    logic select_read_q;
    logic select_write_q;

    // Kept apart in synthesis to halve the load on the slot's first gate.
    (* keep *) always_ff @(posedge clk) begin
      if (reset) begin
        select_read_q <= 1'b0;
        select_write_q <= 1'b0;
      end else begin
        select_read_q <= select_read_next;
        select_write_q <= select_write_next;
      end
    end

    for (genvar i = FIRST; i <= LAST; i++) begin : g_candidate
      assign candidate[i] = (select_read_q && eligible_read_q[i])
                            || (select_write_q && eligible_write_q[i]);
    end
  end

  // oldest candidate
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      pick[i] = candidate[i] && !(|(candidate & older[i]));
    end
  end

  // The sequencer knows the direction from its own select, so the write bit is not picked.
  always_comb begin
    pick_bank = '0;
    pick_row = '0;
    pick_col = '0;
    pick_class = '0;
    pick_tag = '0;
    for (int i = 0; i < DEPTH; i++) begin
      pick_bank = pick_bank | (entry[i].bank & {4{pick[i]}});
      pick_row = pick_row | (entry[i].row & {14{pick[i]}});
      pick_col = pick_col | (entry[i].col & {5{pick[i]}});
      pick_class = pick_class | (entry[i].class_id & {2{pick[i]}});
      pick_tag = pick_tag | (entry[i].tag & {TAG_W{pick[i]}});
    end
  end

  assign found = |candidate;

endmodule
