// ============================================================================
// csr_registers.sv : stall enables, fault counters and status
// ============================================================================

module csr_registers (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         scan_en,

  input  logic         acc_valid,
  input  logic         acc_write,
  input  logic [9:0]   acc_addr,
  input  logic [31:0]  acc_wdata,
  output logic [31:0]  acc_rdata,

  input  logic         fault_valid,
  input  logic [7:0]   fault_stream,
  input  logic         rsp_dropped,
  input  logic [8:0]   contexts_in_use,
  input  logic [9:0]   slots_in_use,
  input  logic [8:0]   groups_in_use,
  output logic [255:0] stall_enable
);

  localparam logic [9:0] STATUS_ADDR  = 10'h008;
  localparam logic [9:0] DROPPED_ADDR = 10'h009;

  logic        register_write;
  logic        register_read;
  logic        counter_write;
  logic [7:0]  counter_index;
  logic        dropped_write;
  logic [31:0] write_data;

  logic        event_valid;
  logic [7:0]  event_stream;
  logic        update_valid;
  logic [7:0]  update_stream;
  logic [15:0] update_count;
  logic [15:0] increment_value;
  logic [15:0] increment_data;
  logic [15:0] fault_count [256];

  logic        dropped_event;
  logic        dropped_load;
  logic        dropped_clock;
  logic [15:0] dropped_count;

  logic [31:0] read_value;
  logic        read_clock;

  // --------------------------------------------------------------------------
  // Access decode
  // --------------------------------------------------------------------------

  assign register_write = acc_valid && acc_write;
  assign register_read  = acc_valid && !acc_write;
  assign counter_write  = register_write && acc_addr[9:8] == 2'b01;
  assign counter_index  = acc_addr[7:0];
  assign dropped_write  = register_write && acc_addr == DROPPED_ADDR;

  // Every gate below is open in reset, and the write data is forced to zero
  // then, so that the reset needs no term at each register bit.
  assign write_data = core_rst ? '0 : acc_wdata;

  // --------------------------------------------------------------------------
  // Stall enables
  // --------------------------------------------------------------------------

  for (genvar index = 0; index < 8; index++) begin : stall_register
    logic        load;
    logic        clock;
    logic [31:0] value;

    assign load = core_rst || (register_write && acc_addr == 10'(index));

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (load),
      .test_enable (scan_en),
      .gclk        (clock)
    );

    always_ff @(posedge clock) begin
      value <= write_data;
    end

    assign stall_enable[32*index +: 32] = value;
  end

  // --------------------------------------------------------------------------
  // Fault counters
  // --------------------------------------------------------------------------

  // Fault event register
  always_ff @(posedge core_clk) begin
    if (core_rst)
      event_valid <= 1'b0;
    else
      event_valid <= fault_valid;
  end

  always_ff @(posedge core_clk) begin
    event_stream <= fault_stream;
  end

  // Counter read
  // A counter that is written or updated in this cycle is forwarded, so
  // that faults on one stream in successive cycles are all counted and a
  // register write is never overwritten by an older value.
  always_ff @(posedge core_clk) begin
    if (core_rst)
      update_valid <= 1'b0;
    else
      update_valid <= event_valid;
  end

  always_ff @(posedge core_clk) begin
    update_stream <= event_stream;
    if (counter_write && counter_index == event_stream)
      update_count <= write_data[15:0];
    else if (update_valid && update_stream == event_stream)
      update_count <= increment_value;
    else
      update_count <= fault_count[event_stream];
  end

  // Saturating increment, zero in reset
  assign increment_value = &update_count ? update_count : update_count + 16'd1;
  assign increment_data  = core_rst ? '0 : increment_value;

  // Counter array, gated per group of 16 streams and per counter
  for (genvar group = 0; group < 16; group++) begin : counter_group
    logic group_load;
    logic group_clock;

    assign group_load = core_rst
                     || (counter_write && counter_index[7:4] == 4'(group))
                     || (update_valid && update_stream[7:4] == 4'(group));

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (group_load),
      .test_enable (scan_en),
      .gclk        (group_clock)
    );

    for (genvar member = 0; member < 16; member++) begin : counter
      localparam logic [7:0] STREAM = 8'(16 * group + member);

      logic        write_hit;
      logic        increment_hit;
      logic        load;
      logic        clock;
      logic [15:0] value;

      assign write_hit     = counter_write && counter_index == STREAM;
      assign increment_hit = update_valid && update_stream == STREAM;
      assign load          = core_rst || write_hit || increment_hit;

      clock_gate u_gate (
        .clk         (group_clock),
        .enable      (load),
        .test_enable (scan_en),
        .gclk        (clock)
      );

      // The register write wins over an increment in the same cycle
      always_ff @(posedge clock) begin
        if (write_hit)
          value <= write_data[15:0];
        else
          value <= increment_data;
      end

      assign fault_count[STREAM] = value;
    end
  end

  // --------------------------------------------------------------------------
  // Dropped responses
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (core_rst)
      dropped_event <= 1'b0;
    else
      dropped_event <= rsp_dropped;
  end

  assign dropped_load = core_rst || dropped_write || dropped_event;

  clock_gate u_dropped_gate (
    .clk         (core_clk),
    .enable      (dropped_load),
    .test_enable (scan_en),
    .gclk        (dropped_clock)
  );

  always_ff @(posedge dropped_clock) begin
    if (core_rst)
      dropped_count <= '0;
    else if (dropped_write)
      dropped_count <= write_data[15:0];
    else if (!(&dropped_count))
      dropped_count <= dropped_count + 16'd1;
  end

  // --------------------------------------------------------------------------
  // Register read
  // --------------------------------------------------------------------------

  always_comb begin
    read_value = '0;
    if (acc_addr[9:8] == 2'b01)
      read_value[15:0] = fault_count[counter_index];
    else if (acc_addr[9:3] == '0)
      read_value = stall_enable[32*acc_addr[2:0] +: 32];
    else if (acc_addr == STATUS_ADDR)
      read_value = {4'b0, groups_in_use, slots_in_use, contexts_in_use};
    else if (acc_addr == DROPPED_ADDR)
      read_value[15:0] = dropped_count;
  end

  clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (register_read),
    .test_enable (scan_en),
    .gclk        (read_clock)
  );

  always_ff @(posedge read_clock) begin
    acc_rdata <= read_value;
  end

endmodule
