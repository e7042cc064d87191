// ============================================================================
// noc_slave.sv : NoC model, AXI4 write slave
// ============================================================================

`timescale 1ns / 1ps

module noc_slave
  import bench_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         awvalid,
  output logic         awready,
  input  logic [7:0]   awid,
  input  logic [47:0]  awaddr,

  input  logic         wvalid,
  output logic         wready,
  input  logic         wlast,

  output logic         bvalid,
  input  logic         bready,
  output logic [7:0]   bid,
  output logic [1:0]   bresp
);

  // accepted addresses, oldest first
  logic [7:0]  address_id [$];
  logic [47:0] address_addr [$];
  int          bursts_done;

  // writes waiting for their response, per AWID in order
  int          response_due [256][$];
  logic [1:0]  response_code [256][$];
  int          cycle;
  int          response_delay [longint];
  draw_source draws;

  initial begin
    draws = new(run_seed(), 4);
    bursts_done = 0;
    cycle = 0;
    awready = 0;
    wready = 0;
    bvalid = 0;
    bid = '0;
    bresp = '0;
  end

  // response delay of one write, by address
  function automatic void delay_for(logic [47:0] addr, int delay);
    response_delay[longint'(addr)] = delay;
  endfunction

  function automatic void clear();
    address_id.delete();
    address_addr.delete();
    bursts_done = 0;
    for (int id = 0; id < 256; id++) begin
      response_due[id].delete();
      response_code[id].delete();
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      clear();
      awready <= 0;
      wready <= 0;
      bvalid <= 0;
    end else begin

      // address and data
      if (awvalid && awready) begin
        address_id.push_back(awid);
        address_addr.push_back(awaddr);
      end
      if (wvalid && wready && wlast) begin
        bursts_done++;
      end

      // a write is complete with its address and last beat
      while (bursts_done > 0 && address_id.size() > 0) begin
        int          delay;
        logic [1:0]  code;
        logic [7:0]  id;
        logic [47:0] addr;
        id = address_id.pop_front();
        addr = address_addr.pop_front();
        bursts_done--;
        delay = draws.range(noc_delay_min, noc_delay_max);
        if (response_delay.exists(longint'(addr))) begin
          delay = response_delay[longint'(addr)];
          response_delay.delete(longint'(addr));
        end
        code = RESP_OKAY;
        if (draws.chance(noc_error_pct)) begin
          code = draws.chance(50) ? RESP_SLVERR : RESP_DECERR;
        end
        response_due[id].push_back(cycle + delay - 1);
        response_code[id].push_back(code);
      end

      awready <= !noc_aw_hold && draws.chance(noc_awready_pct);
      wready <= draws.chance(noc_wready_pct);

      // responses, in order within an AWID
      if (bvalid && bready) begin
        void'(response_due[bid].pop_front());
        void'(response_code[bid].pop_front());
      end
      if (!bvalid || bready) begin
        int chosen;
        int earliest;
        chosen = -1;
        earliest = 0;
        for (int id = 0; id < 256 && !noc_b_hold; id++) begin
          if (response_due[id].size() > 0 && response_due[id][0] <= cycle) begin
            if (chosen < 0 || response_due[id][0] < earliest) begin
              chosen = id;
              earliest = response_due[id][0];
            end
          end
        end
        if (chosen >= 0) begin
          bvalid <= 1;
          bid <= 8'(chosen);
          bresp <= response_code[chosen][0];
        end else begin
          bvalid <= 0;
        end
      end
    end
  end

endmodule
