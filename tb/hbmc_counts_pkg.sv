// Slot and class-port counters of the throughput runs, filled by the bound monitors
package hbmc_counts_pkg;

  import hbmc_pkg::*;

  localparam int TAGS = 1 << TAG_W;

  // Outcome of a read or write position. A lost position takes the first cause in the order in
  // which the sequencer decides: its PC's timers, then the queue.
  localparam int USED = 0;
  localparam int NO_REQUEST = 1;
  localparam int BANK_BUSY = 2;
  localparam int REFRESH = 3;
  localparam int SAME_ADDRESS = 4;
  localparam int ACTIVATION_WINDOW = 5;
  localparam int TURNAROUND = 6;
  localparam int READ_PATH = 7;
  localparam int UNEXPLAINED = 8;
  localparam int OUTCOMES = 9;

  // why the head register of a class port kept its request
  localparam int HEAD_TAG = 0;
  localparam int HEAD_POOL = 1;
  localparam int HEAD_HOLD = 2;
  localparam int HEAD_WRITE_BUFFER = 3;
  localparam int HEAD_CONFIG = 4;
  localparam int HEAD_CAUSES = 5;

  // parts of a request's latency
  localparam int PART_PORT = 0;
  localparam int PART_QUEUE = 1;
  localparam int PART_ACCESS = 2;
  localparam int PART_ORDER = 3;
  localparam int PARTS = 4;

  // slot positions, by PC and direction
  longint slot_count [NUM_PC_IDS][2][OUTCOMES];
  longint refresh_entries [NUM_PC_IDS];
  longint refresh_issued [NUM_PC_IDS];
  longint mispredicted [NUM_PC_IDS];
  longint lost_full [NUM_PC_IDS];
  longint candidates [NUM_PC_IDS];
  longint occupancy [NUM_PC_IDS];
  longint refresh_occupancy [NUM_PC_IDS];

  // class ports
  longint accepted [NUM_CLASSES];
  longint answered [NUM_CLASSES];
  longint port_stalled [NUM_CLASSES];
  longint head_held [NUM_CLASSES][HEAD_CAUSES];
  longint credit_elsewhere [NUM_CLASSES];
  longint pool_stopped [NUM_CLASSES];
  longint response_not_taken [NUM_CLASSES];
  longint response_held [NUM_CLASSES];
  longint held_done_sum [NUM_CLASSES];
  longint tags_in_use [NUM_CLASSES][TAGS + 1];

  // times of the request that holds each tag
  longint accept_cycle [NUM_CLASSES][TAGS];
  longint take_cycle [NUM_CLASSES][TAGS];
  longint act_cycle [NUM_CLASSES][TAGS];
  longint done_cycle [NUM_CLASSES][TAGS];
  bit refresh_held [NUM_CLASSES][TAGS];

  // every response in the window
  int latency [NUM_CLASSES][$];
  longint part_sum [NUM_CLASSES][PARTS];
  longint part_max [NUM_CLASSES][PARTS];
  longint parted [NUM_CLASSES];

  // queue wait of requests that waited on refresh at some time, and of the others
  int queue_wait [NUM_CLASSES][2][$];

  function automatic bit in_window(longint now, longint first, longint last);
    return now >= first && now < last;
  endfunction

  // value at fraction q of the sorted list
  function automatic int percentile(int values [$], real q);
    int sorted [$];
    int index;
    if (values.size() == 0)
      return 0;
    sorted = values;
    sorted.sort();
    index = $rtoi(q * real'(sorted.size() - 1));
    return sorted[index];
  endfunction

  function automatic real mean_of(int values [$]);
    longint sum;
    sum = 0;
    foreach (values[i])
      sum += values[i];
    return values.size() == 0 ? 0.0 : real'(sum) / real'(values.size());
  endfunction

endpackage
