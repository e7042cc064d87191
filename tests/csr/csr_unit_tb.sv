// ============================================================================
// csr_unit_tb.sv : unit test of the register port and registers
// ============================================================================

`timescale 1ns / 1ps

module csr_unit_tb;

  localparam realtime CORE_HALF         = 0.417;
  localparam realtime REG_HALF          = 2.5;
  localparam int      REG_RESET_CYCLES  = 8;
  localparam int      CORE_RESET_CYCLES = 16;
  localparam int      ACK_TIMEOUT       = 200;

  // --------------------------------------------------------------------------
  // Clocks, resets and the units under test
  // --------------------------------------------------------------------------

  logic         core_clk = 1'b0;
  logic         reg_clk  = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         reg_rst_n  = 1'b0;
  logic         core_rst;
  logic         reg_rst;

  logic         csr_req   = 1'b0;
  logic         csr_write = 1'b0;
  logic [9:0]   csr_addr  = '0;
  logic [31:0]  csr_wdata = '0;
  logic         csr_ack;
  logic [31:0]  csr_rdata;

  logic         acc_valid;
  logic         acc_write;
  logic [9:0]   acc_addr;
  logic [31:0]  acc_wdata;
  logic [31:0]  acc_rdata;

  logic         fault_valid  = 1'b0;
  logic [7:0]   fault_stream = '0;
  logic         rsp_dropped  = 1'b0;
  logic [8:0]   contexts_in_use = 9'h15a;
  logic [9:0]   slots_in_use    = 10'h2c7;
  logic [8:0]   groups_in_use   = 9'h0e3;
  logic [255:0] stall_enable;

  realtime      core_half = CORE_HALF;

  always #(core_half) core_clk = ~core_clk;

  initial begin
    #(1.234);
    forever #(REG_HALF) reg_clk = ~reg_clk;
  end

  reset_sync u_core_reset (.clk(core_clk), .rst_n_async(core_rst_n), .rst(core_rst));
  reset_sync u_reg_reset  (.clk(reg_clk),  .rst_n_async(reg_rst_n),  .rst(reg_rst));

  csr_port u_port (
    .reg_clk   (reg_clk),
    .reg_rst   (reg_rst),
    .core_clk  (core_clk),
    .core_rst  (core_rst),
    .scan_en   (1'b0),
    .csr_req   (csr_req),
    .csr_ack   (csr_ack),
    .csr_write (csr_write),
    .csr_addr  (csr_addr),
    .csr_wdata (csr_wdata),
    .csr_rdata (csr_rdata),
    .acc_valid (acc_valid),
    .acc_write (acc_write),
    .acc_addr  (acc_addr),
    .acc_wdata (acc_wdata),
    .acc_rdata (acc_rdata)
  );

  csr_registers u_registers (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .scan_en         (1'b0),
    .acc_valid       (acc_valid),
    .acc_write       (acc_write),
    .acc_addr        (acc_addr),
    .acc_wdata       (acc_wdata),
    .acc_rdata       (acc_rdata),
    .fault_valid     (fault_valid),
    .fault_stream    (fault_stream),
    .rsp_dropped     (rsp_dropped),
    .contexts_in_use (contexts_in_use),
    .slots_in_use    (slots_in_use),
    .groups_in_use   (groups_in_use),
    .stall_enable    (stall_enable)
  );

  // --------------------------------------------------------------------------
  // Reference model, updated at the same core edges as the registers
  // --------------------------------------------------------------------------

  // A fault sampled at edge k updates its counter at edge k+2 and a dropped
  // response at edge k+1, while a register write takes effect at the edge
  // that samples it.
  logic [15:0]  model_count [256];
  logic [31:0]  model_stall [8];
  logic [15:0]  model_dropped;
  logic [1:0]   fault_pipe_valid;
  logic [7:0]   fault_pipe_stream [2];
  logic         dropped_pipe;

  int           errors = 0;
  bit           checking = 0;
  int           access_count = 0;
  int           accesses_after_core_reset = 0;
  logic [31:0]  read_expected [$];
  logic [31:0]  pending_read;
  bit           pending_check = 0;
  int           count_races = 0;
  int           dropped_races = 0;
  int           forwarded_writes = 0;
  int           back_to_back = 0;
  int           saturated = 0;

  function automatic logic [31:0] model_read(logic [9:0] address);
    if (address[9:8] == 2'b01)
      return {16'b0, model_count[address[7:0]]};
    if (address < 10'h008)
      return model_stall[address[2:0]];
    if (address == 10'h008)
      return {4'b0, groups_in_use, slots_in_use, contexts_in_use};
    if (address == 10'h009)
      return {16'b0, model_dropped};
    return '0;
  endfunction

  function automatic logic [15:0] saturating_increment(logic [15:0] value);
    return &value ? value : value + 16'd1;
  endfunction

  task automatic fail(string message);
    errors++;
    $display("%t ERROR: %s", $realtime, message);
  endtask

  always @(posedge core_clk) begin
    if (acc_valid && core_rst)
      fail("acc_valid while core_rst is asserted");

    // Read data of the previous access
    if (pending_check && acc_rdata != pending_read)
      fail($sformatf("acc_rdata %h, expected %h", acc_rdata, pending_read));
    pending_check = 1'b0;

    if (checking && stall_enable != {model_stall[7], model_stall[6], model_stall[5], model_stall[4],
                                     model_stall[3], model_stall[2], model_stall[1], model_stall[0]})
      fail("stall_enable differs from the model");

    if (core_rst) begin
      foreach (model_count[stream])
        model_count[stream] = '0;
      foreach (model_stall[index])
        model_stall[index] = '0;
      model_dropped = '0;
      fault_pipe_valid = '0;
      dropped_pipe = 1'b0;
      accesses_after_core_reset = 0;
    end else begin
      // Access, with the fields of the transfer that started it
      if (acc_valid) begin
        access_count++;
        accesses_after_core_reset++;
        if (checking && (acc_write != transfer_write || acc_addr != transfer_addr
                         || (acc_write && acc_wdata != transfer_wdata)))
          fail($sformatf("access to %h with data %h, not the transfer's %h with %h",
                         acc_addr, acc_wdata, transfer_addr, transfer_wdata));
      end
      if (acc_valid && !acc_write) begin
        pending_read = model_read(acc_addr);
        pending_check = 1'b1;
        read_expected.push_back(pending_read);
      end

      // Counter update, the register write winning
      if (fault_pipe_valid[1]) begin
        if (acc_valid && acc_write && acc_addr == {2'b01, fault_pipe_stream[1]})
          count_races++;
        else begin
          if (&model_count[fault_pipe_stream[1]])
            saturated++;
          model_count[fault_pipe_stream[1]] = saturating_increment(model_count[fault_pipe_stream[1]]);
        end
      end
      if (dropped_pipe) begin
        if (acc_valid && acc_write && acc_addr == 10'h009)
          dropped_races++;
        else
          model_dropped = saturating_increment(model_dropped);
      end
      if (acc_valid && acc_write) begin
        if (acc_addr[9:8] == 2'b01)
          model_count[acc_addr[7:0]] = acc_wdata[15:0];
        else if (acc_addr < 10'h008)
          model_stall[acc_addr[2:0]] = acc_wdata;
        else if (acc_addr == 10'h009)
          model_dropped = acc_wdata[15:0];
        if (fault_pipe_valid[0] && acc_addr == {2'b01, fault_pipe_stream[0]})
          forwarded_writes++;
      end
      if (fault_pipe_valid[0] && fault_pipe_valid[1] && fault_pipe_stream[0] == fault_pipe_stream[1])
        back_to_back++;

      // Pipeline
      fault_pipe_valid[1]  = fault_pipe_valid[0];
      fault_pipe_stream[1] = fault_pipe_stream[0];
      fault_pipe_valid[0]  = fault_valid;
      fault_pipe_stream[0] = fault_stream;
      dropped_pipe = rsp_dropped;
    end
  end

  // --------------------------------------------------------------------------
  // Port and reset checks
  // --------------------------------------------------------------------------

  logic       reg_rst_last;
  logic [1:0] reg_rst_n_history;
  logic [1:0] core_rst_n_history;

  always @(posedge reg_clk) begin
    if (checking && reg_rst && reg_rst_last && (csr_ack || csr_rdata != '0))
      fail("csr_ack or csr_rdata high in reg reset");
    if (checking && csr_rdata != '0 && !(csr_ack && !csr_write))
      fail("csr_rdata not zero outside a read acknowledge");
    if (checking && reg_rst != !reg_rst_n_history[1])
      fail("reg_rst does not follow reg_rst_n by two edges");
    reg_rst_last <= reg_rst;
    reg_rst_n_history <= {reg_rst_n_history[0], reg_rst_n};
  end

  always @(posedge core_clk) begin
    if (checking && core_rst != !core_rst_n_history[1])
      fail("core_rst does not follow core_rst_n by two edges");
    core_rst_n_history <= {core_rst_n_history[0], core_rst_n};
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  // Fault traffic: 0 none, 1 random, 2 one stream in every cycle, 3 driven
  // by the test itself
  int         fault_mode = 0;
  logic [7:0] fault_target = '0;

  always @(negedge core_clk) begin
    case (fault_mode)
      1: begin
        fault_valid  = ($urandom_range(1) == 1);
        fault_stream = ($urandom_range(3) == 0) ? fault_target : 8'($urandom);
        rsp_dropped  = ($urandom_range(9) == 0);
      end
      2: begin
        fault_valid  = 1'b1;
        fault_stream = fault_target;
        rsp_dropped  = 1'b1;
      end
      3: ;
      default: begin
        fault_valid = 1'b0;
        rsp_dropped = 1'b0;
      end
    endcase
  end

  task automatic reg_cycles(int count);
    repeat (count) @(negedge reg_clk);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Four-phase transfer; the read data must match one access of it
  int          transfer_first_access;
  logic        transfer_write;
  logic [9:0]  transfer_addr;
  logic [31:0] transfer_wdata;

  task automatic start_access(logic write, logic [9:0] address, logic [31:0] data);
    read_expected.delete();
    transfer_first_access = access_count;
    transfer_write = write;
    transfer_addr  = address;
    transfer_wdata = data;
    csr_write = write;
    csr_addr  = address;
    csr_wdata = data;
    csr_req   = 1'b1;
  endtask

  task automatic finish_access(output logic [31:0] result);
    int waited;

    waited = 0;
    while (!csr_ack && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    result = csr_rdata;
    if (!csr_ack)
      fail($sformatf("no acknowledge for address %h", csr_addr));
    else if (access_count == transfer_first_access)
      fail($sformatf("acknowledge without an access to address %h", csr_addr));
    else if (!csr_write && !(result inside {read_expected}))
      fail($sformatf("csr_rdata %h not among the expected values at address %h", result, csr_addr));
    csr_req = 1'b0;

    waited = 0;
    while (csr_ack && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (csr_ack)
      fail("acknowledge held after the request fell");
  endtask

  task automatic access(input logic write, input logic [9:0] address, input logic [31:0] data,
                        output logic [31:0] result);
    @(negedge reg_clk);
    start_access(write, address, data);
    finish_access(result);
  endtask

  task automatic write_register(logic [9:0] address, logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic read_register(logic [9:0] address, output logic [31:0] data);
    access(1'b0, address, 32'h0, data);
  endtask

  task automatic expect_register(logic [9:0] address, logic [31:0] expected);
    logic [31:0] data;
    read_register(address, data);
    if (data != expected)
      fail($sformatf("address %h reads %h, expected %h", address, data, expected));
  endtask

  // Resets at their minimum lengths, asserted at any point in a cycle
  task automatic pulse_reg_reset();
    reg_rst_n = 1'b0;
    #(REG_RESET_CYCLES * 2 * REG_HALF);
    reg_rst_n = 1'b1;
  endtask

  task automatic pulse_core_reset();
    core_rst_n = 1'b0;
    #(CORE_RESET_CYCLES * 2 * CORE_HALF);
    core_rst_n = 1'b1;
  endtask

  task automatic expect_no_acknowledge(int count, string message);
    repeat (count) begin
      @(negedge reg_clk);
      if (csr_ack)
        fail(message);
    end
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  logic [31:0] data;
  logic [31:0] previous;
  int          access_mark;
  int          race_mark;
  bit          held;

  initial begin
    #(400us);
    $fatal(1, "csr_unit_tb: watchdog expired");
  end

  initial begin
    // Both resets at their minimum lengths
    fork
      pulse_reg_reset();
      pulse_core_reset();
    join
    reg_cycles(4);
    checking = 1'b1;

    // Every register kind
    for (int index = 0; index < 8; index++)
      write_register(10'(index), $urandom);
    for (int index = 0; index < 8; index++)
      expect_register(10'(index), model_stall[index]);
    write_register(10'h008, 32'hffff_ffff);
    expect_register(10'h008, {4'b0, groups_in_use, slots_in_use, contexts_in_use});
    write_register(10'h009, 32'hdead_1234);
    expect_register(10'h009, 32'h0000_1234);
    write_register(10'h100, 32'hffff_0001);
    write_register(10'h1ff, 32'h0000_abcd);
    expect_register(10'h100, 32'h0000_0001);
    expect_register(10'h1ff, 32'h0000_abcd);

    // Address decode, one address bit flipped at a time
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      write_register(10'h00a ^ (10'h1 << bit_index), 32'h5a5a_5a5a);
      expect_register(10'h00a ^ (10'h1 << bit_index), model_read(10'h00a ^ (10'h1 << bit_index)));
    end
    expect_register(10'h00a, 32'h0);
    expect_register(10'h0ff, 32'h0);
    expect_register(10'h3ff, 32'h0);

    // Counting under random traffic, then every counter read back
    fault_target = 8'd77;
    fault_mode   = 1;
    for (int stream = 0; stream < 256; stream += 37)
      write_register({2'b01, 8'(stream)}, $urandom);
    core_cycles(3000);
    fault_mode = 0;
    core_cycles(8);
    for (int stream = 0; stream < 256; stream++)
      expect_register({2'b01, 8'(stream)}, {16'b0, model_count[stream]});
    expect_register(10'h009, {16'b0, model_dropped});

    // Saturation of a counter and of DROPPED
    write_register(10'h107, 32'h0000_fffd);
    write_register(10'h009, 32'h0000_fffe);
    fault_target = 8'd7;
    fault_mode   = 2;
    core_cycles(6);
    fault_mode = 0;
    core_cycles(8);
    expect_register(10'h107, 32'h0000_ffff);
    expect_register(10'h009, 32'h0000_ffff);

    // Register writes racing increments of the same counter, of another in
    // its group and of one in another group
    for (int variant = 0; variant < 8; variant++) begin
      fault_target = 8'd9 ^ 8'(variant * 5);
      fault_mode   = 2;
      write_register(10'h109, 32'h0000_1200 + 32'(variant));
      write_register(10'h009, 32'h0000_3400 + 32'(variant));
      read_register(10'h109, data);
      fault_mode = 0;
      core_cycles(8);
      expect_register(10'h109, {16'b0, model_count[9]});
      expect_register({2'b01, fault_target}, {16'b0, model_count[fault_target]});
    end
    // Single events swept across a write of their own counter
    fault_mode = 3;
    for (int target = 0; target < 2; target++) begin
      race_mark = count_races + dropped_races;
      for (int offset = 0; offset < 40; offset++) begin
        @(negedge reg_clk);
        start_access(1'b1, (target == 0) ? 10'h142 : 10'h009, 32'h0000_0500 + 32'(offset * 16));
        fork
          finish_access(data);
          begin
            core_cycles(offset);
            fault_stream = 8'h42;
            fault_valid  = 1'b1;
            rsp_dropped  = 1'b1;
            @(negedge core_clk);
            fault_valid = 1'b0;
            rsp_dropped = 1'b0;
          end
        join
        core_cycles(4);
        expect_register(10'h142, {16'b0, model_count[8'h42]});
        expect_register(10'h009, {16'b0, model_dropped});
      end
      if (count_races + dropped_races == race_mark)
        fail("no single event met the register write of its counter");
    end
    fault_mode = 0;

    if (count_races == 0 || dropped_races == 0 || forwarded_writes == 0 || back_to_back == 0 || saturated == 0)
      fail($sformatf("cases not reached: races %0d/%0d, forwarded %0d, back to back %0d, saturated %0d",
                     count_races, dropped_races, forwarded_writes, back_to_back, saturated));

    // Reg reset in every part of a write, with the request held through it
    fault_target = 8'd3;
    fault_mode   = 1;
    for (int offset = 0; offset < 48; offset++) begin
      read_register(10'h003, previous);
      access_mark = access_count;
      @(negedge reg_clk);
      start_access(1'b1, 10'h003, ~previous);
      #(offset * 1.1);
      pulse_reg_reset();
      expect_no_acknowledge(30, "a request held through reg reset was taken");
      csr_req = 1'b0;
      reg_cycles(2);
      if (access_count - access_mark > 1)
        fail("a write cut by reg reset was carried out twice");
      expect_register(10'h003, (access_count == access_mark) ? previous : ~previous);
    end

    // Core reset in every part of a transfer; a request still high when it
    // ends is carried out once after it
    for (int offset = 0; offset < 64; offset++) begin
      fork
        begin
          if (offset % 2 == 0)
            write_register(10'h005, 32'hc0de_0000 + 32'(offset));
          else
            read_register({2'b01, 8'(offset)}, data);
        end
        begin
          #(offset * 0.9);
          pulse_core_reset();
          @(negedge core_clk iff !core_rst);
          held = csr_req;
        end
      join
      core_cycles(4);
      if (held && accesses_after_core_reset != 1)
        fail($sformatf("a request held through core reset was carried out %0d times after it",
                       accesses_after_core_reset));
      expect_register(10'h005, model_stall[5]);
    end
    fault_mode = 0;
    core_cycles(8);
    expect_register(10'h009, {16'b0, model_dropped});
    expect_register({2'b01, fault_target}, {16'b0, model_count[fault_target]});

    // A request raised in reg reset waits until it is seen low
    reg_rst_n = 1'b0;
    reg_cycles(2);
    start_access(1'b1, 10'h006, 32'h600d_0006);
    reg_cycles(REG_RESET_CYCLES);
    reg_rst_n = 1'b1;
    access_mark = access_count;
    expect_no_acknowledge(40, "a request raised in reg reset was taken");
    if (access_count != access_mark)
      fail("a request raised in reg reset reached the registers");
    csr_req = 1'b0;
    write_register(10'h006, 32'h600d_0006);
    expect_register(10'h006, 32'h600d_0006);

    // A request raised in core reset is carried out once after it
    core_rst_n = 1'b0;
    core_cycles(2);
    access_mark = access_count;
    fork
      write_register(10'h004, 32'h0bad_cafe);
      begin
        expect_no_acknowledge(4, "acknowledge while core reset is asserted");
        if (access_count != access_mark)
          fail("an access while core reset is asserted");
        core_rst_n = 1'b1;
      end
    join
    if (access_count != access_mark + 1)
      fail("a request raised in core reset was not carried out exactly once");
    expect_register(10'h004, 32'h0bad_cafe);

    // A request first sampled on the fourth reg edge after reg reset ends
    reg_rst_n = 1'b0;
    reg_cycles(REG_RESET_CYCLES);
    @(posedge reg_clk);
    #(0.5);
    reg_rst_n = 1'b1;
    repeat (3) @(posedge reg_clk);
    #(0.5);
    start_access(1'b1, 10'h002, 32'h0000_4444);
    finish_access(data);
    expect_register(10'h002, 32'h0000_4444);

    // A fault in the first core cycle after core reset ends
    fault_mode = 3;
    core_rst_n = 1'b0;
    core_cycles(CORE_RESET_CYCLES);
    core_rst_n = 1'b1;
    @(negedge core_clk iff !core_rst);
    fault_stream = 8'd200;
    fault_valid  = 1'b1;
    @(negedge core_clk);
    fault_valid = 1'b0;
    fault_mode  = 0;
    expect_register(10'h1c8, 32'h0000_0001);

    // Both resets in every part of a transfer, released in either order
    fault_mode = 1;
    for (int offset = 0; offset < 40; offset++) begin
      @(negedge reg_clk);
      start_access(1'b1, 10'h001, 32'h1111_0000 + 32'(offset));
      #(offset * 2.3);
      fork
        pulse_reg_reset();
        begin
          #((offset % 2) * 30.0);
          pulse_core_reset();
        end
      join
      expect_no_acknowledge(10, "a request held through both resets was taken");
      csr_req = 1'b0;
      reg_cycles(2);
      write_register(10'h001, 32'h2222_0000 + 32'(offset));
      expect_register(10'h001, 32'h2222_0000 + 32'(offset));
      expect_register(10'h000, 32'h0);
    end
    fault_mode = 0;
    core_cycles(8);
    expect_register({2'b01, fault_target}, {16'b0, model_count[fault_target]});

    // Fields changed in reg reset while core reset ends around the moment
    // the held request falls; a late access must still use the old fields
    for (int offset = 0; offset < 40; offset++) begin
      core_rst_n = 1'b0;
      @(negedge reg_clk);
      start_access(1'b1, 10'h007, 32'h7777_0000 + 32'(offset));
      reg_cycles(3);
      reg_rst_n = 1'b0;
      csr_addr  = 10'h006;
      csr_wdata = 32'hbad0_0000 + 32'(offset);
      #(8.5 + offset * 0.25);
      core_rst_n = 1'b1;
      #(REG_RESET_CYCLES * 2 * REG_HALF - 8.5 - offset * 0.25);
      reg_rst_n = 1'b1;
      csr_req   = 1'b0;
      reg_cycles(4);
      expect_register(10'h006, model_stall[6]);
      expect_register(10'h007, model_stall[7]);
    end

    // Core clock slower than the reg clock
    core_half = 12.0;
    for (int index = 0; index < 4; index++) begin
      write_register(10'(index), 32'h3300_0000 + 32'(index));
      expect_register(10'(index), 32'h3300_0000 + 32'(index));
    end
    core_half = CORE_HALF;

    $display("csr_unit_tb: %0d accesses, races %0d/%0d, forwarded writes %0d, back to back %0d, saturated %0d",
             access_count, count_races, dropped_races, forwarded_writes, back_to_back, saturated);
    if (errors != 0)
      $fatal(1, "csr_unit_tb: FAIL with %0d errors", errors);
    $display("csr_unit_tb: PASS");
    $finish;
  end

endmodule
