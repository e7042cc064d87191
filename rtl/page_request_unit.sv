// ============================================================================
// page_request_unit.sv : page groups, page requests and responses
// ============================================================================

module page_request_unit
  import fsq_pkg::*;
(
  input  logic                   clk,
  input  logic                   port_clk,
  input  logic                   rst,
  input  logic                   scan_en,
  output logic                   busy,
  input  logic                   deciding,

  // Page-request link
  output logic                   page_req_valid,
  input  logic                   page_req_ready,
  output logic [35:0]            page_req_page,
  output logic [8:0]             page_req_group,
  output logic [19:0]            page_req_pasid,
  output logic [7:0]             page_req_stream,
  input  logic                   page_rsp_valid,
  output logic                   page_rsp_ready,
  input  logic [8:0]             page_rsp_group,
  input  logic [3:0]             page_rsp_code,
  input  logic [7:0]             page_rsp_stream,
  input  logic [19:0]            page_rsp_pasid,

  // Coalescing and allocation at the decision
  input  logic [7:0]             coalesce_stream,
  input  logic [19:0]            coalesce_pasid,
  input  logic [35:0]            coalesce_page,
  input  logic                   incoming_taken,
  input  logic [7:0]             incoming_stream,
  input  logic [19:0]            incoming_pasid,
  output logic                   join_hit,
  output logic [7:0]             join_group,
  output logic                   group_available,
  output logic [7:0]             free_group,
  output logic                   request_room,
  input  logic                   open_group,

  // Decided writes and released members
  /* verilator lint_off UNUSEDSIGNAL */
  // The shared decision record is read only in part here
  input  decision_t              decision,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   member_done,
  input  logic [7:0]             member_group,
  input  logic [8:0]             member_slot,

  // Group state
  output logic [GROUP_COUNT-1:0] group_answered,
  output logic [GROUP_COUNT-1:0] group_success,
  output logic                   answer_valid,
  output logic [7:0]             answer_group,
  output logic                   answer_success,
  output logic                   rsp_dropped,
  output logic [8:0]             groups_in_use
);

  localparam int RECENT_COUNT  = 16;
  localparam int REQUEST_DEPTH = 32;

  typedef struct packed {
    logic [19:0] pasid;
    logic [7:0]  stream;
    logic [35:0] page;
  } table_word_t;

  typedef struct packed {
    logic [8:0]  group;
    logic [3:0]  code;
    logic [7:0]  stream;
    logic [19:0] pasid;
  } response_word_t;

  typedef struct packed {
    logic [35:0] page;
    logic [8:0]  group;
    logic [19:0] pasid;
    logic [7:0]  stream;
  } request_word_t;

  logic        table_write;
  logic        table_read_response;
  logic        table_read_request;
  logic [7:0]  table_address;
  table_word_t table_write_data;
  table_word_t table_read_data;
  logic        opened;
  logic        joined;
  logic [7:0]  event_group;

  assign opened      = decision.valid && decision.open;
  assign joined      = decision.valid && decision.kind == KIND_PARK && !decision.open;
  assign event_group = decision.entry.group;

  // --------------------------------------------------------------------------
  // Recently opened groups
  // --------------------------------------------------------------------------

  logic [RECENT_COUNT-1:0]         recent_open;
  logic [RECENT_COUNT-1:0][7:0]    recent_stream;
  logic [RECENT_COUNT-1:0][35:0]   recent_page;
  logic [RECENT_COUNT-1:0][7:0]    recent_group;
  logic [RECENT_COUNT-1:0]         recent_generation;
  logic [RECENT_COUNT-1:0]         recent_hit;
  logic [RECENT_COUNT-1:0]         recent_closing;
  logic [$clog2(RECENT_COUNT)-1:0] recent_pointer;
  logic                            response_apply;
  logic [7:0]                      response_group;
  logic [GROUP_COUNT-1:0]          group_generation;

  for (genvar entry = 0; entry < RECENT_COUNT; entry++) begin : g_recent
    logic insert;

    assign insert            = open_group && recent_pointer == entry;
    assign recent_hit[entry] = recent_open[entry]
                            && !recent_closing[entry]
                            && recent_stream[entry] == coalesce_stream
                            && recent_page[entry] == coalesce_page;

    always_ff @(posedge clk) begin
      if (rst) begin
        recent_open[entry] <= 1'b0;
      end else if (insert) begin
        recent_open[entry] <= 1'b1;
      end else if (response_apply && recent_group[entry] == response_group) begin
        recent_open[entry] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (insert) begin
        recent_stream[entry]     <= coalesce_stream;
        recent_page[entry]       <= coalesce_page;
        recent_group[entry]      <= free_group;
        recent_generation[entry] <= !group_generation[free_group];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      recent_pointer <= '0;
    end else if (open_group) begin
      recent_pointer <= recent_pointer + 1'b1;
    end
  end

  // A page has at most one open group, so the hits are one-hot
  assign join_hit = recent_hit != '0;

  always_comb begin
    join_group = 8'd0;
    for (int entry = 0; entry < RECENT_COUNT; entry++) begin
      join_group = join_group | (recent_hit[entry] ? recent_group[entry] : 8'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Group allocation and state
  // --------------------------------------------------------------------------

  logic [GROUP_COUNT-1:0]       group_in_use;
  logic [GROUP_COUNT-1:0]       group_release;
  logic [GROUP_COUNT-1:0][8:0]  last_member;
  logic [GROUP_COUNT-1:0]       event_decoded;
  logic [GROUP_COUNT-1:0]       answer_decoded;
  logic                         refill_pending;
  logic                         response_success;
  logic                         last_left;
  logic [7:0]                   last_left_group;

  free_pool #(
    .SIZE (GROUP_COUNT)
  ) u_free (
    .clk            (clk),
    .rst            (rst),
    .release_mask   (group_release),
    .take           (open_group),
    .available      (group_available),
    .index          (free_group),
    .refill_pending (refill_pending)
  );

  // The members of a group are writes of one stream, picked in stream
  // order and only after the answer, so the group is done when the write
  // that joined it last has left. A number is then free again.
  always_ff @(posedge clk) begin
    if (rst) begin
      last_left <= 1'b0;
    end else begin
      last_left <= member_done && last_member[member_group] == member_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (member_done) begin
      last_left_group <= member_group;
    end
  end

  // The shift amounts are masked by their valid bits, because the group
  // numbers come from flops without reset and are unknown until their first
  // event
  logic event_valid;

  assign event_valid    = opened || joined;
  assign event_decoded  = {{(GROUP_COUNT-1){1'b0}}, event_valid} << ({8{event_valid}} & event_group);
  assign answer_decoded = {{(GROUP_COUNT-1){1'b0}}, response_apply} << ({8{response_apply}} & response_group);
  assign group_release  = {{(GROUP_COUNT-1){1'b0}}, last_left} << ({8{last_left}} & last_left_group);

  // Each group has its own clock gate, so its 13 flops need no hold muxes
  for (genvar group = 0; group < GROUP_COUNT; group++) begin : g_group
    logic       group_clk;
    logic       in_use;
    logic       answered;
    logic       success;
    logic       generation;
    logic [8:0] last_slot;

    assign group_in_use[group]     = in_use;
    assign group_answered[group]   = answered;
    assign group_success[group]    = success;
    assign group_generation[group] = generation;
    assign last_member[group]      = last_slot;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || event_decoded[group] || answer_decoded[group] || group_release[group]),
      .test_enable (scan_en),
      .gclk        (group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (rst) begin
        in_use     <= 1'b0;
        answered   <= 1'b0;
        success    <= 1'b0;
        generation <= 1'b0;
      end else if (event_decoded[group] && opened) begin
        in_use     <= 1'b1;
        answered   <= 1'b0;
        success    <= 1'b0;
        generation <= !generation;
      end else if (group_release[group]) begin
        in_use <= 1'b0;
      end else if (answer_decoded[group]) begin
        answered <= 1'b1;
        success  <= response_success;
      end
    end

    always_ff @(posedge group_clk) begin
      if (event_decoded[group]) begin
        last_slot <= decision.entry.slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      groups_in_use <= 9'd0;
    end else if (opened != last_left) begin
      groups_in_use <= opened ? groups_in_use + 9'd1 : groups_in_use - 9'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Page-group table: group open writes, then responses, then requests
  // --------------------------------------------------------------------------

  logic           response_valid;
  response_word_t response_head;
  logic           request_valid;
  logic [8:0]     request_head;
  logic [$clog2(REQUEST_DEPTH):0] request_count;
  logic           request_read_valid;
  logic [8:0]     request_read_group;
  logic           out_ready;

  assign table_write         = opened;
  assign table_read_response = response_valid && !table_write;
  // A request read lands in the output slice a cycle later. It may follow
  // another one when the slice's output moves on or is empty, so that the
  // slice still has room when the read lands.
  assign table_read_request  = request_valid
                            && !table_write
                            && !table_read_response
                            && (page_req_ready || !page_req_valid || (out_ready && !request_read_valid));
  assign table_write_data    = '{pasid: decision.pasid, stream: decision.stream, page: decision.aw.addr[47:12]};

  always_comb begin
    if (table_write) begin
      table_address = event_group;
    end else if (table_read_response) begin
      table_address = response_head.group[7:0];
    end else begin
      table_address = request_head[7:0];
    end
  end

  sram_256x64 u_group_table (
    .clk          (clk),
    .enable       (table_write || table_read_response || table_read_request),
    .write_enable (table_write),
    .address      (table_address),
    .write_data   (table_write_data),
    .read_data    (table_read_data)
  );

  // --------------------------------------------------------------------------
  // Page requests, in open order
  // --------------------------------------------------------------------------

  assign request_room = request_count + {{$clog2(REQUEST_DEPTH){1'b0}}, opened} < REQUEST_DEPTH[$clog2(REQUEST_DEPTH):0];

  fifo #(
    .WIDTH (9),
    .DEPTH (REQUEST_DEPTH)
  ) u_request (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (opened),
    .push_data ({!group_generation[event_group], event_group}),
    .pop       (table_read_request),
    .pop_data  (request_head),
    .not_empty (request_valid),
    .count     (request_count)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      request_read_valid <= 1'b0;
    end else begin
      request_read_valid <= table_read_request;
    end
  end

  always_ff @(posedge clk) begin
    if (table_read_request) begin
      request_read_group <= request_head;
    end
  end

  register_slice #(
    .WIDTH      ($bits(request_word_t)),
    .RESET_BITS ($bits(request_word_t))
  ) u_request_out (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (request_read_valid),
    .in_ready  (out_ready),
    .in_data   ({table_read_data.page, request_read_group, table_read_data.pasid, table_read_data.stream}),
    .out_valid (page_req_valid),
    .out_ready (page_req_ready),
    .out_data  ({page_req_page, page_req_group, page_req_pasid, page_req_stream})
  );

  // --------------------------------------------------------------------------
  // Page responses
  // --------------------------------------------------------------------------

  logic           check_valid;
  response_word_t check;
  logic           outstanding;
  logic           owner_match;
  logic           response_queued_valid;
  response_word_t response_queued;

  register_slice #(
    .WIDTH ($bits(response_word_t))
  ) u_response (
    .clk          (port_clk),
    .rst          (rst),
    .in_valid     (page_rsp_valid),
    .in_ready     (page_rsp_ready),
    .in_data      ({page_rsp_group, page_rsp_code, page_rsp_stream, page_rsp_pasid}),
    .out_valid    (response_valid),
    .out_ready    (table_read_response),
    .out_data     (response_head),
    .queued_valid (response_queued_valid),
    .queued_data  (response_queued)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= table_read_response;
    end
  end

  always_ff @(posedge clk) begin
    if (table_read_response) begin
      check <= response_head;
    end
  end

  // The state is read here, not a cycle earlier, so a repeated response
  // right behind the first one finds the group already answered.
  assign outstanding      = group_in_use[check.group[7:0]]
                         && !group_answered[check.group[7:0]]
                         && group_generation[check.group[7:0]] == check.group[8];
  assign owner_match      = table_read_data.stream == check.stream
                         && table_read_data.pasid == check.pasid;
  assign response_apply   = check_valid && outstanding && owner_match;
  assign response_group   = check.group[7:0];
  assign response_success = check.code == 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      answer_valid <= 1'b0;
      rsp_dropped  <= 1'b0;
    end else begin
      answer_valid <= response_apply;
      rsp_dropped  <= check_valid && !response_apply;
    end
  end

  always_ff @(posedge clk) begin
    if (response_apply) begin
      answer_group   <= response_group;
      answer_success <= response_success;
    end
  end

  // --------------------------------------------------------------------------
  // Groups closed to joins
  // --------------------------------------------------------------------------

  // A group closes to joins in the cycle after its response is taken, however
  // long the table read waits, so every response not yet checked is compared:
  // on the port, at the slice output and behind it. A write that can join
  // holds the group's stream and PASID, so these stand in for the table word.
  localparam int SOURCE_COUNT = 3;

  logic           [SOURCE_COUNT-1:0]                   source_valid;
  response_word_t [SOURCE_COUNT-1:0]                   source;
  logic           [SOURCE_COUNT-1:0]                   incoming_next;
  logic           [SOURCE_COUNT-1:0]                   held_next;
  logic           [SOURCE_COUNT-1:0][RECENT_COUNT-1:0] entry_next;
  logic                                                port_incoming;
  logic                                                port_held;
  logic           [RECENT_COUNT-1:0]                   port_entry;
  logic                                                decision_loaded;
  logic           [SOURCE_COUNT-1:1]                   slice_incoming;
  logic           [SOURCE_COUNT-1:1]                   slice_held;
  logic           [SOURCE_COUNT-1:1][RECENT_COUNT-1:0] slice_entry;
  logic           [SOURCE_COUNT-1:0][RECENT_COUNT-1:0] source_entry;
  logic           [SOURCE_COUNT-1:0]                   source_owner;
  logic           [RECENT_COUNT-1:0]                   inserted_last;

  assign source_valid[0] = page_rsp_valid && page_rsp_ready;
  assign source[0]       = '{group: page_rsp_group, code: page_rsp_code, stream: page_rsp_stream, pasid: page_rsp_pasid};
  assign source_valid[1] = response_valid;
  assign source[1]       = response_head;
  assign source_valid[2] = response_queued_valid;
  assign source[2]       = response_queued;

  for (genvar index = 0; index < SOURCE_COUNT; index++) begin : g_source
    assign incoming_next[index] = source_valid[index]
                               && source[index].stream == incoming_stream
                               && source[index].pasid == incoming_pasid;
    assign held_next[index]     = source_valid[index]
                               && source[index].stream == coalesce_stream
                               && source[index].pasid == coalesce_pasid;

    for (genvar entry = 0; entry < RECENT_COUNT; entry++) begin : g_entry
      assign entry_next[index][entry] = source[index].group == {recent_generation[entry], recent_group[entry]};
    end
  end

  // The unit clock can still be stopped in the cycle of the handshake, so
  // the port's compare is registered on the port clock, as the slice is. The
  // compares are registered for both writes that can be decided next, and the
  // late take into the decision register is registered once to choose.
  always_ff @(posedge port_clk) begin
    if (rst) begin
      port_incoming   <= 1'b0;
      port_held       <= 1'b0;
      decision_loaded <= 1'b0;
    end else begin
      if (source_valid[0] || port_incoming || port_held) begin
        port_incoming <= incoming_next[0];
        port_held     <= held_next[0];
      end
      decision_loaded <= incoming_taken;
    end
  end

  always_ff @(posedge port_clk) begin
    if (source_valid[0]) begin
      port_entry <= entry_next[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slice_incoming <= '0;
      slice_held     <= '0;
    end else begin
      slice_incoming <= incoming_next[SOURCE_COUNT-1:1];
      slice_held     <= held_next[SOURCE_COUNT-1:1];
    end
  end

  always_ff @(posedge clk) begin
    slice_entry <= entry_next[SOURCE_COUNT-1:1];
  end

  assign source_owner = decision_loaded ? {slice_incoming, port_incoming} : {slice_held, port_held};
  assign source_entry = {slice_entry, port_entry};

  // An entry inserted in the last cycle holds another group now
  for (genvar entry = 0; entry < RECENT_COUNT; entry++) begin : g_closing
    assign inserted_last[entry]  = opened && recent_pointer == $clog2(RECENT_COUNT)'(entry + 1);
    assign recent_closing[entry] = !inserted_last[entry]
                                && ((source_owner[0] && source_entry[0][entry])
                                 || (source_owner[1] && source_entry[1][entry])
                                 || (source_owner[2] && source_entry[2][entry]));
  end

  // The response slice runs ahead of the gate, so its valid opens the gate
  // in the cycle after the handshake.
  assign busy = response_valid
             || check_valid
             || request_valid
             || request_read_valid
             || page_req_valid
             || deciding
             || decision.valid
             || member_done
             || refill_pending
             || last_left
             || answer_valid
             || rsp_dropped;

endmodule
