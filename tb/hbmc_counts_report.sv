// Slot-loss table of the throughput window, printed when the window closes, bound into chalet_hbmc
module hbmc_counts_report
  import hbmc_pkg::*;
  import hbmc_tb_pkg::*;
  import hbmc_counts_pkg::*;
(
  input logic clk
);

  function automatic string outcome_line(longint counts [OUTCOMES]);
    longint positions;
    string line;
    positions = 0;
    for (int k = 0; k < OUTCOMES; k++)
      positions += counts[k];
    line = $sformatf("%4d", positions);
    for (int k = 0; k < OUTCOMES; k++)
      line = {line, $sformatf(" %4d", counts[k])};
    return line;
  endfunction

  function automatic void print_table();
    longint cycles;
    longint class_slots [NUM_CLASSES][2][OUTCOMES];
    longint class_refresh [NUM_CLASSES][2];
    longint class_mispredicted [NUM_CLASSES];
    longint class_full [NUM_CLASSES];
    longint class_candidates [NUM_CLASSES];
    longint class_occupancy [NUM_CLASSES][2];
    longint class_pcs [NUM_CLASSES];
    int owner [NUM_PC_IDS];
    string columns;

    cycles = window_end - window_start;
    for (int p = 0; p < NUM_PC_IDS; p++)
      owner[p] = chalet_hbmc.owner_valid[p] ? int'(chalet_hbmc.owner_class[p]) : -1;
    foreach (class_slots[c, d, k])
      class_slots[c][d][k] = 0;
    foreach (class_refresh[c, k])
      class_refresh[c][k] = 0;
    foreach (class_mispredicted[c]) begin
      class_mispredicted[c] = 0;
      class_full[c] = 0;
      class_candidates[c] = 0;
      class_occupancy[c][0] = 0;
      class_occupancy[c][1] = 0;
      class_pcs[c] = 0;
    end

    // one line a PC
    columns = " pos used none bank refr addr rrdw turn path othr";
    $display("SLOTS cycles %0d to %0d (%0d frames)", window_start, window_end - 1, cycles / SLOTS);
    $display("SLOTS pc    cl | read%s | write%s | refsb full cand  occ refq", columns, columns);
    for (int p = 0; p < NUM_PC_IDS; p++) begin
      longint positions;
      positions = 0;
      for (int d = 0; d < 2; d++)
        for (int k = 0; k < OUTCOMES; k++)
          positions += slot_count[p][d][k];
      $display("SLOTS ch%0d.%0d %3d | %s | %s  | %2d/%2d %4d %4.1f %4.1f %4.1f", p / 2, p % 2, owner[p],
               outcome_line(slot_count[p][0]), outcome_line(slot_count[p][1]), refresh_issued[p], refresh_entries[p],
               lost_full[p], positions == 0 ? 0.0 : real'(candidates[p]) / real'(positions),
               real'(occupancy[p]) / real'(cycles), real'(refresh_occupancy[p]) / real'(cycles));
      if (owner[p] >= 0) begin
        class_full[owner[p]] += lost_full[p];
        class_candidates[owner[p]] += candidates[p];
        class_occupancy[owner[p]][0] += occupancy[p];
        class_occupancy[owner[p]][1] += refresh_occupancy[p];
        class_pcs[owner[p]]++;
        for (int d = 0; d < 2; d++)
          for (int k = 0; k < OUTCOMES; k++)
            class_slots[owner[p]][d][k] += slot_count[p][d][k];
        class_refresh[owner[p]][0] += refresh_issued[p];
        class_refresh[owner[p]][1] += refresh_entries[p];
        class_mispredicted[owner[p]] += mispredicted[p];
      end
    end

    // totals per class
    for (int c = 0; c < NUM_CLASSES; c++) begin
      longint positions;
      positions = 0;
      for (int d = 0; d < 2; d++)
        for (int k = 0; k < OUTCOMES; k++)
          positions += class_slots[c][d][k];
      $display("SLOTS cl%0d  all | %s | %s  | %2d/%2d %4d %4.1f %4.1f %4.1f", c, outcome_line(class_slots[c][0]),
               outcome_line(class_slots[c][1]), class_refresh[c][0], class_refresh[c][1], class_full[c],
               positions == 0 ? 0.0 : real'(class_candidates[c]) / real'(positions),
               class_pcs[c] == 0 ? 0.0 : real'(class_occupancy[c][0]) / real'(cycles * class_pcs[c]),
               class_pcs[c] == 0 ? 0.0 : real'(class_occupancy[c][1]) / real'(cycles * class_pcs[c]));
    end

    // class ports
    $display("PORT  cl accepted answered stalled | head held: tag pool hold wbuf cfg | pool full, other PC free | rsp not taken | completed behind head read: cycles, mean");
    for (int c = 0; c < NUM_CLASSES; c++)
      $display("PORT  cl%0d %8d %8d %7d | %14d %6d %4d %4d %3d | %13d %15d | %13d | %23d %5.1f", c, accepted[c], answered[c],
               port_stalled[c], head_held[c][HEAD_TAG], head_held[c][HEAD_POOL], head_held[c][HEAD_HOLD],
               head_held[c][HEAD_WRITE_BUFFER], head_held[c][HEAD_CONFIG], pool_stopped[c], credit_elsewhere[c],
               response_not_taken[c], response_held[c], response_held[c] == 0 ? 0.0 : real'(held_done_sum[c]) / real'(response_held[c]));

    // tags in use, cycles of the window
    $display("TAGS  cl  mean  p50  p90  max  cycles at %0d", TAGS);
    for (int c = 0; c < NUM_CLASSES; c++) begin
      int in_use [$];
      for (int n = 0; n <= TAGS; n++)
        for (longint k = 0; k < tags_in_use[c][n]; k++)
          in_use.push_back(n);
      $display("TAGS  cl%0d %5.1f %4d %4d %4d  %4d", c, mean_of(in_use), percentile(in_use, 0.5), percentile(in_use, 0.9),
               percentile(in_use, 1.0), tags_in_use[c][TAGS]);
    end

    // latency from acceptance to the response transfer, and its mean parts
    $display("LAT   cl  mean  p50  p90  p99  max | parts mean (max): port, queue, access, order");
    for (int c = 0; c < NUM_CLASSES; c++) begin
      string parts;
      parts = "";
      for (int k = 0; k < PARTS; k++)
        parts = {parts, $sformatf(" %5.1f (%3d)", parted[c] == 0 ? 0.0 : real'(part_sum[c][k]) / real'(parted[c]),
                                  part_max[c][k])};
      $display("LAT   cl%0d %5.1f %4d %4d %4d %4d |%s", c, mean_of(latency[c]), percentile(latency[c], 0.5),
               percentile(latency[c], 0.9), percentile(latency[c], 0.99), percentile(latency[c], 1.0), parts);
    end

    // time from tag to ACT, for requests that waited on a bank held by refresh and for the others
    $display("QUEUE cl | refresh-held: count mean  p90  max | others: count mean  p90  max");
    for (int c = 0; c < NUM_CLASSES; c++)
      $display("QUEUE cl%0d | %19d %5.1f %4d %4d | %13d %5.1f %4d %4d", c, queue_wait[c][1].size(), mean_of(queue_wait[c][1]),
               percentile(queue_wait[c][1], 0.9), percentile(queue_wait[c][1], 1.0), queue_wait[c][0].size(),
               mean_of(queue_wait[c][0]), percentile(queue_wait[c][0], 0.9), percentile(queue_wait[c][0], 1.0));

    // cross-checks against the bench's own window count
    $display("CHECK responses in the window: %0d counted here, %0d by the bench", answered[0] + answered[1] + answered[2] + answered[3],
             window_responses);
    for (int c = 0; c < NUM_CLASSES; c++)
      $display("CHECK cl%0d positions whose outcome was not the one decided a cycle ahead: %0d", c, class_mispredicted[c]);
  endfunction

  always @(posedge clk)
    if (window_end > 0 && cycle == window_end)
      print_table();

endmodule
