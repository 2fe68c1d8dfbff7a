// Read return of the channel. Every read bundle is released RELEASE cycles after its RDA, when we
// take both dwords of its PC from their elastic buffers into the deskew register, or mark the beat
// as an error if either buffer shows no data or an entry whose marks do not give that beat of a whole
// burst.
// An error or a read-path reset stops new reads, and once no read data has been due for 32 cycles
// every read pointer is set to its synchronized write pointer and reads resume.
module ch_read_return
  import hbmc_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,

  input  logic                              issue_valid,
  input  logic                              issue_write,
  input  logic                              issue_pc,
  input  logic [1:0]                        issue_class,
  input  logic [TAG_W-1:0]                  issue_tag,

  input  logic [NUM_PCS*NUM_DWORDS-1:0]     present,
  input  logic [NUM_PCS*NUM_DWORDS-1:0][63:0] data,
  input  logic [NUM_PCS*NUM_DWORDS-1:0]     second,
  input  logic [NUM_PCS*NUM_DWORDS-1:0]     paired,
  input  logic [NUM_PCS*NUM_DWORDS-1:0]     ready,
  output logic [NUM_PCS*NUM_DWORDS-1:0]     pop,
  output logic                              align,
  output logic                              read_path_ok_next,

  output logic                              up_rd_valid,
  output logic                              up_rd_last,
  output logic                              up_rd_err,
  output logic [1:0]                        up_rd_class,
  output logic [TAG_W-1:0]                  up_rd_tag,
  output logic [127:0]                      up_rd_data
);

  // Stage k holds a read bundle k cycles after its ACT.
  localparam int RELEASE_STAGE = T_RCD + RELEASE;
  localparam int LAST_STAGE = RELEASE_STAGE + BURST - 1;
  localparam int QUIET_CYCLES = 32;
  localparam int QUIET_W = 5;

  typedef struct packed {
    logic             valid;
    logic             pc;
    logic [1:0]       class_id;
    logic [TAG_W-1:0] tag;
  } read_t;

  typedef struct packed {
    logic             valid;
    logic             last;
    logic             err;
    logic [1:0]       class_id;
    logic [TAG_W-1:0] tag;
    logic [127:0]     data;
  } beat_t;

  read_t              read_q [1:LAST_STAGE];
  beat_t              deskew_q;
  logic               running_q;
  logic [QUIET_W-1:0] quiet_q;

  read_t              release_read;
  logic               releasing;
  logic               release_second;
  logic               pc_present;
  logic               pc_in_order;
  logic [1:0]         dword_in_order;
  logic               good;
  logic               reads_due;
  logic [LAST_STAGE:1] stage_valid;
  logic               running_next;
  logic [QUIET_W-1:0] quiet_next;

  // release schedule
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int k = 1; k <= LAST_STAGE; k++) begin
        read_q[k].valid <= 1'b0;
      end
    end else begin
      read_q[1].valid <= issue_valid && !issue_write;
      for (int k = 2; k <= LAST_STAGE; k++) begin
        read_q[k].valid <= read_q[k-1].valid;
      end
    end
    read_q[1].pc <= issue_pc;
    read_q[1].class_id <= issue_class;
    read_q[1].tag <= issue_tag;
    for (int k = 2; k <= LAST_STAGE; k++) begin
      read_q[k].pc <= read_q[k-1].pc;
      read_q[k].class_id <= read_q[k-1].class_id;
      read_q[k].tag <= read_q[k-1].tag;
    end
  end

  // release of one beat
  assign release_read = read_q[RELEASE_STAGE].valid ? read_q[RELEASE_STAGE] : read_q[LAST_STAGE];
  assign releasing = release_read.valid;
  assign release_second = !read_q[RELEASE_STAGE].valid;
  assign pc_present = release_read.pc ? present[3] && present[2] : present[1] && present[0];

  // A lost beat shifts its dword by one entry, so a release then finds a first beat where it
  // expects a second one, or the other way round, even when the count of entries comes out right.
  // A lone beat carries the first beat's mark, so a first beat must also have had a follower. Either
  // beat lost then shows at the first release.
  for (genvar d = 0; d < 2; d++) begin : g_in_order
    localparam int LOW = d;
    localparam int HIGH = 2 + d;

    assign dword_in_order[d] = release_read.pc
      ? (release_second ? second[HIGH] : !second[HIGH] && paired[HIGH])
      : (release_second ? second[LOW] : !second[LOW] && paired[LOW]);
  end

  assign pc_in_order = &dword_in_order;
  assign good = releasing && running_q && pc_present && pc_in_order;

  assign pop[0] = good && !release_read.pc;
  assign pop[1] = good && !release_read.pc;
  assign pop[2] = good && release_read.pc;
  assign pop[3] = good && release_read.pc;

  always_ff @(posedge clk) begin
    if (reset) begin
      deskew_q.valid <= 1'b0;
    end else begin
      deskew_q.valid <= releasing;
    end
    deskew_q.last <= release_second;
    deskew_q.err <= !good;
    deskew_q.class_id <= release_read.class_id;
    deskew_q.tag <= release_read.tag;
    if (!good) begin
      deskew_q.data <= '0;
    end else if (release_read.pc) begin
      deskew_q.data <= {data[3], data[2]};
    end else begin
      deskew_q.data <= {data[1], data[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      up_rd_valid <= 1'b0;
    end else begin
      up_rd_valid <= deskew_q.valid;
    end
    up_rd_last <= deskew_q.last;
    up_rd_err <= deskew_q.err;
    up_rd_class <= deskew_q.class_id;
    up_rd_tag <= deskew_q.tag;
    up_rd_data <= deskew_q.data;
  end

  // resynchronization
  for (genvar k = 1; k <= LAST_STAGE; k++) begin : g_stage_valid
    assign stage_valid[k] = read_q[k].valid;
  end

  assign reads_due = (issue_valid && !issue_write) || |stage_valid;
  assign align = !running_q && &ready && !reads_due && quiet_q == QUIET_W'(QUIET_CYCLES - 1);

  // The sequencer registers its read selects a cycle ahead, so it takes the next state.
  always_comb begin
    running_next = running_q;
    quiet_next = quiet_q;
    if (reset || !(&ready) || (running_q && releasing && !good)) begin
      running_next = 1'b0;
      quiet_next = '0;
    end else if (!running_q) begin
      if (reads_due) begin
        quiet_next = '0;
      end else if (align) begin
        running_next = 1'b1;
      end else begin
        quiet_next = quiet_q + QUIET_W'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    running_q <= running_next;
    quiet_q <= quiet_next;
  end

  assign read_path_ok_next = running_next;

endmodule
