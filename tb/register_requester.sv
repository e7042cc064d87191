// ============================================================================
// register_requester.sv : four-phase register port requester
// ============================================================================

`timescale 1ns / 1ps

module register_requester
  import bench_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  output logic        req,
  input  logic        ack,
  output logic        write,
  output logic [9:0]  addr,
  output logic [31:0] wdata,
  input  logic [31:0] rdata
);

  typedef enum int {
    IDLE,
    WAIT_ACK,
    WAIT_RELEASE,
    RESTART
  } phase_t;

  localparam int ACK_TIMEOUT = 100;

  phase_t           phase;
  register_transfer current;
  int               waited;
  int               timeouts;

  initial begin
    phase = IDLE;
    current = null;
    waited = 0;
    timeouts = 0;
    req = 0;
    write = 0;
    addr = '0;
    wdata = '0;
  end

  task automatic present(register_transfer transfer);
    req <= 1;
    write <= transfer.write;
    addr <= transfer.addr;
    wdata <= transfer.wdata;
    if (transfer.request_time == 0.0) begin
      transfer.request_time = $realtime;
    end
    waited = 0;
  endtask

  // The write data is inverted in the edge that lowers the request, so that
  // a port that takes the fields without a request writes a value the test
  // does not expect. Address and direction stay, so that the decode still
  // hits the register under test. When retargeted, address and data move to
  // another register instead, so that such a write survives the restarted
  // transfer.
  task automatic withdraw();
    req <= 0;
    if (requester_retargets) begin
      addr <= retarget_addr;
      wdata <= retarget_wdata;
    end else begin
      wdata <= ~wdata;
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      // A transfer cut by the reset is started again once the reset ends,
      // from a low request. A requester outside the reset may hold its
      // request high until then.
      if (!requester_holds_in_reset && req) begin
        withdraw();
      end
      if (phase == WAIT_ACK) begin
        current.cuts++;
        phase = RESTART;
      end else if (phase == WAIT_RELEASE) begin
        current.done = 1;
        current = null;
        phase = IDLE;
      end
    end else begin
      case (phase)
        IDLE: begin
          if (register_queue.size() > 0) begin
            current = register_queue.pop_front();
            present(current);
            phase = WAIT_ACK;
          end
        end
        RESTART: begin
          if (req) begin
            withdraw();
          end else begin
            present(current);
            phase = WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (ack) begin
            current.rdata = rdata;
            current.ack_time = $realtime;
            withdraw();
            phase = WAIT_RELEASE;
          end else if (++waited == ACK_TIMEOUT) begin
            // Reported, then started again from a low request so that the
            // test goes on.
            timeouts++;
            $display("ERROR %0.3f ns: no register acknowledge within %0d cycles (addr %h)", $realtime,
                     ACK_TIMEOUT, current.addr);
            withdraw();
            phase = RESTART;
          end
        end
        WAIT_RELEASE: begin
          if (!ack) begin
            current.done = 1;
            current = null;
            phase = IDLE;

            // next request in the edge that sees the acknowledge low
            if (requester_back_to_back && register_queue.size() > 0) begin
              current = register_queue.pop_front();
              present(current);
              phase = WAIT_ACK;
            end
          end
        end
      endcase
    end
  end

endmodule
