// Write beats from the link to the PHY at WRA + WL, and the acknowledge once both have left
module ch_write_path
  import hbmc_pkg::*;
(
  input  logic             clk,
  input  logic             reset,

  input  logic             issue_valid,
  input  logic             issue_write,
  input  logic             issue_pc,
  input  logic [1:0]       issue_class,
  input  logic [TAG_W-1:0] issue_tag,

  input  logic             wd_valid,
  input  logic [127:0]     wd_data,

  output logic             phy_wd_pc0_valid,
  output logic [127:0]     phy_wd_pc0_data,
  output logic             phy_wd_pc1_valid,
  output logic [127:0]     phy_wd_pc1_data,
  output logic             up_ack_valid,
  output logic [1:0]       up_ack_class,
  output logic [TAG_W-1:0] up_ack_tag
);

  // Stage k holds a write bundle k cycles after its ACT. Each output register loads from the stage
  // one cycle ahead of its cycle at the pins.
  localparam int BEAT_STAGE = T_RCD + WL - 1;
  localparam int ACK_STAGE = T_RCD + WL + BURST - 1;

  // The link register holds beat 1 at ACT + FETCH_TO_WDATA + 1, and the delay line brings it to
  // BEAT_STAGE.
  localparam int DATA_DELAY = BEAT_STAGE - FETCH_TO_WDATA - 1;

  typedef struct packed {
    logic             valid;
    logic             pc;
    logic [1:0]       class_id;
    logic [TAG_W-1:0] tag;
  } bundle_t;

  bundle_t      bundle_q [1:ACK_STAGE];
  logic         data_valid_q [DATA_DELAY];
  logic [127:0] data_q [DATA_DELAY];

  logic         beat;
  logic         beat_pc;

  // write bundles in flight
  // A reset drops a bundle only while its WRA is still ahead. Once the WRA is on the column bus the
  // DRAM writes the location whatever we drive, so its beats still leave, up to 8 cycles into the
  // reset, and only the acknowledge is held back.
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int k = 1; k <= T_RCD; k++) begin
        bundle_q[k].valid <= 1'b0;
      end
    end else begin
      bundle_q[1].valid <= issue_valid && issue_write;
      for (int k = 2; k <= T_RCD; k++) begin
        bundle_q[k].valid <= bundle_q[k-1].valid;
      end
    end
    for (int k = T_RCD + 1; k <= ACK_STAGE; k++) begin
      bundle_q[k].valid <= bundle_q[k-1].valid;
    end
    bundle_q[1].pc <= issue_pc;
    bundle_q[1].class_id <= issue_class;
    bundle_q[1].tag <= issue_tag;
    for (int k = 2; k <= ACK_STAGE; k++) begin
      bundle_q[k].pc <= bundle_q[k-1].pc;
      bundle_q[k].class_id <= bundle_q[k-1].class_id;
      bundle_q[k].tag <= bundle_q[k-1].tag;
    end
  end

  // beat delay line
  // No reset, because the beats of a WRA already issued must pass through it. The link register
  // ahead of it is cleared instead, so the line empties within DATA_DELAY cycles of a reset.
  always_ff @(posedge clk) begin
    data_valid_q[0] <= wd_valid;
    for (int k = 1; k < DATA_DELAY; k++) begin
      data_valid_q[k] <= data_valid_q[k-1];
    end
    data_q[0] <= wd_data;
    for (int k = 1; k < DATA_DELAY; k++) begin
      data_q[k] <= data_q[k-1];
    end
  end

  // PHY write data
  assign beat_pc = bundle_q[BEAT_STAGE].valid ? bundle_q[BEAT_STAGE].pc : bundle_q[BEAT_STAGE+1].pc;
  assign beat = (bundle_q[BEAT_STAGE].valid || bundle_q[BEAT_STAGE+1].valid)
                && data_valid_q[DATA_DELAY-1];

  always_ff @(posedge clk) begin
    phy_wd_pc0_valid <= beat && !beat_pc;
    phy_wd_pc1_valid <= beat && beat_pc;
    if (beat && !beat_pc) begin
      phy_wd_pc0_data <= data_q[DATA_DELAY-1];
    end
    if (beat && beat_pc) begin
      phy_wd_pc1_data <= data_q[DATA_DELAY-1];
    end
  end

  // acknowledge
  always_ff @(posedge clk) begin
    if (reset) begin
      up_ack_valid <= 1'b0;
    end else begin
      up_ack_valid <= bundle_q[ACK_STAGE].valid;
    end
    up_ack_class <= bundle_q[ACK_STAGE].class_id;
    up_ack_tag <= bundle_q[ACK_STAGE].tag;
  end

endmodule
