// Request driver and response scoreboard for one class port
`timescale 1ns/1ps

module hbmc_class_agent
  import hbmc_pkg::*;
  import hbmc_ref_model::*;
  import hbmc_tb_pkg::*;
#(
  parameter int CLASS_ID = 0
) (
  input  logic ck_core,
  input  logic rst_n,
  output logic req_valid,
  input  logic req_ready,
  output logic req_write,
  output logic req_cfg,
  output logic [26:0] req_addr,
  output logic [255:0] req_wdata,
  input  logic rsp_valid,
  output logic rsp_ready,
  input  logic rsp_write,
  input  logic rsp_err,
  input  logic [255:0] rsp_rdata
);

  bit reset_low = 1;
  bit reset_reported = 0;
  longint shown_since = -1;
  longint reset_fall = 0;
  bit ports_quiet = 0;

  initial begin
    req_valid = 0;
    req_write = 0;
    req_cfg = 0;
    req_addr = '0;
    req_wdata = '0;
    rsp_ready = 1;
  end

  function automatic bit activate_outstanding();
    foreach (model.expected[CLASS_ID][i])
      if (model.expected[CLASS_ID][i].activate)
        return 1;
    return 0;
  endfunction

  function automatic void check_read(longint now, expectation_t entry);
    longint rda;
    int channel;
    bit late;
    if (!rda_log.exists(entry.key) || rda_log[entry.key].size() == 0) begin
      fail($sformatf("cl%0d read of pc%0d bank %0d row %0h col %0d answered with no RDA at the PHY", CLASS_ID,
                     key_pc_id(entry.key), entry.key[22:19], entry.key[18:5], entry.key[4:0]));
      return;
    end
    rda = rda_log[entry.key].pop_front();
    channel = key_channel(entry.key);
    late = rda == late_rda && entry.key == late_key;
    if (rsp_err) begin
      if (late || loss_allowed(channel, rda))
        errors_allowed++;
      else
        fail($sformatf("cl%0d read on ch%0d (RDA in cycle %0d) answered with rsp_err", CLASS_ID, channel, rda));
      if (rsp_rdata != '0)
        fail($sformatf("cl%0d rsp_rdata not zero with rsp_err", CLASS_ID));
    end else begin
      if (late)
        fail($sformatf("cl%0d read whose burst came late (RDA in cycle %0d) answered without rsp_err", CLASS_ID, rda));
      else if (!entry.dont_care && rsp_rdata != entry.rdata)
        fail($sformatf("cl%0d read of pc%0d bank %0d row %0h col %0d (RDA in cycle %0d) returned %h..., expected %h...",
                       CLASS_ID, key_pc_id(entry.key), entry.key[22:19], entry.key[18:5], entry.key[4:0], rda,
                       rsp_rdata[63:0], entry.rdata[63:0]));
      if (!entry.dont_care && rsp_rdata != entry.rdata && $test$plusargs("trace"))
        $display("  returned %h\n  expected %h", rsp_rdata, entry.rdata);
      reads_checked++;
      if (late_rda >= 0 && rda > late_rda && channel == late_burst_channel)
        reads_after_late++;
    end
    if (isolated[CLASS_ID]) begin
      if (read_latency < 0) begin
        read_latency = int'(shown_since - rda);
        note($sformatf("read latency %0d cycles from RDA at the PHY to cl%0d_rsp_valid", read_latency, CLASS_ID));
      end else if (shown_since - rda != read_latency) begin
        fail($sformatf("cl%0d read on ch%0d took %0d cycles from RDA to rsp_valid, not %0d", CLASS_ID, channel,
                       shown_since - rda, read_latency));
      end
      latency_checked++;
    end
  endfunction

  function automatic void check_response(longint now);
    expectation_t entry;
    if (!model.retire(CLASS_ID, entry)) begin
      fail($sformatf("cl%0d response with no request outstanding", CLASS_ID));
      return;
    end
    responses[CLASS_ID]++;
    if (now >= window_start && now < window_end)
      window_responses++;
    last_rsp_err[CLASS_ID] = rsp_err;
    if (rsp_write != entry.write)
      fail($sformatf("cl%0d rsp_write %0d, expected %0d", CLASS_ID, rsp_write, entry.write));
    if (entry.err) begin
      if (!rsp_err)
        fail($sformatf("cl%0d expected rsp_err (%s)", CLASS_ID, entry.cfg ? "configuration" : "address out of range"));
      if (rsp_rdata != '0)
        fail($sformatf("cl%0d rsp_rdata not zero with rsp_err", CLASS_ID));
    end else if (entry.cfg || entry.write) begin
      if (rsp_err)
        fail($sformatf("cl%0d unexpected rsp_err on a %s", CLASS_ID, entry.cfg ? "configuration packet" : "write"));
      if (entry.cfg && rsp_rdata != '0)
        fail($sformatf("cl%0d configuration response with rdata not zero", CLASS_ID));
    end else begin
      check_read(now, entry);
    end
  endfunction

  always @(posedge ck_core) begin
    longint now;
    bit accepted;
    expectation_t entry;
    now = cycle;
    accepted = 0;

    // no transfer while in reset
    if (!rst_n) begin
      if (!reset_low) begin
        reset_reported = 0;
        reset_fall = now;
      end
      reset_low = 1;
      if (!req_ready && !rsp_valid && !ports_quiet) begin
        ports_quiet = 1;
        if (now > reset_fall)
          note($sformatf("cl%0d req_ready and rsp_valid low %0d cycles after rst_n was asserted", CLASS_ID, now - reset_fall));
      end
      shown_since = -1;
      if (now >= 4 && (req_ready || rsp_valid) && !reset_reported) begin
        fail($sformatf("cl%0d req_ready or rsp_valid high while rst_n is asserted", CLASS_ID));
        reset_reported = 1;
      end
    end else begin
      reset_low = 0;
      ports_quiet = 0;
      if (req_valid && !req_ready && now >= window_start && now < window_end)
        window_stalls[CLASS_ID]++;

      // responses
      if (rsp_valid && shown_since < 0)
        shown_since = now;
      if (!rsp_valid && shown_since >= 0) begin
        fail($sformatf("cl%0d rsp_valid dropped before rsp_ready", CLASS_ID));
        shown_since = -1;
      end
      if (rsp_valid && rsp_ready) begin
        check_response(now);
        shown_since = -1;
      end

      // requests
      if (req_valid && req_ready && $test$plusargs("trace"))
        $display("cycle %0d: cl%0d accepts %s %h", now, CLASS_ID, req_cfg ? "packet" : (req_write ? "write" : "read"),
                 req_cfg ? req_wdata[255:240] : 16'(req_addr));
      if (rsp_valid && rsp_ready && $test$plusargs("trace"))
        $display("cycle %0d: cl%0d response err %0d", now, CLASS_ID, rsp_err);
      if (req_valid && req_ready) begin
        if (req_cfg && CLASS_ID == 0 && activate_outstanding())
          fail("cl0 accepted a configuration packet while an activate was pending");
        entry = model.accept(CLASS_ID, req_write, req_cfg, req_addr, req_wdata);
        if (!entry.cfg && !entry.err) begin
          int pc;
          pc = key_pc_id(entry.key);

          // queue entries, two input registers and the dispatch register
          if (queued[pc] >= QUEUE_DEPTH + 3)
            fail($sformatf("cl%0d accepted a request for PC %0d with %0d requests of that PC still before their ACT",
                           CLASS_ID, pc, queued[pc]));
          queued[pc]++;
          waiting[pc].push_back({entry.write, entry.key[22:19], entry.key[18:5], entry.key[4:0], 64'(now),
                                 64'(NOT_DISPATCHED), 32'(next_serial)});
          in_port[CLASS_ID].push_back('{pc: pc, cfg: 0, serial: next_serial});
        end else begin
          in_port[CLASS_ID].push_back('{pc: -1, cfg: entry.cfg, serial: next_serial});
        end
        next_serial++;
        accepted = 1;
      end
    end

    if (!req_valid || accepted) begin
      if (requests[CLASS_ID].size() > 0 && !(isolated[CLASS_ID] && (model.outstanding(CLASS_ID) > 0 || accepted))
          && $urandom_range(99) < valid_percent) begin
        request_t next;
        next = requests[CLASS_ID].pop_front();
        req_valid <= 1;
        req_write <= next.write;
        req_cfg <= next.cfg;
        req_addr <= next.addr;
        req_wdata <= next.wdata;
      end else begin
        req_valid <= 0;
      end
    end
    rsp_ready <= $urandom_range(99) < rsp_ready_percent;
  end

endmodule
