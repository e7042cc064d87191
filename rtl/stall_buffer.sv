// ============================================================================
// stall_buffer.sv : parked data banks, slot allocation and completion
// ============================================================================

module stall_buffer
  import fsq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  output logic                  busy,
  input  logic                  deciding,
  input  logic                  tags_queued,

  // Slot allocation
  output logic [3:0]            slot_available,
  output logic [3:0][6:0]       free_slot,
  output logic [3:0]            bank_queue_room,
  input  logic [3:0]            slot_take,
  input  logic [1:0]            take_beats,
  output logic [9:0]            slots_in_use,

  // Parked beats
  input  logic                  park_beat_valid,
  output logic [3:0]            park_beat_ready,
  input  logic [8:0]            park_beat_slot,
  input  logic                  park_beat_index,
  input  beat_t                 beat,
  input  logic                  park_abort_drained,
  input  logic [8:0]            park_abort_slot,

  // Tags written, one event a tag bank
  input  logic [1:0]            tag_written,
  input  logic [1:0][7:0]       tag_written_address,

  // Release reads, data in the next cycle
  input  logic                  read_valid,
  input  logic [8:0]            read_slot,
  input  logic                  read_beat,
  output logic [255:0]          read_data,
  output logic [31:0]           read_strobe,

  // Freed slots
  input  logic [1:0]            slot_free,
  input  logic [1:0][8:0]       slot_free_index,

  // Completion
  output logic [SLOT_COUNT-1:0] slot_complete,
  output logic                  completion_valid,
  output logic [8:0]            completion_slot
);

  localparam int QUEUE_DEPTH = 2;

  typedef struct packed {
    logic [7:0]   address;
    logic [255:0] data;
    logic [31:0]  strobe;
    logic         last;
  } queued_beat_t;

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  logic [3:0]         data_written;
  logic [3:0][7:0]    data_written_address;
  logic [3:0]         queue_valid;
  logic [3:0]         refill_pending;
  logic [3:0][127:0]  bank_release;
  logic [3:0][255:0]  bank_data;
  logic [3:0][31:0]   bank_strobe;
  logic [1:0]         read_bank;
  logic [SLOT_COUNT-1:0] free_event;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic         read_here;
    logic         queue_push;
    logic         queue_pop;
    logic         queue_full;
    queued_beat_t queue_head;
    logic [$clog2(QUEUE_DEPTH):0] queue_count;
    logic         write_here;
    logic [7:0]   address;
    logic [$clog2(QUEUE_DEPTH):0] reserved;

    // Free slots of the bank
    for (genvar index = 0; index < 128; index++) begin : g_release
      assign bank_release[bank][index] = free_event[4*index + bank];
    end

    free_pool #(
      .SIZE (128)
    ) u_free (
      .clk            (clk),
      .rst            (rst),
      .release_mask   (bank_release[bank]),
      .take           (slot_take[bank]),
      .available      (slot_available[bank]),
      .index          (free_slot[bank]),
      .refill_pending (refill_pending[bank])
    );

    // Write queue; a release read has the macro first
    assign read_here  = read_valid && read_slot[1:0] == bank;
    assign queue_push = park_beat_valid && park_beat_slot[1:0] == bank && !queue_full;
    assign queue_pop  = queue_valid[bank] && !read_here;
    assign write_here = queue_pop;
    assign address    = read_here ? {read_slot[8:2], read_beat} : queue_head.address;

    assign queue_full            = queue_count == QUEUE_DEPTH[$clog2(QUEUE_DEPTH):0];
    assign park_beat_ready[bank] = !queue_full;

    // Beats given the bank and not yet in its macro. A bank takes a write
    // only while they leave queue room for all of its beats, so a parked beat
    // never waits for an entry, however long the release reads the bank.
    always_ff @(posedge clk) begin
      if (rst) begin
        reserved <= '0;
      end else begin
        reserved <= reserved + (slot_take[bank] ? take_beats : 2'd0) - {1'b0, write_here};
      end
    end

    assign bank_queue_room[bank] = {1'b0, reserved} + {1'b0, take_beats} <= QUEUE_DEPTH[$clog2(QUEUE_DEPTH)+1:0];

    fifo #(
      .WIDTH       ($bits(queued_beat_t)),
      .DEPTH       (QUEUE_DEPTH),
      .ENTRY_GATES (1'b1)
    ) u_queue (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .push      (queue_push),
      .push_data ({park_beat_slot[8:2], park_beat_index, beat.data, beat.strobe, beat.last}),
      .pop       (queue_pop),
      .pop_data  (queue_head),
      .not_empty (queue_valid[bank]),
      .count     (queue_count)
    );

    assign data_written[bank]         = queue_pop && queue_head.last;
    assign data_written_address[bank] = queue_head.address;

    sram_256x128 u_data_low (
      .clk          (clk),
      .enable       (read_here || write_here),
      .write_enable (write_here),
      .address      (address),
      .write_data   (queue_head.data[127:0]),
      .read_data    (bank_data[bank][127:0])
    );

    sram_256x128 u_data_high (
      .clk          (clk),
      .enable       (read_here || write_here),
      .write_enable (write_here),
      .address      (address),
      .write_data   (queue_head.data[255:128]),
      .read_data    (bank_data[bank][255:128])
    );

    sram_256x32 u_strobe (
      .clk          (clk),
      .enable       (read_here || write_here),
      .write_enable (write_here),
      .address      (address),
      .write_data   (queue_head.strobe),
      .read_data    (bank_strobe[bank])
    );
  end

  // Read data
  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_bank <= read_slot[1:0];
    end
  end

  assign read_data   = bank_data[read_bank];
  assign read_strobe = bank_strobe[read_bank];

  // --------------------------------------------------------------------------
  // Slot state
  // --------------------------------------------------------------------------

  logic [SLOT_COUNT-1:0] tag_done;
  logic [SLOT_COUNT-1:0] data_done;
  logic [SLOT_COUNT-1:0] pending;
  logic [SLOT_COUNT-1:0] pending_next;
  logic [SLOT_COUNT-1:0] tag_event;
  logic [SLOT_COUNT-1:0] data_event;
  logic [SLOT_COUNT-1:0] pending_set;
  logic [SLOT_COUNT-1:0] served;
  logic                  state_enable;
  logic [15:0]           group_pending;
  logic [15:0]           group_pending_next;
  logic [15:0]           group_above;
  logic [3:0]            group_pointer;
  logic                  above_found;
  logic [3:0]            above_group;
  logic                  any_found;
  logic [3:0]            any_group;
  logic [3:0]            chosen_group;
  logic [31:0]           group_bits;
  logic                  completion_pick;
  logic [4:0]            chosen_bit;
  logic                  state_clk;

  // Event decoders
  // The shift amount of each decoder is masked by its valid bit, because the
  // address comes from entries without reset and is unknown until the first
  // event.
  logic [1:0][255:0]     tag_decoded;
  logic [3:0][127:0]     data_decoded;
  logic [SLOT_COUNT-1:0] drain_decoded;
  logic [1:0][SLOT_COUNT-1:0] free_decoded;

  for (genvar bank = 0; bank < 2; bank++) begin : g_tag_decode
    assign tag_decoded[bank] = {255'd0, tag_written[bank]} << ({8{tag_written[bank]}} & tag_written_address[bank]);
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_data_decode
    assign data_decoded[bank] = {127'd0, data_written[bank]} << ({7{data_written[bank]}} & data_written_address[bank][7:1]);
  end

  assign drain_decoded   = {511'd0, park_abort_drained} << ({9{park_abort_drained}} & park_abort_slot);
  assign free_decoded[0] = {511'd0, slot_free[0]} << ({9{slot_free[0]}} & slot_free_index[0]);
  assign free_decoded[1] = {511'd0, slot_free[1]} << ({9{slot_free[1]}} & slot_free_index[1]);
  assign free_event      = free_decoded[0] | free_decoded[1];

  // Slot s keeps its tag in tag bank s[0] and its data in bank s[1:0]
  for (genvar slot = 0; slot < SLOT_COUNT; slot++) begin : g_slot_event
    assign tag_event[slot]  = tag_decoded[slot % 2][slot / 2];
    assign data_event[slot] = data_decoded[slot % 4][slot / 4] || drain_decoded[slot];
  end

  assign pending_set   = (tag_event & (data_done | data_event)) | (data_event & tag_done);
  assign pending_next  = (pending | pending_set) & ~served & ~free_event;
  assign slot_complete = tag_done & data_done;

  for (genvar group = 0; group < 16; group++) begin : g_group
    assign group_pending_next[group] = pending_next[32*group +: 32] != 32'd0;
  end

  assign state_enable = rst
                     || tag_written != 2'b00
                     || data_written != 4'b0000
                     || park_abort_drained
                     || slot_free != 2'b00
                     || completion_pick;

  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_enable),
    .test_enable (scan_en),
    .gclk        (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (rst) begin
      tag_done      <= '0;
      data_done     <= '0;
      pending       <= '0;
      group_pending <= '0;
    end else begin
      tag_done      <= (tag_done | tag_event) & ~free_event;
      data_done     <= (data_done | data_event) & ~free_event;
      pending       <= pending_next;
      group_pending <= group_pending_next;
    end
  end

  // --------------------------------------------------------------------------
  // Completion events, one a cycle, round robin over 16 groups of 32 slots
  // --------------------------------------------------------------------------

  // Each group keeps a flop that is set while one of its slots is pending,
  // so the round robin and the unit's clock gate start from 16 flops
  // instead of a reduction over all 512 slots.
  assign group_above = group_pending & ~((16'd1 << group_pointer) - 16'd1);

  lowest_one #(
    .WIDTH (16)
  ) u_above (
    .bits  (group_above),
    .found (above_found),
    .index (above_group)
  );

  lowest_one #(
    .WIDTH (16)
  ) u_any (
    .bits  (group_pending),
    .found (any_found),
    .index (any_group)
  );

  assign chosen_group    = above_found ? above_group : any_group;
  assign group_bits      = pending[32*chosen_group +: 32];
  assign completion_pick = any_found;

  // The chosen group always holds a pending slot
  /* verilator lint_off PINCONNECTEMPTY */
  lowest_one #(
    .WIDTH (32)
  ) u_bit (
    .bits  (group_bits),
    .found (),
    .index (chosen_bit)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign served = {511'd0, completion_pick} << {chosen_group, chosen_bit};

  always_ff @(posedge clk) begin
    if (rst) begin
      completion_valid <= 1'b0;
      group_pointer    <= 4'd0;
    end else begin
      completion_valid <= completion_pick;
      if (completion_pick) begin
        group_pointer <= chosen_group + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (completion_pick) begin
      completion_slot <= {chosen_group, chosen_bit};
    end
  end

  // --------------------------------------------------------------------------
  // Occupancy
  // --------------------------------------------------------------------------

  // A decision takes one slot at most, counted a cycle later
  logic       taken;
  logic [1:0] freed_count;

  assign freed_count = {1'b0, slot_free[0]} + {1'b0, slot_free[1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      taken        <= 1'b0;
      slots_in_use <= 10'd0;
    end else begin
      taken <= slot_take != 4'b0000;
      if (taken || slot_free != 2'b00) begin
        slots_in_use <= slots_in_use + {9'd0, taken} - {8'd0, freed_count};
      end
    end
  end

  assign busy = deciding
             || park_beat_valid
             || park_abort_drained
             || tags_queued
             || read_valid
             || slot_free != 2'b00
             || queue_valid != 4'b0000
             || refill_pending != 4'b0000
             || completion_pick
             || completion_valid
             || taken;

endmodule
