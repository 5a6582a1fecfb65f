// Status copy capture check
`timescale 1ns / 1ps

module status_copy_check
  import gyrfalcon_pucch_pkg::*;
(
  input logic      clk,
  input logic      rst_n,
  input logic      request,
  input counters_t held,
  input logic      request_seen,
  input logic      acknowledge,
  input logic      load
);

  bit      reset_seen     = 1'b0;
  bit      armed          = 1'b0;
  realtime written_at     = -1.0e9;
  realtime toggled_at     = -1.0e9;
  realtime since          = 0.0;
  longint  loads          = 0;
  longint  early_loads    = 0;
  longint  writes_in_load = 0;

  // keep the closing line current for the testbench summary
  function automatic void update_summary();
    gyrfalcon_pucch_tb.check_summaries["status copy"] = $sformatf(
      "status copy check: %0d loads checked, %0d within one clk period of a write of held, %0d writes of held in a load cycle",
      loads, early_loads, writes_in_load);
  endfunction

  // A write of held in the receiver's load cycle means that the handshake is out of step, even
  // where the write lands early enough for a clean capture.
  task automatic take_write();
    if (written_at == $realtime) begin
      return;
    end
    written_at = $realtime;
    if (armed && rst_n && request_seen && !acknowledge) begin
      writes_in_load++;
      update_summary();
      gyrfalcon_pucch_tb.fail("status copy: held written while the receiver loads (request seen, not acknowledged)");
    end
  endtask

  // Take every start as a write of held, whether or not a bit toggles, because that depends
  // only on the counts. A start writes held and raises the request at the same clk edge.
  always @(posedge request) begin
    take_write();
  end

  always @(held) begin
    toggled_at = $realtime;
    take_write();
  end

  // arm after the first release of the receiver's reset, then check every load
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen = 1'b1;
    end else if (reset_seen && !armed) begin
      armed = 1'b1;
      update_summary();
      gyrfalcon_pucch_tb.note($sformatf("status copy check armed: a load within %.4f ns of a write of held fails",
                                        gyrfalcon_pucch_tb.clk_period_ns));
    end

    // The SDC bounds the paths from held to one clk period only. A load sooner after a write
    // can capture a mix of old and new bits in silicon.
    if (armed && rst_n && load) begin
      since = $realtime - written_at;
      loads++;
      if (since < gyrfalcon_pucch_tb.clk_period_ns) begin
        early_loads++;
        gyrfalcon_pucch_tb.fail($sformatf("status copy: load %.3f ns after held was written at %.3f ns (%s), under one clk period of %.4f ns",
                                          since, written_at, toggled_at == written_at ? "bits changed" : "value unchanged",
                                          gyrfalcon_pucch_tb.clk_period_ns));
      end
      update_summary();
    end
  end

endmodule

bind status_receiver status_copy_check u_status_copy_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .request      (request),
  .held         (held),
  .request_seen (request_seen),
  .acknowledge  (acknowledge),
  .load         (load)
);
