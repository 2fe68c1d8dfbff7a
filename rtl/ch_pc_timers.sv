// Bank, activation-window and turnaround timers of one pseudo-channel. An ACT or REFSB loads them
// one cycle after the sequencer decided it, from registered copies, with every busy time one cycle
// shorter, so each timer runs out in the same cycle as if it had been loaded at once. The outputs give
// the state for the next cycle, which the sequencer and the queue register ahead of the slot.
module ch_pc_timers
  import hbmc_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        activate,
  input  logic        activate_write,
  input  logic        refresh,
  input  logic [3:0]  event_bank,
  input  logic        refresh_now,
  input  logic        precharge_all,
  input  logic        refresh_ahead,
  input  logic        refresh_ahead_next,
  input  logic        refresh_entry,

  output logic [15:0] bank_ready_next,
  output logic        activate_ok_next,
  output logic        read_ok_next,
  output logic        write_ok_next,
  output logic        refresh_ok_next,
  output logic [3:0]  refresh_bank
);

  localparam int BANK_TIMER_W = 7;

  // Rule 6 keeps a PC's refresh entries 8 rows apart, so at most six fall within one lookahead.
  localparam int PENDING_MAX = 6;

  logic                    started_q;
  logic [15:0]             rotation_q;
  logic [PENDING_MAX-1:0]  pending_q;
  logic [1:0]              window_q;

  logic                    activation;
  logic [BANK_TIMER_W-1:0] bank_busy;
  logic [15:0]             bank_load;
  logic [15:0]             bank_expired_next;
  logic                    spacing_expired_next;
  logic [3:0]              window_expired_next;
  logic [1:0]              window_next;
  logic                    started_next;
  logic [15:0]             rotation_next;
  logic [PENDING_MAX-1:0]  pending_next;
  logic [PENDING_MAX:0]    following_select_next;
  logic [15:0]             pending_banks_next;
  logic [15:0]             following_bank_next;
  logic [15:0]             refresh_hold_next;

  assign activation = activate || refresh;

  function automatic logic [15:0] rotate(input logic [15:0] banks, input int steps);
    logic [15:0] rotated;
    for (int b = 0; b < 16; b++) begin
      rotated[(b + steps) % 16] = banks[b];
    end
    return rotated;
  endfunction

  // bank busy times
  always_comb begin
    if (precharge_all) begin
      bank_busy = BANK_TIMER_W'(T_RP - 1);
    end else if (refresh) begin
      bank_busy = BANK_TIMER_W'(T_RFCSB - 2);
    end else if (activate_write) begin
      bank_busy = BANK_TIMER_W'(BUSY_WRITE - 2);
    end else begin
      bank_busy = BANK_TIMER_W'(BUSY_READ - 2);
    end
  end

  for (genvar b = 0; b < 16; b++) begin : g_bank
    assign bank_load[b] = precharge_all || (activation && event_bank == 4'(b));

    ch_down_timer #(
      .WIDTH(BANK_TIMER_W)
    ) u_bank_timer (
      .clk         (clk),
      .reset       (reset),
      .load        (bank_load[b]),
      .value       (bank_busy),
      .expired_next(bank_expired_next[b])
    );
  end

  // tRRD after an ACT, tRREFD after a REFSB
  ch_down_timer #(
    .WIDTH(3)
  ) u_spacing_timer (
    .clk         (clk),
    .reset       (reset),
    .load        (activation),
    .value       (refresh ? 3'(T_RREFD - 2) : 3'(T_RRD - 2)),
    .expired_next(spacing_expired_next)
  );

  // four-activation window
  for (genvar k = 0; k < 4; k++) begin : g_window
    ch_down_timer #(
      .WIDTH(4)
    ) u_window_timer (
      .clk         (clk),
      .reset       (reset),
      .load        (activation && window_q == 2'(k)),
      .value       (4'(T_FAW - 2)),
      .expired_next(window_expired_next[k])
    );
  end

  // read-write turnaround
  ch_down_timer #(
    .WIDTH(4)
  ) u_write_gap_timer (
    .clk         (clk),
    .reset       (reset),
    .load        (activate && !activate_write),
    .value       (4'(GAP_READ_TO_WRITE - 2)),
    .expired_next(write_ok_next)
  );

  ch_down_timer #(
    .WIDTH(4)
  ) u_read_gap_timer (
    .clk         (clk),
    .reset       (reset),
    .load        (activate && activate_write),
    .value       (4'(GAP_WRITE_TO_READ - 2)),
    .expired_next(read_ok_next)
  );

  // start, window pointer, refresh rotation
  // The rotation follows the REFSB in its own cycle, as the lookahead needs. The pending count drops
  // in the slot of every refresh entry, also one whose REFSB is skipped and leaves the rotation as it is.
  assign started_next = started_q || precharge_all;
  assign window_next = window_q + 2'(activation);
  assign rotation_next = refresh_now ? {rotation_q[14:0], rotation_q[15]} : rotation_q;

  // We keep the pending count as a thermometer code, so the bank hold below stays a few gates deep
  // on its way to the queues' ready terms.
  always_comb begin
    if (refresh_ahead && !refresh_entry) begin
      pending_next = {pending_q[PENDING_MAX-2:0], 1'b1};
    end else if (refresh_entry && !refresh_ahead) begin
      pending_next = {1'b0, pending_q[PENDING_MAX-1:1]};
    end else begin
      pending_next = pending_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      started_q <= 1'b0;
      window_q <= '0;
      rotation_q <= 16'h0001;
      pending_q <= '0;
    end else begin
      started_q <= started_next;
      window_q <= window_next;
      rotation_q <= rotation_next;
      pending_q <= pending_next;
    end
  end

  // banks held for refresh
  // Pending entries hold the rotation bank and the banks after it, one each. The lookahead row itself
  // holds the bank after those, so the hold starts in that very slot.
  assign following_select_next = {pending_next, 1'b1} & ~{1'b0, pending_next};

  always_comb begin
    pending_banks_next = '0;
    following_bank_next = '0;
    for (int k = 0; k <= PENDING_MAX; k++) begin
      if (k < PENDING_MAX && pending_next[k]) begin
        pending_banks_next = pending_banks_next | rotate(rotation_next, k);
      end
      if (following_select_next[k]) begin
        following_bank_next = following_bank_next | rotate(rotation_next, k);
      end
    end
  end

  assign refresh_hold_next = pending_banks_next | (following_bank_next & {16{refresh_ahead_next}});

  // state for the next cycle
  assign bank_ready_next = bank_expired_next & ~refresh_hold_next;

  assign activate_ok_next = started_next && spacing_expired_next && window_expired_next[window_next];
  assign refresh_ok_next = activate_ok_next && |(bank_expired_next & rotation_next);

  always_comb begin
    refresh_bank = '0;
    for (int b = 0; b < 16; b++) begin
      if (rotation_q[b]) begin
        refresh_bank = refresh_bank | 4'(b);
      end
    end
  end

endmodule
