// Write buffer of one class: two SRAM banks, the fetch pipeline and the two down lanes.
// A fetch reads its word two cycles after it arrives from the link and has priority over the
// port on its bank. The low half leaves on the low lane, and the high half follows one cycle
// later on the high lane, so that back-to-back fetches to different channels never collide.
module top_write_buffer
  import hbmc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   port_write,
  input  logic [TAG_W-1:0]       port_tag,
  input  logic [255:0]           port_wdata,
  output logic [1:0]             bank_busy,

  input  logic                   fetch_valid,
  input  logic [TAG_W-1:0]       fetch_tag,
  input  logic [2:0]             fetch_channel,

  output logic                   low_valid,
  output logic [2:0]             low_channel,
  output logic [127:0]           low_data,
  output logic                   high_valid,
  output logic [2:0]             high_channel,
  output logic [127:0]           high_data
);

  logic                   fetch_valid_q;
  logic [TAG_W-1:0]       fetch_tag_q;
  logic [2:0]             fetch_channel_q;
  logic                   read_valid_q;
  logic [TAG_W-1:0]       read_tag_q;
  logic [2:0]             read_channel_q;
  logic                   out_valid_q;
  logic                   out_bank_q;
  logic [2:0]             out_channel_q;
  logic [1:0][255:0]      bank_rdata;
  logic [255:0]           word;
  logic                   hold_valid_q;
  logic [2:0]             hold_channel_q;
  logic [127:0]           hold_data_q;
  logic                   lane_clk;
  logic                   high_clk;

  // fetch pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid_q <= 1'b0;
      read_valid_q <= 1'b0;
      out_valid_q <= 1'b0;
    end else begin
      fetch_valid_q <= fetch_valid;
      read_valid_q <= fetch_valid_q;
      out_valid_q <= read_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    fetch_tag_q <= fetch_tag;
    fetch_channel_q <= fetch_channel;
    read_tag_q <= fetch_tag_q;
    read_channel_q <= fetch_channel_q;
    out_bank_q <= read_tag_q[0];
    out_channel_q <= read_channel_q;
  end

  // banks
  // A port write arrives a cycle after its tag was chosen, so the port is told which bank the
  // fetch pipeline will read in the next cycle.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic fetch_hit;
    logic port_hit;

    assign fetch_hit = read_valid_q && read_tag_q[0] == b[0];
    assign port_hit = port_write && port_tag[0] == b[0];
    assign bank_busy[b] = fetch_valid_q && fetch_tag_q[0] == b[0];

    sram_64x256 u_sram (
      .clk   (clk),
      .ce    (fetch_hit || port_hit),
      .we    (!fetch_hit),
      .addr  (fetch_hit ? read_tag_q[TAG_W-1:1] : port_tag[TAG_W-1:1]),
      .wdata (port_wdata),
      .rdata (bank_rdata[b])
    );
  end

  assign word = bank_rdata[out_bank_q];

  // down lanes
  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (out_valid_q),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  clock_gate u_high_gate (
    .clk         (clk),
    .enable      (hold_valid_q),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_valid <= 1'b0;
      hold_valid_q <= 1'b0;
      high_valid <= 1'b0;
    end else begin
      low_valid <= out_valid_q;
      hold_valid_q <= out_valid_q;
      high_valid <= hold_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    low_channel <= out_channel_q;
    hold_channel_q <= out_channel_q;
    high_channel <= hold_channel_q;
  end

  always_ff @(posedge lane_clk) begin
    low_data <= word[127:0];
    hold_data_q <= word[255:128];
  end

  always_ff @(posedge high_clk) begin
    high_data <= hold_data_q;
  end

endmodule
