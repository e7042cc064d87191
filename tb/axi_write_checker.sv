// ============================================================================
// axi_write_checker.sv : AXI4 write channel protocol checker
// ============================================================================

`timescale 1ns / 1ps

module axi_write_checker #(
  parameter string SIDE = "slave",
  parameter int    AW_BITS = 96,
  parameter int    W_BITS = 289
) (
  input  logic               clk,
  input  logic               enable,

  input  logic               awvalid,
  input  logic               awready,
  input  logic [7:0]         awid,
  input  logic [7:0]         awlen,
  input  logic [AW_BITS-1:0] aw_payload,

  input  logic               wvalid,
  input  logic               wready,
  input  logic               wlast,
  input  logic [W_BITS-1:0]  w_payload,

  input  logic               bvalid,
  input  logic               bready,
  input  logic [7:0]         bid,
  input  logic [1:0]         bresp
);

  int         failures;
  logic [7:0] address_id [$];
  logic [7:0] address_len [$];
  int         burst_beats [$];
  int         beats;
  int         complete [256];

  initial begin
    failures = 0;
    beats = 0;
    for (int id = 0; id < 256; id++) begin
      complete[id] = 0;
    end
  end

  // ==========================================================================
  // Handshake rules
  // ==========================================================================

  assert property (@(posedge clk) disable iff (!enable) !$isunknown({awvalid, awready, wvalid, wready, bvalid, bready}))
    else begin failures++; $error("%s AXI: valid or ready unknown", SIDE); end

  assert property (@(posedge clk) disable iff (!enable) awvalid && !awready |=> awvalid && $stable(aw_payload))
    else begin failures++; $error("%s AXI: AW dropped or changed before AWREADY", SIDE); end

  assert property (@(posedge clk) disable iff (!enable) wvalid && !wready |=> wvalid && $stable(w_payload))
    else begin failures++; $error("%s AXI: W dropped or changed before WREADY", SIDE); end

  assert property (@(posedge clk) disable iff (!enable) bvalid && !bready |=> bvalid && $stable({bid, bresp}))
    else begin failures++; $error("%s AXI: B dropped or changed before BREADY", SIDE); end

  // ==========================================================================
  // Burst length and response after the last beat
  // ==========================================================================

  always @(posedge clk) begin
    if (!enable) begin
      address_id.delete();
      address_len.delete();
      burst_beats.delete();
      beats = 0;
      for (int id = 0; id < 256; id++) begin
        complete[id] = 0;
      end
    end else begin
      if (bvalid && complete[bid] == 0) begin
        failures++;
        $error("%s AXI: B for ID %h before the last W beat of any write of that ID", SIDE, bid);
      end
      if (bvalid && bready && complete[bid] > 0) begin
        complete[bid]--;
      end

      if (awvalid && awready) begin
        address_id.push_back(awid);
        address_len.push_back(awlen);
      end
      if (wvalid && wready) begin
        beats++;
        if (wlast) begin
          burst_beats.push_back(beats);
          beats = 0;
        end else if (address_len.size() > 0 && burst_beats.size() == 0 && beats > int'(address_len[0]) + 1) begin
          failures++;
          $error("%s AXI: WLAST missing after %0d beats of AWLEN %0d", SIDE, beats, address_len[0]);
        end
      end

      while (address_len.size() > 0 && burst_beats.size() > 0) begin
        if (burst_beats[0] != int'(address_len[0]) + 1) begin
          failures++;
          $error("%s AXI: burst of %0d beats for AWLEN %0d (ID %h)", SIDE, burst_beats[0], address_len[0],
                 address_id[0]);
        end
        complete[address_id[0]]++;
        void'(address_id.pop_front());
        void'(address_len.pop_front());
        void'(burst_beats.pop_front());
      end
    end
  end

endmodule
