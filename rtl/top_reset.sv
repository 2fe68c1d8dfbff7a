// Core reset synchronizer and distribution to the partitions and top units
module top_reset
  import hbmc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  output logic                    port_rst_n,
  output logic [NUM_CHANNELS-1:0] partition_rst_n,
  output logic [NUM_CLASSES-1:0]  class_rst_n,
  output logic [NUM_CHANNELS-1:0] link_rst_n,
  output logic                    control_rst_n
);

  logic                   sync_rst_n;
  logic                   root_q;
  logic [NUM_CLASSES-1:0] class_stage_q;
  logic                   control_stage_q;

  reset_sync u_sync (
    .clk         (clk),
    .clear_n     (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (sync_rst_n)
  );

  // The synchronizer asserts asynchronously, so the root register can see a late edge on
  // assertion. It resolves within the 48-cycle minimum reset and only delays assertion by a cycle.
  always_ff @(posedge clk) begin
    root_q <= sync_rst_n;
  end

  // The class ports are gated straight from the synchronizer output, not from the root, because
  // it clears with rst_n and no transfer may pass in the cycles before the root register follows.
  assign port_rst_n = sync_rst_n;

  // Every consumer sits two registers after the root, the partitions counting their own input register.
  // Each copy is kept in synthesis, which would otherwise merge registers that share an input and undo
  // the split of the fanout.
  for (genvar n = 0; n < NUM_CHANNELS; n++) begin : g_channel
    (* keep *) always_ff @(posedge clk) begin
      partition_rst_n[n] <= root_q;
      link_rst_n[n] <= partition_rst_n[n];
    end
  end

  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_class
    (* keep *) always_ff @(posedge clk) begin
      class_stage_q[c] <= root_q;
      class_rst_n[c] <= class_stage_q[c];
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    control_stage_q <= root_q;
    control_rst_n <= control_stage_q;
  end

endmodule
