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
  logic        hold_clock;
  logic        hold_write;
  logic [9:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        ack_sync;
  logic        acknowledged;

  logic        request_sync;
  logic        request_seen;
  logic        access_strobe;
  logic        access_done;
  logic        core_ack;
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
  assign launch = !reg_rst && armed && request_in && !request && !ack_sync;

  always_ff @(posedge reg_clk) begin
    if (reg_rst)
      request <= 1'b0;
    else if (launch)
      request <= 1'b1;
    else if (!request_in)
      request <= 1'b0;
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

  // Acknowledge return
  sync_cell u_ack_sync (
    .clk (reg_clk),
    .d   (core_ack),
    .q   (ack_sync)
  );

  assign acknowledged = request && ack_sync;

  always_ff @(posedge reg_clk) begin
    if (reg_rst)
      csr_ack <= 1'b0;
    else
      csr_ack <= acknowledged;
  end

  // Read data, loaded as the acknowledge rises
  always_ff @(posedge reg_clk) begin
    if (reg_rst || !acknowledged)
      csr_rdata <= '0;
    else if (!csr_ack && !hold_write)
      csr_rdata <= read_hold;
  end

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
  // request_seen clears in reset, so a request held through core_rst is
  // carried out once when the reset ends.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      request_seen  <= 1'b0;
      access_strobe <= 1'b0;
      core_ack      <= 1'b0;
    end else begin
      request_seen  <= request_sync;
      access_strobe <= request_sync && !request_seen;
      core_ack      <= request_sync && (core_ack || access_done);
    end
  end

  always_ff @(posedge core_clk) begin
    access_done <= access_strobe;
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
