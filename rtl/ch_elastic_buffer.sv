// Elastic buffer of one read dword. The capture register at the pins and the eight entries run on the
// dword's read clock, which advances a Gray write pointer for every captured beat. The core side sees
// that pointer through two flops, reads the entry at its own read pointer, and sends its Gray read
// pointer back the same way so that the write side drops beats instead of overrunning a full buffer.
// A read-path reset only drops beats, so the pointer that the core sees always counts written entries.
// Each entry also keeps two marks, whether its beat came right after another one and whether another
// one came right after it, so the core can tell a whole burst's first and second beats from a lone beat
// and see a lost beat that the pointers cannot.
module ch_elastic_buffer (
  input  logic        read_clock,
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        clear_n,
  input  logic        pointer_clear_n,
  input  logic        rd_valid,
  input  logic [63:0] rd_data,

  input  logic        clk,
  input  logic        reset,
  input  logic        pop,
  input  logic        align,
  output logic        present,
  output logic [63:0] data,
  output logic        second,
  output logic        paired,
  output logic        ready
);

  function automatic logic [3:0] to_gray(input logic [3:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [3:0] to_binary(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  logic        read_clk;
  logic        read_reset_n;
  logic        pointer_reset_n;

  logic        capture_valid_q;
  logic        previous_valid_q;
  logic [63:0] capture_data_q;
  logic [3:0]  write_binary_q;
  logic [3:0]  write_gray_q;
  logic [63:0] entry [8];
  logic [7:0]  entry_second;
  logic [7:0]  entry_paired;
  logic        written_q;
  logic [2:0]  written_index_q;
  logic [3:0]  read_binary_q;
  logic [3:0]  read_gray_q;

  logic [3:0]  read_gray_synced;
  logic [3:0]  write_gray_synced;
  logic [3:0]  write_binary_next;
  logic [3:0]  read_binary_next;
  logic        full;
  logic        write_entry;

  // read clock and its reset
  clock_mux u_clock_mux (
    .clk_func(read_clock),
    .clk_scan(scan_clk),
    .select  (test_mode),
    .clk_out (read_clk)
  );

  reset_sync u_reset_sync (
    .clk        (read_clk),
    .clear_n    (clear_n),
    .test_mode  (test_mode),
    .reset_n_out(read_reset_n)
  );

  // The write pointer has a reset of its own, from the core reset alone. If a read-path reset cleared
  // it, the core could take entries that no beat had written in the cycles before it sees that reset.
  reset_sync u_pointer_reset_sync (
    .clk        (read_clk),
    .clear_n    (pointer_clear_n),
    .test_mode  (test_mode),
    .reset_n_out(pointer_reset_n)
  );

  // capture at the pins
  always_ff @(posedge read_clk) begin
    if (!read_reset_n) begin
      capture_valid_q <= 1'b0;
      previous_valid_q <= 1'b0;
    end else begin
      capture_valid_q <= rd_valid;
      previous_valid_q <= capture_valid_q;
    end
    capture_data_q <= rd_data;
  end

  // write side
  sync_2ff #(
    .WIDTH(4)
  ) u_read_pointer_sync (
    .clk(read_clk),
    .d  (read_gray_q),
    .q  (read_gray_synced)
  );

  assign full = write_gray_q == {~read_gray_synced[3:2], read_gray_synced[1:0]};
  assign write_entry = capture_valid_q && !full;
  assign write_binary_next = write_binary_q + 4'd1;

  always_ff @(posedge read_clk) begin
    if (!pointer_reset_n) begin
      write_binary_q <= '0;
      write_gray_q <= '0;
    end else if (write_entry) begin
      write_binary_q <= write_binary_next;
      write_gray_q <= to_gray(write_binary_next);
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic        entry_clk;
    logic [63:0] entry_q;
    logic        second_q;

    clock_gate u_clock_gate (
      .clk        (read_clk),
      .enable     (write_entry && write_binary_q[2:0] == 3'(i)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= capture_data_q;
      second_q <= previous_valid_q;
    end

    assign entry[i] = entry_q;
    assign entry_second[i] = second_q;
  end

  // Whether a beat followed is known one edge after the entry is written. The core needs two edges of
  // its own to see that entry's pointer step, so a release that finds the entry finds its mark settled.
  always_ff @(posedge read_clk) begin
    if (!read_reset_n) begin
      written_q <= 1'b0;
    end else begin
      written_q <= write_entry;
    end
    written_index_q <= write_binary_q[2:0];
  end

  for (genvar i = 0; i < 8; i++) begin : g_paired
    logic paired_q;

    always_ff @(posedge read_clk) begin
      if (written_q && written_index_q == 3'(i)) begin
        paired_q <= write_entry;
      end
    end

    assign entry_paired[i] = paired_q;
  end

  // read side
  sync_2ff #(
    .WIDTH(4)
  ) u_write_pointer_sync (
    .clk(clk),
    .d  (write_gray_q),
    .q  (write_gray_synced)
  );

  sync_2ff #(
    .WIDTH(1)
  ) u_ready_sync (
    .clk(clk),
    .d  (read_reset_n),
    .q  (ready)
  );

  assign read_binary_next = read_binary_q + 4'd1;

  // Alignment moves the read pointer by several steps at once, so the write side may see a false
  // full for a few cycles. The core aligns only when no read data is due, so no beat is lost.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_binary_q <= '0;
      read_gray_q <= '0;
    end else if (align) begin
      read_binary_q <= to_binary(write_gray_synced);
      read_gray_q <= write_gray_synced;
    end else if (pop) begin
      read_binary_q <= read_binary_next;
      read_gray_q <= to_gray(read_binary_next);
    end
  end

  assign present = read_gray_q != write_gray_synced;
  assign data = entry[read_binary_q[2:0]];
  assign second = entry_second[read_binary_q[2:0]];
  assign paired = entry_paired[read_binary_q[2:0]];

endmodule
