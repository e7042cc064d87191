// ============================================================================
// dma_master.sv : DMA cluster model, AXI4 write master
// ============================================================================

`timescale 1ns / 1ps

module dma_master
  import bench_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  output logic         awvalid,
  input  logic         awready,
  output logic [7:0]   awid,
  output logic [47:0]  awaddr,
  output logic [7:0]   awlen,
  output logic [2:0]   awsize,
  output logic [1:0]   awburst,
  output logic [3:0]   awcache,
  output logic [2:0]   awprot,
  output logic [3:0]   awqos,
  output logic [15:0]  awuser,

  output logic         wvalid,
  input  logic         wready,
  output logic [255:0] wdata,
  output logic [31:0]  wstrb,
  output logic         wlast,

  input  logic         bvalid,
  output logic         bready,
  input  logic [7:0]   bid,
  input  logic [1:0]   bresp
);

  write_item address_item;
  int        address_wait;
  write_item ahead [$];
  write_item data_items [$];
  int        data_start [$];
  int        beat;
  int        cycle;
  draw_source draws;

  initial begin
    draws = new(run_seed(), 1);
    address_item = null;
    address_wait = 0;
    beat = 0;
    cycle = 0;
    awvalid = 0;
    awid = '0;
    awaddr = '0;
    awlen = '0;
    awsize = '0;
    awburst = '0;
    awcache = '0;
    awprot = '0;
    awqos = '0;
    awuser = '0;
    wvalid = 0;
    wdata = '0;
    wstrb = '0;
    wlast = 0;
    bready = 0;
  end

  function automatic bit idle();
    return address_item == null && ahead.size() == 0 && data_items.size() == 0 && !awvalid && !wvalid;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      address_item = null;
      address_wait = 0;
      ahead.delete();
      data_items.delete();
      data_start.delete();
      dma_queue.delete();
      beat = 0;
      awvalid <= 0;
      wvalid <= 0;
      wlast <= 0;
      bready <= 0;
    end else begin

      // write address
      if (awvalid && awready) begin
        if (ahead.size() > 0) begin
          void'(ahead.pop_front());
        end else begin
          data_items.push_back(address_item);
          data_start.push_back(cycle + address_item.w_delay);
        end
        address_item = null;
      end

      // With dma_w_lead set, the beats of up to that many writes go out
      // before their addresses are accepted.
      while (dma_w_lead > 0 && ahead.size() < dma_w_lead && dma_queue.size() > 0) begin
        ahead.push_back(dma_queue.pop_front());
        data_items.push_back(ahead[ahead.size() - 1]);
        data_start.push_back(cycle + ahead[ahead.size() - 1].w_delay);
      end
      if (address_item == null && ahead.size() > 0) begin
        address_item = ahead[0];
        address_wait = address_item.aw_delay;
      end else if (address_item == null && dma_queue.size() > 0) begin
        address_item = dma_queue.pop_front();
        address_wait = address_item.aw_delay;
      end
      if (!awvalid || awready) begin
        if (address_item != null && address_wait == 0 && !draws.chance(dma_aw_gap_pct)) begin
          awvalid <= 1;
          awid <= address_item.id;
          awaddr <= address_item.addr;
          awlen <= address_item.len;
          awsize <= address_item.size;
          awburst <= address_item.burst;
          awcache <= address_item.cache;
          awprot <= address_item.prot;
          awqos <= address_item.qos;
          awuser <= address_item.tag[15:0];
        end else begin
          awvalid <= 0;
          if (address_wait > 0) begin
            address_wait--;
          end
        end
      end

      // write data, in address order
      if (wvalid && wready) begin
        if (beat == int'(data_items[0].len)) begin
          void'(data_items.pop_front());
          void'(data_start.pop_front());
          beat = 0;
        end else begin
          beat++;
        end
      end
      if (!wvalid || wready) begin
        if (data_items.size() > 0 && cycle >= data_start[0] && !draws.chance(dma_w_gap_pct)) begin
          wvalid <= 1;
          wdata <= data_items[0].data[beat];
          wstrb <= data_items[0].strb[beat];
          wlast <= beat == int'(data_items[0].len);
        end else begin
          wvalid <= 0;
          wlast <= 0;
        end
      end

      // write response
      bready <= draws.chance(dma_bready_pct);
    end
  end

endmodule
