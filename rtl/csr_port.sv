// ============================================================================
// csr_port.sv : register port request/acknowledge crossing
// ============================================================================

module csr_port (
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        scan_en,

  input  logic        csr_req,
  output logic        csr_ack,
  input  logic        csr_write,
  input  logic [9:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic [31:0] csr_rdata,

  output logic        acc_valid,
  output logic        acc_write,
  output logic [9:0]  acc_addr,
  output logic [31:0] acc_wdata,
  input  logic [31:0] acc_rdata
);

  logic        request_in;
  logic        request_delayed;
  logic        armed;
  logic        launch;
  logic        request;
  logic        request_tag;
  logic        hold_clock;
  logic        hold_write;
  logic [9:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic [1:0]  ack_sync;
  logic        acknowledged;
  logic [31:0] read_data;

  logic        request_sync;
  logic        request_seen;
  logic        access_strobe;
  logic        access_done;
  logic        access_tag;
  logic [1:0]  core_ack;
  logic        read_load;
  logic        read_clock;
  logic [31:0] read_hold;

  // --------------------------------------------------------------------------
  // Register clock domain
  // --------------------------------------------------------------------------

  // Request input
  // Sampled without reset, so that a request held through reg_rst still
  // reads high when the reset ends and is not taken as new.
  always_ff @(posedge reg_clk) begin
    request_in <= csr_req;
  end

  // Arm once the request is seen low
  // The request is delayed one more cycle to line up with the synchronized
  // reset, which lags reg_rst_n by two edges. A request seen high while
  // reg_rst_n was low disarms the port until it is seen low again, and a
  // request raised after reg_rst_n rises is taken as soon as reg_rst ends.
  always_ff @(posedge reg_clk) begin
    request_delayed <= request_in;
  end

  always_ff @(posedge reg_clk) begin
    if (!request_in)
      armed <= 1'b1;
    else if (reg_rst && request_delayed)
      armed <= 1'b0;
  end

  // Launch and hold the request
  // The launch also needs csr_req high at the launch edge, where the fields
  // are loaded. A requester cut by reg_rst_n can lower csr_req and change
  // the fields one edge after raising them, before reg_rst acts. The launch
  // also waits until no acknowledge of either tag is up.
  assign launch = !reg_rst && armed && request_in && csr_req && !request && ack_sync == 2'b00;

  always_ff @(posedge reg_clk) begin
    if (reg_rst || !csr_req)
      request <= 1'b0;
    else if (launch)
      request <= 1'b1;
  end

  // Transfer tag
  // Each launch takes the other tag, and only the acknowledge of the
  // current tag is taken. An acknowledge that a core reset repeats for an
  // earlier transfer then cannot end the next one.
  always_ff @(posedge reg_clk) begin
    if (reg_rst)
      request_tag <= 1'b0;
    else if (launch)
      request_tag <= !request_tag;
  end

  // Held access fields
  // These carry no reset, and reg_rst does not open their gate, so that a
  // core access still in flight when reg_rst arrives sees the fields it
  // started with.
  clock_gate u_hold_gate (
    .clk         (reg_clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gclk        (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_write <= csr_write;
    hold_addr  <= csr_addr;
    hold_wdata <= csr_wdata;
  end

  assign acc_write = hold_write;
  assign acc_addr  = hold_addr;
  assign acc_wdata = hold_wdata;

  // Acknowledge return, one synchronizer per tag
  sync_cell u_ack_sync_zero (
    .clk (reg_clk),
    .d   (core_ack[0]),
    .q   (ack_sync[0])
  );

  sync_cell u_ack_sync_one (
    .clk (reg_clk),
    .d   (core_ack[1]),
    .q   (ack_sync[1])
  );

  assign acknowledged = request && !csr_ack && ack_sync[request_tag];

  // csr_ack holds until csr_req is seen low
  always_ff @(posedge reg_clk) begin
    if (reg_rst || !csr_req)
      csr_ack <= 1'b0;
    else if (acknowledged)
      csr_ack <= 1'b1;
  end

  // Read data, loaded once as the acknowledge is taken
  // csr_ack masks these flops at the output, so csr_req reaches none of
  // them. A flop input reached by both csr_req and read_hold would take the
  // one-period bound of the crossing in the synthesis estimate.
  always_ff @(posedge reg_clk) begin
    if (acknowledged)
      read_data <= hold_write ? '0 : read_hold;
  end

  assign csr_rdata = csr_ack ? read_data : '0;

  // --------------------------------------------------------------------------
  // Core clock domain
  // --------------------------------------------------------------------------

  // Request crossing
  sync_cell u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_sync)
  );

  // Access and acknowledge
  // request_seen clears in reset, so a request still up when the reset ends
  // is carried out once more. Its acknowledge carries the request's own
  // tag, so the register side takes it only while that request is up.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      request_seen  <= 1'b0;
      access_strobe <= 1'b0;
      core_ack      <= 2'b00;
    end else begin
      request_seen  <= request_sync;
      access_strobe <= request_sync && !request_seen;
      core_ack[0]   <= request_sync && (core_ack[0] || (access_done && !access_tag));
      core_ack[1]   <= request_sync && (core_ack[1] || (access_done && access_tag));
    end
  end

  always_ff @(posedge core_clk) begin
    access_done <= access_strobe;
  end

  always_ff @(posedge core_clk) begin
    if (access_strobe)
      access_tag <= request_tag;
  end

  // The strobe is also masked by core_rst itself, because its flop sees the
  // reset one edge late.
  assign acc_valid = access_strobe && !core_rst;

  // Read data hold
  // No reset here either, so that a core reset cannot change the data while
  // the register side may be sampling it.
  assign read_load = access_done && !hold_write;

  clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gclk        (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_hold <= acc_rdata;
  end

endmodule
