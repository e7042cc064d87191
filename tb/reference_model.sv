// ============================================================================
// reference_model.sv : reference model and scoreboard of the queue
// ============================================================================

`timescale 1ns / 1ps

module reference_model
  import bench_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic         s_axi_awvalid,
  input  logic         s_axi_awready,
  input  logic [7:0]   s_axi_awid,
  input  logic [47:0]  s_axi_awaddr,
  input  logic [7:0]   s_axi_awlen,
  input  logic [2:0]   s_axi_awsize,
  input  logic [1:0]   s_axi_awburst,
  input  logic [3:0]   s_axi_awcache,
  input  logic [2:0]   s_axi_awprot,
  input  logic [3:0]   s_axi_awqos,
  input  logic [15:0]  s_axi_awuser,
  input  logic         s_axi_wvalid,
  input  logic         s_axi_wready,
  input  logic [255:0] s_axi_wdata,
  input  logic [31:0]  s_axi_wstrb,
  input  logic         s_axi_wlast,
  input  logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [7:0]   s_axi_bid,
  input  logic [1:0]   s_axi_bresp,

  input  logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  input  logic [7:0]   m_axi_awid,
  input  logic [47:0]  m_axi_awaddr,
  input  logic [7:0]   m_axi_awlen,
  input  logic [2:0]   m_axi_awsize,
  input  logic [1:0]   m_axi_awburst,
  input  logic [3:0]   m_axi_awcache,
  input  logic [2:0]   m_axi_awprot,
  input  logic [3:0]   m_axi_awqos,
  input  logic [27:0]  m_axi_awuser,
  input  logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [255:0] m_axi_wdata,
  input  logic [31:0]  m_axi_wstrb,
  input  logic         m_axi_wlast,
  input  logic         m_axi_bvalid,
  input  logic         m_axi_bready,
  input  logic [7:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,

  input  logic         tlb_req_valid,
  input  logic         tlb_req_ready,
  input  logic [35:0]  tlb_req_page,
  input  logic [15:0]  tlb_req_user,
  input  logic         tlb_rsp_valid,
  input  logic         tlb_rsp_ready,
  input  logic [7:0]   tlb_rsp_stream,
  input  logic [19:0]  tlb_rsp_pasid,
  input  logic         tlb_rsp_fault,

  input  logic         page_req_valid,
  input  logic         page_req_ready,
  input  logic [35:0]  page_req_page,
  input  logic [8:0]   page_req_group,
  input  logic         page_req_last,
  input  logic         page_req_read,
  input  logic         page_req_write,
  input  logic [19:0]  page_req_pasid,
  input  logic [7:0]   page_req_stream,
  input  logic         page_rsp_valid,
  input  logic         page_rsp_ready,
  input  logic [8:0]   page_rsp_group,
  input  logic [3:0]   page_rsp_code,
  input  logic [7:0]   page_rsp_stream,
  input  logic [19:0]  page_rsp_pasid,

  input  logic         csr_req,
  input  logic         csr_ack,
  input  logic         csr_write,
  input  logic [9:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  input  logic [31:0]  csr_rdata
);

  localparam int MOST_ERRORS = 10;

  // Core outputs are judged from half the minimum reset length on, which
  // leaves the synchronizer and the gates time to act. The register port is
  // quiet from the third edge of its reset, so from the fourth sample.
  localparam int CORE_QUIET_EDGES = 8;
  localparam int REG_QUIET_EDGES  = 4;
  localparam int REG_ACK_EDGES    = 3;

  // csr_ack may rise on the third reg_clk edge after csr_req rises at the
  // earliest, since the request and the acknowledge each pass two flops.
  localparam int REQUEST_ACK_EDGES = 3;

  // A write whose csr_req fell at most this many reg_clk cycles before
  // core_rst_n rose may or may not be carried out again after the reset.
  // Outside this window the outcome is held strictly.
  localparam int REPEAT_WINDOW_CYCLES = 1;

  // ==========================================================================
  // State
  // ==========================================================================

  bit        active;
  bit        trace;
  int        errors;
  int        cycle;
  real       core_period;
  real       last_core_edge;

  // writes
  write_item awaiting_lookup [$];
  write_item awaiting_decision [$];
  write_item awaiting_data [$];
  logic [255:0] early_data [$];
  logic [31:0]  early_strb [$];
  logic         early_last [$];
  int           early_cycle [$];
  write_item stream_order [256][$];
  write_item response_order [256][$];
  write_item noc_order [256][$];
  write_item egress_data_order [$];
  logic [255:0] egress_data [$];
  logic [31:0]  egress_strb [$];
  logic         egress_last [$];
  write_item presenting;
  bit        b_presented;
  int        accepted;
  int        completed;
  int        outstanding;

  // Writes are known decided from the third lookup after them, or from any
  // output that their decision or a later one caused.
  int        takes;
  write_item unproven [$];

  // page groups
  page_group recent [$];
  page_group awaiting_request [$];
  page_group chains [longint][$];
  page_group number_owner [256];
  bit        generation_known [256];
  logic      last_generation [256];
  int        groups_opened;
  int        page_requests;
  int        page_answers;
  int        dropped_answers;

  // registers
  logic [31:0] stall_enable [8];
  logic [31:0] stall_other [8];
  bit          stall_unsure [8];
  int          fault_low [256];
  int          fault_high [256];
  int          fault_events [256];
  int          fault_proven [256];
  int          low_from [256];
  int          dropped_low;
  int          dropped_high;
  int          dropped_events;

  // register port
  bit          request_seen;
  bit          ack_seen;
  bit          ack_was_write;
  logic [9:0]  ack_addr;
  logic [31:0] ack_rdata;
  int          low_at_request;
  int          events_at_request;
  bit          transfer_met_core_reset;
  bit          held_through_core_reset;
  real         ack_time;
  logic [9:0]  request_addr;
  logic [31:0] request_wdata;
  bit          request_write;
  int          core_reset_edges;
  int          reg_reset_edges;
  real         core_reset_time;
  int          acks;
  int          request_edges;

  // register transfers across a core reset
  bit          write_acked_in_reset;
  bit          write_fell;
  logic [9:0]  fallen_addr;
  logic [31:0] fallen_wdata;
  real         fallen_time;
  bit          read_before_reset;
  logic [31:0] before_enable;
  logic [31:0] before_other;
  bit          before_unsure;
  int          before_low;
  int          before_high;

  initial begin
    active = 0;
    trace = $test$plusargs("trace");
    errors = 0;
    cycle = 0;
    core_period = 1.0;
    last_core_edge = 0.0;
    accepted = 0;
    completed = 0;
    outstanding = 0;
    takes = 0;
    groups_opened = 0;
    page_requests = 0;
    page_answers = 0;
    dropped_answers = 0;
    presenting = null;
    b_presented = 0;
    request_seen = 0;
    ack_seen = 0;
    ack_was_write = 0;
    ack_addr = '0;
    ack_rdata = '0;
    low_at_request = 0;
    events_at_request = 0;
    transfer_met_core_reset = 0;
    held_through_core_reset = 0;
    ack_time = 0.0;
    request_addr = '0;
    request_wdata = '0;
    request_write = 0;
    core_reset_edges = 0;
    reg_reset_edges = 0;
    core_reset_time = 0.0;
    acks = 0;
    request_edges = 0;
    write_acked_in_reset = 0;
    write_fell = 0;
    fallen_addr = '0;
    fallen_wdata = '0;
    fallen_time = 0.0;
    read_before_reset = 0;
    before_enable = '0;
    before_other = '0;
    before_unsure = 0;
    before_low = 0;
    before_high = 0;
    forget_core_state();
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void note(string message);
    if (trace) begin
      $display("%0.3f ns cycle %0d: %s", $realtime, cycle, message);
    end
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
    if (errors == MOST_ERRORS) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  // ==========================================================================
  // Core reset
  // ==========================================================================

  function automatic void forget_core_state();
    awaiting_lookup.delete();
    awaiting_decision.delete();
    awaiting_data.delete();
    early_data.delete();
    early_strb.delete();
    early_last.delete();
    early_cycle.delete();
    for (int index = 0; index < 256; index++) begin
      stream_order[index].delete();
      response_order[index].delete();
      noc_order[index].delete();
      number_owner[index] = null;
      generation_known[index] = 0;
      last_generation[index] = 0;
      fault_low[index] = 0;
      fault_high[index] = 0;
      fault_events[index] = 0;
      fault_proven[index] = 0;
      low_from[index] = 0;
    end
    takes = 0;
    unproven.delete();
    chains.delete();
    unproven_faults.delete();
    egress_data_order.delete();
    egress_data.delete();
    egress_strb.delete();
    egress_last.delete();
    recent.delete();
    awaiting_request.delete();
    for (int index = 0; index < 8; index++) begin
      stall_enable[index] = '0;
      stall_other[index] = '0;
      stall_unsure[index] = 0;
    end
    dropped_low = 0;
    dropped_high = 0;
    dropped_events = 0;
    presenting = null;
    b_presented = 0;
    outstanding = 0;
  endfunction

  always @(negedge core_rst_n) begin
    read_before_reset = 0;
    if ((csr_req || csr_ack) && request_seen && !request_write) begin
      read_before_reset = 1;
      before_enable = stall_enable[request_addr[2:0]];
      before_other = stall_other[request_addr[2:0]];
      before_unsure = stall_unsure[request_addr[2:0]];
      before_low = low_at_request;
      before_high = register_high(request_addr);
    end
    forget_core_state();
    core_reset_time = $realtime;
    if (csr_req || csr_ack) begin
      transfer_met_core_reset = 1;
    end
  end

  // The snapshot is taken at the request edge, because the core can carry
  // out the access before the next reg_clk edge.
  always @(posedge csr_req) begin
    if (reg_rst_n) begin
      request_seen = 1;
      request_addr = csr_addr;
      request_wdata = csr_wdata;
      request_write = csr_write;
      low_at_request = register_low(csr_addr);
      events_at_request = register_events(csr_addr);
      transfer_met_core_reset = !core_rst_n;
      held_through_core_reset = 0;
    end
  end

  always @(negedge csr_req) begin
    if (active && reg_rst_n && request_seen && request_write) begin
      write_fell = 1;
      fallen_addr = request_addr;
      fallen_wdata = request_wdata;
      fallen_time = $realtime;
    end
  end

  // A request still held when the core reset ends is carried out after it,
  // even one already acknowledged before the reset.
  always @(posedge core_rst_n) begin
    held_through_core_reset = csr_req;
    if (held_through_core_reset && request_write && write_acked_in_reset) begin
      events_at_request = register_events(request_addr);
      register_written(request_addr, request_wdata, 0);
    end else if (write_fell && $realtime - fallen_time <= REPEAT_WINDOW_CYCLES * 5.0) begin
      write_maybe_repeated(fallen_addr, fallen_wdata);
    end
    write_acked_in_reset = 0;
    write_fell = 0;
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  function automatic bit stall_enabled(logic [7:0] stream);
    if (stall_unsure[stream[7:5]]) begin
      fail($sformatf("bench: stream %0d decided while its stall enable was being written", stream));
    end
    return stall_enable[stream[7:5]][stream[4:0]];
  endfunction

  function automatic logic [31:0] stall_register(int index);
    return stall_enable[index];
  endfunction

  function automatic int saturate(int value);
    return value > COUNTER_MAX ? COUNTER_MAX : value;
  endfunction

  // A fault is counted at its decision, so the counter reads at least the
  // faults known decided and at most those whose lookup was taken.
  function automatic void count_fault(logic [7:0] stream);
    fault_events[stream]++;
    fault_high[stream] = saturate(fault_high[stream] + 1);
  endfunction

  function automatic void prove_upto(int index);
    while (unproven.size() > 0) begin
      write_item write;
      if (unproven[0].take_index > index) begin
        break;
      end
      write = unproven.pop_front();
      write.proven = 1;
      if (write.fault) begin
        fault_proven[write.stream]++;
        if (write.take_index >= low_from[write.stream]) begin
          fault_low[write.stream] = saturate(fault_low[write.stream] + 1);
        end
      end
      if (write.outcome == GROUP) begin
        unproven_faults[page_key(write.stream, write.addr[47:12])]--;
      end
    end
  endfunction

  function automatic void count_dropped();
    dropped_events++;
    dropped_low = saturate(dropped_low + 1);
    dropped_high = saturate(dropped_high + 1);
  endfunction

  function automatic int register_low(logic [9:0] addr);
    if (addr == ADDR_DROPPED) begin
      return dropped_low;
    end
    if (addr[9:8] == 2'b01) begin
      return fault_low[addr[7:0]];
    end
    return 0;
  endfunction

  function automatic int register_events(logic [9:0] addr);
    if (addr == ADDR_DROPPED) begin
      return dropped_events;
    end
    if (addr[9:8] == 2'b01) begin
      return fault_proven[addr[7:0]];
    end
    return 0;
  endfunction

  function automatic void register_unsure(logic [9:0] addr, logic [31:0] wdata);
    if (addr < 10'd8) begin
      stall_other[addr[2:0]] = wdata;
      stall_unsure[addr[2:0]] = 1;
    end else if (addr == ADDR_DROPPED) begin
      dropped_low = 0;
      dropped_high = COUNTER_MAX;
    end else if (addr[9:8] == 2'b01) begin
      fault_low[addr[7:0]] = 0;
      fault_high[addr[7:0]] = COUNTER_MAX;
    end
  endfunction

  function automatic void register_written(logic [9:0] addr, logic [31:0] wdata, bit unsure);
    int events;
    events = register_events(addr) - events_at_request;
    if (unsure) begin
      register_unsure(addr, wdata);
      if (addr < 10'd8) begin
        stall_other[addr[2:0]] = '0;
        stall_enable[addr[2:0]] = wdata;
      end
      return;
    end
    if (addr < 10'd8) begin
      stall_enable[addr[2:0]] = wdata;
      stall_unsure[addr[2:0]] = 0;
    end else if (addr == ADDR_DROPPED) begin
      dropped_low = int'(wdata[15:0]);
      dropped_high = saturate(int'(wdata[15:0]) + events);
    end else if (addr[9:8] == 2'b01) begin
      fault_low[addr[7:0]] = int'(wdata[15:0]);
      fault_high[addr[7:0]] = saturate(int'(wdata[15:0]) + fault_events[addr[7:0]] - events_at_request);
      low_from[addr[7:0]] = takes;
    end
  endfunction

  // After a core reset a repeated write leaves its register either at the
  // reset value or at the written one.
  function automatic void write_maybe_repeated(logic [9:0] addr, logic [31:0] wdata);
    if (addr < 10'd8) begin
      stall_other[addr[2:0]] = wdata;
      stall_unsure[addr[2:0]] = stall_other[addr[2:0]] != stall_enable[addr[2:0]];
    end else if (addr == ADDR_DROPPED) begin
      dropped_high = saturate(dropped_high + int'(wdata[15:0]));
    end else if (addr[9:8] == 2'b01) begin
      fault_high[addr[7:0]] = saturate(fault_high[addr[7:0]] + int'(wdata[15:0]));
    end
  endfunction

  function automatic bit value_fits(logic [9:0] addr, logic [31:0] value, logic [31:0] enable, logic [31:0] other,
                                    bit unsure, int low, int high);
    if (addr < 10'd8) begin
      return value == enable || (unsure && value == other);
    end
    if (addr == ADDR_STATUS) begin
      return value[31:28] == 0 && value[8:0] <= CONTEXTS_MOST && value[18:9] <= SLOTS &&
             value[27:19] <= GROUP_NUMBERS;
    end
    if (addr == ADDR_DROPPED || addr[9:8] == 2'b01) begin
      return value[31:16] == 0 && int'(value[15:0]) >= low && int'(value[15:0]) <= high;
    end
    return value == 0;
  endfunction

  function automatic bit read_fits(logic [9:0] addr, logic [31:0] value, int low);
    return value_fits(addr, value, stall_enable[addr[2:0]], stall_other[addr[2:0]], stall_unsure[addr[2:0]], low,
                      register_high(addr));
  endfunction

  // A read that met a core reset returns the value from before the reset, 0
  // if its acknowledge was crossing when the reset fell, or the value after
  // the reset if it was carried out then.
  function automatic void read_across_core_reset(logic [9:0] addr, logic [31:0] value);
    if (value == 0 || read_fits(addr, value, register_low(addr))) begin
      return;
    end
    if (read_before_reset && value_fits(addr, value, before_enable, before_other, before_unsure, before_low,
                                        before_high)) begin
      return;
    end
    fail($sformatf("register %h read %h across a core reset, which is neither 0 nor its value before or after",
                   addr, value));
  endfunction

  function automatic void register_read(logic [9:0] addr, logic [31:0] value);
    string name;
    name = $sformatf("register %h", addr);
    if (read_fits(addr, value, low_at_request)) begin
      return;
    end
    if (addr < 10'd8) begin
      fail($sformatf("%s (STALL_EN%0d) read %h, expected %h", name, addr, value, stall_enable[addr[2:0]]));
    end else if (addr == ADDR_STATUS) begin
      fail($sformatf("STATUS read %h, beyond the contexts, slots or groups that exist", value));
    end else if (addr == ADDR_DROPPED || addr[9:8] == 2'b01) begin
      fail($sformatf("%s read %h, expected %h to %h", name, value, low_at_request, register_high(addr)));
    end else begin
      fail($sformatf("unlisted %s read %h, expected 0", name, value));
    end
  endfunction

  function automatic int register_high(logic [9:0] addr);
    if (addr == ADDR_DROPPED) begin
      return dropped_high;
    end
    return fault_high[addr[7:0]];
  endfunction

  // ==========================================================================
  // Decision
  // ==========================================================================

  // Groups wait for their page requests in the order of their openers.
  function automatic void await_request(page_group group);
    int position;
    position = awaiting_request.size();
    while (position > 0 && awaiting_request[position - 1].order > group.order) begin
      position--;
    end
    awaiting_request.insert(position, group);
  endfunction

  function automatic page_group open_group(write_item opener, bit placeholder, bit certain);
    page_group group;
    group = new();
    group.ordinal = groups_opened++;
    group.order = opener.take_index;
    group.opener = opener;
    group.placeholder = placeholder;
    group.certain = certain;
    group.stream = opener.stream;
    group.pasid = opener.pasid;
    group.page = opener.addr[47:12];
    group.open_cycle = cycle;
    if (!placeholder) begin
      remember(group);
    end
    await_request(group);
    return group;
  endfunction

  // The window holds the most recently opened groups, by opener order, also
  // for a group that was only found to exist later.
  function automatic void remember(page_group group);
    int position;
    position = recent.size();
    while (position > 0 && recent[position - 1].order > group.order) begin
      position--;
    end
    recent.insert(position, group);
    if (recent.size() > RECENT_GROUPS) begin
      void'(recent.pop_front());
    end
  endfunction

  function automatic page_group open_group_for(logic [7:0] stream, logic [35:0] page);
    foreach (recent[index]) begin
      if (!recent[index].answered && recent[index].stream == stream && recent[index].page == page) begin
        return recent[index];
      end
    end
    return null;
  endfunction

  function automatic void join_group(write_item write, page_group group);
    group.member_list.push_back(write);
    group.members++;
    write.group = group;
  endfunction

  function automatic void move_member(write_item write, page_group group);
    page_group old;
    old = write.group;
    for (int index = 0; index < old.member_list.size(); index++) begin
      if (old.member_list[index] == write) begin
        old.member_list.delete(index);
        break;
      end
    end
    old.members--;
    join_group(write, group);
  endfunction

  function automatic void drop_placeholder(page_group group);
    longint key;
    key = page_key(group.stream, group.page);
    for (int index = 0; index < awaiting_request.size(); index++) begin
      if (awaiting_request[index] == group) begin
        awaiting_request.delete(index);
        break;
      end
    end
    if (chains.exists(key)) begin
      for (int index = 0; index < chains[key].size(); index++) begin
        if (chains[key][index] == group) begin
          chains[key].delete(index);
          break;
        end
      end
      if (chains[key].size() == 0) begin
        chains.delete(key);
      end
    end
    if (group.opener.maybe == group) begin
      group.opener.maybe = null;
    end
  endfunction

  // The write behind an unsettled placeholder stayed in its first group.
  function automatic void settle_joined(write_item write);
    if (write.maybe != null) begin
      note($sformatf("%s stayed in group %0d", write.describe(), write.group.ordinal));
      drop_placeholder(write.maybe);
    end
  endfunction

  // A placeholder got its page request: its opener and every later write of
  // the chain belong to it. Where the chain holds a later group as well, the
  // request can be that group's, and the openers that may have been decided
  // before the answer may still be in the answered group. Their egress or B
  // response settles it (settle_earlier).
  function automatic void materialize(page_group group);
    longint key;
    page_group others [$];
    bit later;
    key = page_key(group.stream, group.page);
    if (chains.exists(key)) begin
      others = chains[key];
    end
    later = 0;
    foreach (others[index]) begin
      later |= others[index] != group && others[index].order > group.order;
    end
    if (!group.certain) begin
      if (later) begin
        group.opener.earlier = group.opener.group;
      end
      move_member(group.opener, group);
      group.opener.maybe = null;
    end
    foreach (others[index]) begin
      if (others[index] != group && others[index].order > group.order) begin
        write_item moved [$];
        moved = others[index].member_list;
        if (!others[index].certain) begin
          others[index].opener.earlier = others[index].opener.group;
          moved.push_front(others[index].opener);
        end
        drop_placeholder(others[index]);
        foreach (moved[member]) begin
          move_member(moved[member], group);
          moved[member].maybe = null;
        end
      end
    end
    chains.delete(key);
    group.placeholder = 0;
    group.certain = 0;
    remember(group);
    note($sformatf("%s opened group %0d after all", group.opener.describe(), group.ordinal));
  endfunction

  // A write that may have stayed in an answered group goes back to it when
  // its stream's next egress address is the write itself before its own group
  // allows it, or when its own B response comes while only the answered group
  // explains it. Otherwise it stays in the requested group.
  function automatic void settle_earlier(write_item write, bit on_egress);
    bit stayed;
    if (write.earlier == null) begin
      return;
    end
    if (on_egress) begin
      stayed = egress_matches(write) && write.earlier.success() && !write.will_forward();
    end else begin
      stayed = write.earlier.answered && !write.group.answered;
    end
    if (stayed) begin
      note($sformatf("%s stayed in answered group %0d", write.describe(), write.earlier.ordinal));
      move_member(write, write.earlier);
    end
    write.earlier = null;
  endfunction

  // Members of an answered group that may have been decided after the answer
  // may have opened a group of their own instead.
  function automatic void answered_members(page_group group);
    foreach (group.member_list[index]) begin
      write_item write;
      write = group.member_list[index];
      if (!write.proven && write.maybe == null) begin
        page_group maybe;
        longint key;
        key = page_key(group.stream, group.page);
        maybe = open_group(write, 1, 0);
        maybe.base = group;
        write.maybe = maybe;
        chains[key].push_back(maybe);
        note($sformatf("%s may have been decided after the answer of group %0d", write.describe(),
                       group.ordinal));
      end
    end
  endfunction

  function automatic void decide(write_item write, logic [7:0] stream, logic [19:0] pasid, logic fault);
    write.taken = 1;
    write.take_cycle = cycle;
    write.take_index = takes++;
    write.stream = stream;
    write.pasid = pasid;
    write.fault = fault;
    prove_upto(write.take_index - 3);
    unproven.push_back(write);

    // DR-10: outstanding writes of one AWID belong to one stream
    for (int index = 0; index < response_order[write.id].size(); index++) begin
      if (response_order[write.id][index] != write && response_order[write.id][index].taken) begin
        assert (response_order[write.id][index].stream == stream)
          else begin
            errors++;
            $error("AWID %h is outstanding on streams %0d and %0d at once (%s)", write.id,
                   response_order[write.id][index].stream, stream, write.describe());
          end
      end
    end

    if (fault) begin
      count_fault(stream);
    end
    if (!write.supported()) begin
      write.outcome = ABORT;
    end else if (fault && !stall_enabled(stream)) begin
      write.outcome = ABORT;
    end else if (fault) begin
      page_group group;
      longint key;
      key = page_key(stream, write.addr[47:12]);
      group = open_group_for(stream, write.addr[47:12]);
      if (group == null && chains.exists(key)) begin
        if (chains[key][chains[key].size() - 1].certain) begin
          group = chains[key][chains[key].size() - 1];
        end else begin
          group = open_group(write, 1, 1);
          chains[key].push_back(group);
        end
      end
      if (group == null) begin
        group = open_group(write, 0, 0);
      end
      join_group(write, group);
      write.outcome = GROUP;
      unproven_faults[key]++;
    end else begin
      write.outcome = FORWARD;
    end
    if (write.outcome != ABORT) begin
      stream_order[stream].push_back(write);
    end
    note($sformatf("lookup of %s taken, fault %0d: %s, group %0d", write.describe(), fault, write.outcome.name(),
                   write.group == null ? -1 : write.group.ordinal));
  endfunction

  // A number stays taken until its group is answered and every write of the
  // group has been released or aborted. A write that may belong to a later
  // group does not keep it.
  function automatic bit number_held(page_group group);
    if (!group.answered) begin
      return 1;
    end
    if (group.code != CODE_SUCCESS) begin
      return 0;
    end
    foreach (group.member_list[index]) begin
      if (!group.member_list[index].presented && group.member_list[index].maybe == null &&
          !may_be_released(group.member_list[index])) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // A released write can wait in the egress for some cycles before its AW is
  // presented, so release is not seen at the ports. A write of an answered
  // group can have been released once no older write of its stream still
  // waits on a page group answer, because writes are released in stream
  // order.
  function automatic bit may_be_released(write_item write);
    foreach (stream_order[write.stream][index]) begin
      write_item older;
      older = stream_order[write.stream][index];
      if (older == write) begin
        return 1;
      end
      if (!older.will_forward() && !older.will_abort()) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // ==========================================================================
  // Egress matching
  // ==========================================================================

  // An address on the egress of a stream shows that its oldest write waits
  // for no group that is still to be requested.
  function automatic write_item next_on_stream(logic [7:0] stream);
    while (stream_order[stream].size() > 0) begin
      settle_joined(stream_order[stream][0]);
      settle_earlier(stream_order[stream][0], 1);
      if (!stream_order[stream][0].will_abort()) begin
        break;
      end
      void'(stream_order[stream].pop_front());
    end
    return stream_order[stream].size() > 0 ? stream_order[stream][0] : null;
  endfunction

  function automatic bit egress_matches(write_item write);
    return m_axi_awid == write.id && m_axi_awaddr == write.addr && m_axi_awlen == write.len &&
           m_axi_awsize == write.size && m_axi_awburst == write.burst && m_axi_awcache == write.cache &&
           m_axi_awprot == write.prot && m_axi_awqos == write.qos && m_axi_awuser == {write.pasid, write.stream};
  endfunction

  function automatic string egress_text();
    return $sformatf("id %h addr %h len %0d size %0d burst %0d cache %h prot %h qos %h user %h", m_axi_awid,
                     m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awcache, m_axi_awprot,
                     m_axi_awqos, m_axi_awuser);
  endfunction

  function automatic void egress_address();
    write_item write;
    logic [7:0] stream;
    stream = m_axi_awuser[7:0];
    write = next_on_stream(stream);

    // first cycle on the port releases the write's hold on its group number
    if (presenting == null && write != null) begin
      if (write.will_forward() && egress_matches(write)) begin
        presenting = write;
        write.presented = 1;
      end
    end
    if (!m_axi_awready) begin
      return;
    end

    presenting = null;
    if (write == null) begin
      fail($sformatf("egress AW of stream %0d with no write of that stream expected: %s", stream, egress_text()));
      return;
    end
    if (!write.will_forward()) begin
      fail($sformatf("egress AW (%s) while %s still waits for its page group", egress_text(), write.describe()));
      return;
    end
    if (!egress_matches(write)) begin
      fail($sformatf("egress AW (%s), expected %s with pasid %h", egress_text(), write.describe(), write.pasid));
      return;
    end
    void'(stream_order[stream].pop_front());
    prove_upto(write.take_index);
    note($sformatf("egress AW %s", write.describe()));
    write.egressed = 1;
    write.egress_cycle = cycle;
    noc_order[write.id].push_back(write);
    egress_data_order.push_back(write);
  endfunction

  function automatic void match_egress_data();
    while (egress_data_order.size() > 0 && egress_data.size() > 0) begin
      write_item write;
      int beat;
      write = egress_data_order[0];
      beat = write.beats_out;
      if (beat >= write.data_in.size()) begin
        fail($sformatf("egress W beat %0d of %s before it was received", beat, write.describe()));
      end else if (egress_data[0] != write.data_in[beat] || egress_strb[0] != write.strb_in[beat]) begin
        fail($sformatf("egress W beat %0d of %s differs from the received beat", beat, write.describe()));
      end
      if (egress_last[0] != (beat == int'(write.len))) begin
        fail($sformatf("egress WLAST %0d on beat %0d of %s", egress_last[0], beat, write.describe()));
      end
      void'(egress_data.pop_front());
      void'(egress_strb.pop_front());
      void'(egress_last.pop_front());
      write.beats_out++;
      if (write.beats_out == int'(write.len) + 1) begin
        void'(egress_data_order.pop_front());
      end
    end
  endfunction

  // ==========================================================================
  // Core clock monitor
  // ==========================================================================

  always @(posedge core_clk) begin
    cycle++;
    if (last_core_edge > 0.0) begin
      core_period = $realtime - last_core_edge;
    end
    last_core_edge = $realtime;

    if (!core_rst_n) begin
      core_reset_edges++;
      if (active && core_reset_edges >= CORE_QUIET_EDGES &&
          (s_axi_awready || s_axi_wready || s_axi_bvalid || m_axi_awvalid || m_axi_wvalid || m_axi_bready ||
           tlb_req_valid || tlb_rsp_ready || page_req_valid || page_rsp_ready)) begin
        fail($sformatf("a valid or ready output is high %0d edges into the core reset", core_reset_edges));
      end
    end else begin
      core_reset_edges = 0;
    end

    if (active && core_rst_n) begin
      monitor_core();
    end
  end

  function automatic void monitor_core();

    // ingress address
    if (s_axi_awvalid && s_axi_awready) begin
      write_item write;
      if (item_by_tag.exists(int'(s_axi_awuser))) begin
        write = item_by_tag[int'(s_axi_awuser)];
      end else begin
        write = new();
        write.tag = int'(s_axi_awuser);
      end
      if (write.accepted) begin
        fail($sformatf("bench: write tag %0d sent twice", write.tag));
      end
      write.id = s_axi_awid;
      write.addr = s_axi_awaddr;
      write.len = s_axi_awlen;
      write.size = s_axi_awsize;
      write.burst = s_axi_awburst;
      write.cache = s_axi_awcache;
      write.prot = s_axi_awprot;
      write.qos = s_axi_awqos;
      write.accepted = 1;
      write.accept_cycle = cycle;
      accepted++;
      outstanding++;
      awaiting_lookup.push_back(write);
      awaiting_data.push_back(write);
      response_order[write.id].push_back(write);
    end

    // ingress data, which can be accepted ahead of its write address
    if (s_axi_wvalid && s_axi_wready) begin
      early_data.push_back(s_axi_wdata);
      early_strb.push_back(s_axi_wstrb);
      early_last.push_back(s_axi_wlast);
      early_cycle.push_back(cycle);
    end
    while (early_data.size() > 0 && awaiting_data.size() > 0) begin
      awaiting_data[0].data_in.push_back(early_data.pop_front());
      awaiting_data[0].strb_in.push_back(early_strb.pop_front());
      if (early_last.pop_front()) begin
        awaiting_data[0].last_w_cycle = early_cycle[0];
        void'(awaiting_data.pop_front());
      end
      void'(early_cycle.pop_front());
    end

    // page group responses, ahead of the lookups, because a write whose
    // lookup is taken in the same cycle is decided after the response
    if (page_rsp_valid && page_rsp_ready) begin
      page_group group;
      group = number_owner[page_rsp_group[7:0]];
      if (group != null && group.requested && group.index == page_rsp_group && !group.answered &&
          group.stream == page_rsp_stream && group.pasid == page_rsp_pasid) begin
        group.answered = 1;
        group.code = page_rsp_code;
        group.answer_cycle = cycle;
        page_answers++;
        note($sformatf("page response group %0d index %h code %0d", group.ordinal, page_rsp_group, page_rsp_code));
        answered_members(group);
      end else begin
        note($sformatf("page response index %h discarded", page_rsp_group));
        dropped_answers++;
        count_dropped();
      end
    end

    // TLB lookups, in acceptance order
    if (tlb_req_valid && tlb_req_ready) begin
      if (awaiting_lookup.size() == 0) begin
        fail("TLB request with no accepted write waiting for it");
      end else begin
        write_item write;
        write = awaiting_lookup.pop_front();
        if (tlb_req_page != write.addr[47:12] || tlb_req_user != write.tag[15:0]) begin
          fail($sformatf("TLB request page %h user %h, expected %s with user %h", tlb_req_page, tlb_req_user,
                         write.describe(), write.tag[15:0]));
        end
        awaiting_decision.push_back(write);
      end
    end
    if (tlb_rsp_valid && tlb_rsp_ready) begin
      if (awaiting_decision.size() == 0) begin
        fail("TLB response taken with no lookup outstanding");
      end else begin
        decide(awaiting_decision.pop_front(), tlb_rsp_stream, tlb_rsp_pasid, tlb_rsp_fault);
      end
    end

    // egress address, ahead of page requests so that a number freed in this
    // cycle is free for them
    if (m_axi_awvalid) begin
      egress_address();
    end

    // page requests, in the order their groups were opened
    if (page_req_valid && page_req_ready) begin
      page_group group;
      bit found;
      page_requests++;
      group = null;
      found = 0;
      while (awaiting_request.size() > 0 && !found) begin
        page_group front;
        front = awaiting_request[0];
        if (front.placeholder && !front.certain && (page_req_page != front.page || page_req_stream != front.stream ||
                                                    page_req_pasid != front.pasid)) begin
          settle_joined(front.opener);
        end else begin
          group = awaiting_request.pop_front();
          found = 1;
        end
      end
      if (!found) begin
        fail($sformatf("page request for page %h stream %0d with no page group opened", page_req_page,
                       page_req_stream));
      end else begin
        int number;
        if (group.placeholder) begin
          materialize(group);
        end
        prove_upto(group.order);
        number = int'(page_req_group[7:0]);
        if (page_req_page != group.page || page_req_stream != group.stream || page_req_pasid != group.pasid) begin
          fail($sformatf("page request page %h stream %0d pasid %h, expected page %h stream %0d pasid %h",
                         page_req_page, page_req_stream, page_req_pasid, group.page, group.stream, group.pasid));
        end
        if (!page_req_last || page_req_read || !page_req_write) begin
          fail($sformatf("page request flags last %0d read %0d write %0d", page_req_last, page_req_read,
                         page_req_write));
        end
        if (number_owner[number] != null && number_held(number_owner[number])) begin
          fail($sformatf("group number %0d given to page %h while page %h still waits on it", number,
                         group.page, number_owner[number].page));
        end else if (number_owner[number] != null && number_owner[number].success()) begin
          foreach (number_owner[number].member_list[index]) begin
            if (!number_owner[number].member_list[index].presented &&
                number_owner[number].member_list[index].maybe == null) begin
              note($sformatf("group number %0d given out again while %s is released and has no egress AW yet",
                             number, number_owner[number].member_list[index].describe()));
            end
          end
        end
        if (generation_known[number] && page_req_group[8] == last_generation[number]) begin
          fail($sformatf("group number %0d given out again without toggling its generation", number));
        end
        number_owner[number] = group;
        generation_known[number] = 1;
        last_generation[number] = page_req_group[8];
        group.index = page_req_group;
        group.requested = 1;
        group.request_cycle = cycle;
        note($sformatf("page request group %0d index %h page %h", group.ordinal, page_req_group, page_req_page));
      end
    end

    // egress data, in egress address order
    if (m_axi_wvalid && m_axi_wready) begin
      egress_data.push_back(m_axi_wdata);
      egress_strb.push_back(m_axi_wstrb);
      egress_last.push_back(m_axi_wlast);
    end
    match_egress_data();

    // NoC responses
    if (m_axi_bvalid && m_axi_bready) begin
      if (noc_order[m_axi_bid].size() == 0) begin
        fail($sformatf("NoC response for ID %h with no write issued", m_axi_bid));
      end else begin
        write_item write;
        write = noc_order[m_axi_bid].pop_front();
        write.noc_resp = m_axi_bresp;
        write.noc_done = 1;
        write.noc_cycle = cycle;
      end
    end

    // ingress responses
    if (s_axi_bvalid && !b_presented) begin
      b_presented = 1;
      if (response_order[s_axi_bid].size() > 0) begin
        write_item write;
        write = response_order[s_axi_bid][0];
        assert (write.last_w_cycle >= 0 && write.last_w_cycle < cycle)
          else begin
            errors++;
            $error("BVALID for %s before its last W beat was accepted", write.describe());
          end
      end
    end
    if (s_axi_bvalid && s_axi_bready) begin
      b_presented = 0;
      respond();
    end
  endfunction

  function automatic void respond();
    write_item write;
    logic [1:0] expected;
    if (response_order[s_axi_bid].size() == 0) begin
      fail($sformatf("B response for ID %h with no write outstanding", s_axi_bid));
      return;
    end
    write = response_order[s_axi_bid].pop_front();
    note($sformatf("B %0d %s", s_axi_bresp, write.describe()));
    write.b_done = 1;
    write.b_resp = s_axi_bresp;
    write.b_cycle = cycle;
    outstanding--;
    completed++;
    if (!write.taken) begin
      fail($sformatf("B response for %s before its TLB response was taken", write.describe()));
      return;
    end
    settle_joined(write);
    settle_earlier(write, 0);
    prove_upto(write.take_index);
    if (write.will_abort()) begin
      expected = RESP_SLVERR;
    end else if (write.will_forward()) begin
      if (!write.noc_done) begin
        fail($sformatf("B response for %s before the NoC answered it", write.describe()));
        return;
      end
      expected = write.noc_resp;
    end else begin
      fail($sformatf("B response for %s while its page group is unanswered", write.describe()));
      return;
    end
    if (s_axi_bresp != expected) begin
      fail($sformatf("B response %0d for %s, expected %0d", s_axi_bresp, write.describe(), expected));
    end
  endfunction

  // ==========================================================================
  // Register port monitor
  // ==========================================================================

  always @(posedge reg_clk) begin
    request_edges = csr_req ? request_edges + 1 : 0;
    if (!reg_rst_n) begin
      reg_reset_edges++;
      if (reg_reset_edges >= REG_QUIET_EDGES && (csr_ack || csr_rdata != 0)) begin
        fail($sformatf("csr_ack %0d csr_rdata %h %0d edges into the register reset", csr_ack, csr_rdata,
                       reg_reset_edges));
      end
      if (request_seen && request_write) begin
        register_unsure(request_addr, request_wdata);
      end
      request_seen = 0;
      ack_seen = 0;
    end else begin
      reg_reset_edges = 0;
      if (active) begin
        monitor_register_port();
      end
    end
  end

  function automatic void monitor_register_port();
    bit core_quiet;
    core_quiet = !core_rst_n && $realtime - core_reset_time > CORE_QUIET_EDGES * core_period + REG_ACK_EDGES * 5.0;

    // request held stable
    if (csr_req && (csr_addr != request_addr || csr_write != request_write || (csr_write && csr_wdata != request_wdata))) begin
      fail("register request changed while csr_req was high");
    end
    if (!csr_req && !csr_ack) begin
      request_seen = 0;
    end

    // acknowledge
    if (csr_ack && !ack_seen) begin
      ack_seen = 1;
      acks++;
      ack_time = $realtime;
      ack_was_write = csr_write;
      ack_addr = csr_addr;
      ack_rdata = csr_rdata;
      if (!csr_req) begin
        fail("csr_ack rose with csr_req low");
      end else if (request_edges <= REQUEST_ACK_EDGES) begin
        fail($sformatf("csr_ack seen high %0d reg_clk edges after csr_req rose", request_edges));
      end
      if (core_quiet) begin
        fail("csr_ack rose while the core was in reset");
      end

      // A write acknowledged in a core reset is judged when the reset ends.
      if (csr_write && !core_rst_n) begin
        write_acked_in_reset = 1;
      end else if (csr_write) begin
        register_written(csr_addr, csr_wdata, 0);
      end else if (!transfer_met_core_reset && core_rst_n) begin
        register_read(csr_addr, csr_rdata);
      end else begin
        read_across_core_reset(csr_addr, csr_rdata);
      end
    end
    // A core reset can take back an acknowledge, also one that was still
    // crossing to reg_clk when the reset began.
    if (!csr_ack && ack_seen) begin
      ack_seen = 0;
      if (csr_req && core_rst_n && core_reset_time < ack_time - REG_ACK_EDGES * 5.0 - 5.0) begin
        fail("csr_ack fell while csr_req was still high");
      end
    end

    // read data only during a read acknowledge
    if (csr_ack && !ack_was_write) begin
      if (csr_rdata != ack_rdata) begin
        fail("csr_rdata changed during the acknowledge");
      end
    end else if (csr_rdata != 0) begin
      fail($sformatf("csr_rdata %h outside a read acknowledge", csr_rdata));
    end
  endfunction

  // ==========================================================================
  // Queries for the tests
  // ==========================================================================

  function automatic void start();
    active = 1;
  endfunction

  function automatic bit idle();
    return outstanding == 0 && awaiting_request.size() == 0 && egress_data_order.size() == 0 &&
           egress_data.size() == 0 && early_data.size() == 0;
  endfunction

  function automatic int undecided();
    return unproven.size();
  endfunction

  function automatic int requests_expected();
    int count;
    count = 0;
    foreach (awaiting_request[index]) begin
      count += !awaiting_request[index].placeholder || awaiting_request[index].certain;
    end
    return count;
  endfunction

  function automatic void report_left();
    for (int id = 0; id < 256; id++) begin
      for (int index = 0; index < response_order[id].size(); index++) begin
        write_item write;
        write = response_order[id][index];
        fail($sformatf("%s has no B response: taken %0d outcome %s group %0d answered %0d egress %0d noc %0d",
                       write.describe(), write.taken, write.outcome.name(),
                       write.group == null ? -1 : write.group.ordinal,
                       write.group == null ? 0 : write.group.answered, write.egressed, write.noc_done));
      end
    end
    foreach (awaiting_request[index]) begin
      if (!awaiting_request[index].placeholder || awaiting_request[index].certain) begin
        fail($sformatf("no page request for the group of page %h stream %0d", awaiting_request[index].page,
                       awaiting_request[index].stream));
      end
    end
    if (egress_data.size() > 0) begin
      fail($sformatf("%0d egress W beats with no egress write address", egress_data.size()));
    end
    if (early_data.size() > 0) begin
      fail($sformatf("%0d ingress W beats with no write address", early_data.size()));
    end
  endfunction

endmodule
