// ============================================================================
// release_engine.sv : pick, tag store and release pipeline
// ============================================================================

module release_engine
  import fsq_pkg::*;
#(
  parameter int N_CONTEXTS = 128,
  localparam int CONTEXT_WIDTH = $clog2(N_CONTEXTS)
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  output logic                     busy,

  // Pick
  input  logic [N_CONTEXTS-1:0]    eligible,
  output logic [N_CONTEXTS-1:0]    grant,
  input  entry_t                   picked,
  input  logic                     picked_abort,
  output logic [CONTEXT_WIDTH-1:0] user_context,
  input  logic [27:0]              user,

  // Tags of parked writes
  /* verilator lint_off UNUSEDSIGNAL */
  // The shared decision record is read only in part here
  input  decision_t                decision,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]               tag_queue_room,
  output logic [1:0]               tag_written,
  output logic [1:0][7:0]          tag_written_address,
  output logic                     tags_queued,

  // Data reads and freed slots
  output logic                     read_valid,
  output logic [8:0]               read_slot,
  output logic                     read_beat,
  input  logic [255:0]             read_data,
  input  logic [31:0]              read_strobe,
  output logic [1:0]               slot_free,
  output logic [1:0][8:0]          slot_free_index,
  output logic                     member_done,
  output logic [7:0]               member_group,
  output logic [8:0]               member_slot,

  // Egress
  output logic                     release_valid,
  output issue_t                   release_head,
  output logic [CONTEXT_WIDTH-1:0] release_context,
  input  logic                     release_pop,
  output logic                     release_beat_valid,
  output beat_t                    release_beat,
  input  logic                     release_beat_pop
);

  localparam int TAG_DEPTH     = 4;
  localparam int ISSUE_DEPTH   = 4;
  localparam int READ_DEPTH    = 4;
  localparam int DATA_DEPTH    = 2;

  typedef struct packed {
    logic [7:0] address;
    tag_t       tag;
  } tag_write_t;

  typedef struct packed {
    issue_t                   issue;
    logic [CONTEXT_WIDTH-1:0] context_index;
  } release_t;

  typedef struct packed {
    logic [8:0] slot;
    logic       two_beats;
  } read_t;

  // --------------------------------------------------------------------------
  // Pick: round robin over the eligible contexts
  // --------------------------------------------------------------------------

  logic [N_CONTEXTS-1:0]    above;
  logic [N_CONTEXTS-1:0]    above_mask;
  logic [N_CONTEXTS-1:0]    above_before;
  logic [N_CONTEXTS-1:0]    any_before;
  logic [N_CONTEXTS-1:0]    above_first;
  logic [N_CONTEXTS-1:0]    any_first;
  logic                     above_found;
  logic                     any_found;
  logic [N_CONTEXTS-1:0]    winner_mask;
  logic [CONTEXT_WIDTH-1:0] winner;
  logic                     pick_enable;
  logic                     pick;

  // Prefix OR in log steps: bit i is set when some bit below i is set
  function automatic logic [N_CONTEXTS-1:0] set_below(logic [N_CONTEXTS-1:0] bits);
    logic [N_CONTEXTS-1:0] spread;
    spread = bits << 1;
    for (int step = 1; step < N_CONTEXTS; step = step * 2) begin
      spread = spread | (spread << step);
    end
    return spread;
  endfunction

  // The contexts above the last pick come first; the mask is kept in flops
  // so the loop starts from a single AND. The grant is built one-hot, with
  // no index in the loop.
  assign above        = eligible & above_mask;
  assign above_before = set_below(above);
  assign any_before   = set_below(eligible);
  assign above_first  = above & ~above_before;
  assign any_first    = eligible & ~any_before;
  assign above_found  = above != '0;
  assign any_found    = eligible != '0;
  assign pick         = any_found && pick_enable;
  assign grant        = pick ? (above_found ? above_first : any_first) : '0;

  // Contexts above the winner, for the next round
  assign winner_mask = above_found ? above_before : any_before;

  always_comb begin
    winner = '0;
    for (int index = 0; index < N_CONTEXTS; index++) begin
      winner = winner | (grant[index] ? index[CONTEXT_WIDTH-1:0] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      above_mask <= '1;
    end else if (pick) begin
      above_mask <= winner_mask;
    end
  end

  // --------------------------------------------------------------------------
  // Tag store: the picked slot addresses its bank directly
  // --------------------------------------------------------------------------

  logic [1:0][127:0] bank_tag;
  logic [1:0]        tag_queue_active;

  for (genvar bank = 0; bank < 2; bank++) begin : g_tag_bank
    logic       push;
    logic       read_here;
    logic       write_here;
    logic       queue_valid;
    tag_write_t queue_head;
    logic [$clog2(TAG_DEPTH):0] queue_count;
    logic [7:0] address;
    logic [127:0] write_word;

    assign push       = decision.valid && decision.parked && decision.entry.slot[0] == bank;
    assign read_here  = pick && picked.slot[0] == bank;
    assign write_here = queue_valid && !read_here;
    assign address    = read_here ? picked.slot[8:1] : queue_head.address;
    assign write_word = {{(128 - $bits(tag_t)){1'b0}}, queue_head.tag};

    // Room counts the push of the decision in flight
    assign tag_queue_room[bank] = queue_count + {{$clog2(TAG_DEPTH){1'b0}}, push} < TAG_DEPTH[$clog2(TAG_DEPTH):0];

    assign tag_written[bank]         = write_here;
    assign tag_queue_active[bank]    = queue_valid;
    assign tag_written_address[bank] = queue_head.address;

    fifo #(
      .WIDTH ($bits(tag_write_t)),
      .DEPTH (TAG_DEPTH)
    ) u_queue (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .push      (push),
      .push_data ({decision.entry.slot[8:1],
                   decision.aw.id,
                   decision.aw.addr,
                   decision.aw.len[0],
                   decision.aw.size,
                   decision.aw.burst,
                   decision.aw.cache,
                   decision.aw.prot,
                   decision.aw.qos}),
      .pop       (write_here),
      .pop_data  (queue_head),
      .not_empty (queue_valid),
        .count     (queue_count)
    );

    sram_256x64 u_tag_low (
      .clk          (clk),
      .enable       (read_here || write_here),
      .write_enable (write_here),
      .address      (address),
      .write_data   (write_word[63:0]),
      .read_data    (bank_tag[bank][63:0])
    );

    sram_256x64 u_tag_high (
      .clk          (clk),
      .enable       (read_here || write_here),
      .write_enable (write_here),
      .address      (address),
      .write_data   (write_word[127:64]),
      .read_data    (bank_tag[bank][127:64])
    );
  end

  // --------------------------------------------------------------------------
  // Tag stage
  // --------------------------------------------------------------------------

  logic                     tag_valid;
  logic [CONTEXT_WIDTH-1:0] tag_context;
  logic [8:0]               tag_slot;
  logic                     tag_abort;
  logic                     tag_member;
  logic                     tag_two_beats;
  logic [7:0]               tag_group;
  tag_t                     tag;
  /* verilator lint_off UNUSEDSIGNAL */
  // Tag bits above the tag fields are written as zero and never read
  logic [127:0]             tag_word;
  /* verilator lint_on UNUSEDSIGNAL */
  release_t                 release_push;
  logic                     issue_valid;
  logic [$clog2(ISSUE_DEPTH):0] issue_count;
  logic                     read_push;
  logic                     read_valid_head;
  read_t                    read_head;
  logic                     read_pop;
  logic [$clog2(READ_DEPTH):0] read_count;

  // Picks stop while a pick in flight could overfill the issue or read FIFO
  assign pick_enable = issue_count + {{$clog2(ISSUE_DEPTH){1'b0}}, tag_valid} < ISSUE_DEPTH[$clog2(ISSUE_DEPTH):0]
                    && read_count + {{$clog2(READ_DEPTH){1'b0}}, tag_valid} < READ_DEPTH[$clog2(READ_DEPTH):0];

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= 1'b0;
    end else begin
      tag_valid <= pick;
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      tag_context <= winner;
      tag_slot    <= picked.slot;
      tag_abort   <= picked_abort;
      tag_member  <= !picked.follower && !picked.aborted;
      tag_two_beats <= picked.two_beats;
      tag_group   <= picked.group;
    end
  end

  assign tag_word     = bank_tag[tag_slot[0]];
  assign tag          = tag_word[$bits(tag_t)-1:0];
  assign user_context = tag_context;

  assign release_push.issue.aw.id    = tag.id;
  assign release_push.issue.aw.addr  = tag.addr;
  assign release_push.issue.aw.len   = {7'd0, tag.two_beats};
  assign release_push.issue.aw.size  = tag.size;
  assign release_push.issue.aw.burst = tag.burst;
  assign release_push.issue.aw.cache = tag.cache;
  assign release_push.issue.aw.prot  = tag.prot;
  assign release_push.issue.aw.qos   = tag.qos;
  assign release_push.issue.user     = user;
  assign release_push.issue.aborted    = tag_abort;
  assign release_push.context_index  = tag_context;

  fifo #(
    .WIDTH ($bits(release_t)),
    .DEPTH (ISSUE_DEPTH)
  ) u_issue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (tag_valid),
    .push_data (release_push),
    .pop       (release_pop),
    .pop_data  ({release_head, release_context}),
    .not_empty (issue_valid),
    .count     (issue_count)
  );

  assign release_valid = issue_valid;
  assign read_push     = tag_valid && !tag_abort;
  assign member_done   = tag_valid && tag_member;
  assign member_group  = tag_group;
  assign member_slot   = tag_slot;

  // An aborted write needs no data, so its slot frees after the tag read
  assign slot_free[0]       = tag_valid && tag_abort;
  assign slot_free_index[0] = tag_slot;

  fifo #(
    .WIDTH ($bits(read_t)),
    .DEPTH (READ_DEPTH)
  ) u_read (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (read_push),
    .push_data ({tag_slot, tag_two_beats}),
    .pop       (read_pop),
    .pop_data  (read_head),
    .not_empty (read_valid_head),
    .count     (read_count)
  );

  // --------------------------------------------------------------------------
  // Data reads, one beat a cycle
  // --------------------------------------------------------------------------

  logic                        beat;
  logic                        last_beat;
  logic                        data_valid;
  logic                        data_last;
  logic [$clog2(DATA_DEPTH):0] data_count;

  assign last_beat  = beat == read_head.two_beats;
  // A beat leaving for the egress this cycle frees its entry in time
  assign read_valid = read_valid_head
                   && data_count + {{$clog2(DATA_DEPTH){1'b0}}, data_valid}
                    < DATA_DEPTH[$clog2(DATA_DEPTH):0] + {{$clog2(DATA_DEPTH){1'b0}}, release_beat_pop};
  assign read_slot  = read_head.slot;
  assign read_beat  = beat;
  assign read_pop   = read_valid && last_beat;

  assign slot_free[1]       = read_pop;
  assign slot_free_index[1] = read_head.slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat       <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_valid;
      if (read_valid) begin
        beat <= !last_beat;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      data_last <= last_beat;
    end
  end

  fifo #(
    .WIDTH       ($bits(beat_t)),
    .DEPTH       (DATA_DEPTH),
    .ENTRY_GATES (1'b1)
  ) u_data (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (data_valid),
    .push_data ({read_data, read_strobe, data_last}),
    .pop       (release_beat_pop),
    .pop_data  (release_beat),
    .not_empty (release_beat_valid),
    .count     (data_count)
  );

  assign tags_queued = tag_queue_active != 2'b00;

  assign busy = eligible != '0
             || decision.valid
             || tag_valid
             || issue_valid
             || read_valid_head
             || data_valid
             || release_beat_valid
             || tag_queue_active != 2'b00;

endmodule
