// Dispatch pool of one class port: sixteen decoded requests waiting for a queue credit.
// Entries are kept in the order in which they took their tags, the oldest at entry 0. Each cycle the
// oldest entry whose PC has a credit moves to the send register, the younger ones close the gap, and
// a new request joins behind the last valid entry.
module top_dispatch_pool
  import hbmc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       push,
  input  logic [3:0]                 push_pc,
  input  logic                       push_write,
  input  logic [3:0]                 push_bank,
  input  logic [13:0]                push_row,
  input  logic [4:0]                 push_col,
  input  logic [TAG_W-1:0]           push_tag,
  output logic                       full,

  input  logic [NUM_PC_IDS-1:0]      available,
  output logic [NUM_PC_IDS-1:0]      waiting_pcs,

  output logic                       send_valid,
  output logic [3:0]                 send_pc,
  output logic                       send_write,
  output logic [3:0]                 send_bank,
  output logic [13:0]                send_row,
  output logic [4:0]                 send_col,
  output logic [TAG_W-1:0]           send_tag
);

  localparam int ENTRIES = 16;

  typedef struct packed {
    logic [3:0]       pc;
    logic             write;
    logic [3:0]       bank;
    logic [13:0]      row;
    logic [4:0]       col;
    logic [TAG_W-1:0] tag;
  } entry_t;

  entry_t [ENTRIES-1:0]   entry_q;
  logic [ENTRIES-1:0]     valid_q;
  entry_t                 push_entry;
  logic [ENTRIES-1:0]     ready;
  logic [ENTRIES-1:0]     pick;
  logic [ENTRIES-1:0]     shift;
  logic                   send;
  entry_t                 picked;
  logic [ENTRIES-1:0]     valid_kept;
  logic [ENTRIES-1:0]     push_slot;

  assign push_entry.pc = push_pc;
  assign push_entry.write = push_write;
  assign push_entry.bank = push_bank;
  assign push_entry.row = push_row;
  assign push_entry.col = push_col;
  assign push_entry.tag = push_tag;

  assign full = valid_q[ENTRIES-1];

  // oldest entry with a credit
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      ready[e] = valid_q[e] && available[entry_q[e].pc];
    end
  end

  assign pick = ready & (~ready + 1'b1);
  assign send = ready != '0;

  always_comb begin
    picked = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (pick[e]) begin
        picked = picked | entry_q[e];
      end
    end
  end

  // close the gap, then join behind the last valid entry
  for (genvar e = 0; e < ENTRIES; e++) begin : g_shift
    assign shift[e] = pick[e:0] != '0;
  end

  always_comb begin
    for (int e = 0; e < ENTRIES - 1; e++) begin
      valid_kept[e] = shift[e] ? valid_q[e + 1] : valid_q[e];
    end
    valid_kept[ENTRIES-1] = valid_q[ENTRIES-1] && !shift[ENTRIES-1];
    for (int e = 0; e < ENTRIES; e++) begin
      push_slot[e] = push && !valid_kept[e] && (e == 0 || valid_kept[e - 1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= valid_kept | push_slot;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (push_slot[e]) begin
        entry_q[e] <= push_entry;
      end else if (shift[e] && e < ENTRIES - 1) begin
        entry_q[e] <= entry_q[(e + 1) % ENTRIES];
      end
    end
  end

  // send register, driving the lanes to the partitions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_valid <= 1'b0;
    end else begin
      send_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      send_pc <= picked.pc;
      send_write <= picked.write;
      send_bank <= picked.bank;
      send_row <= picked.row;
      send_col <= picked.col;
      send_tag <= picked.tag;
    end
  end

  // PCs with a request here, for the drain
  always_comb begin
    waiting_pcs = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (valid_q[e]) begin
        waiting_pcs[entry_q[e].pc] = 1'b1;
      end
    end
    if (send_valid) begin
      waiting_pcs[send_pc] = 1'b1;
    end
  end

endmodule
