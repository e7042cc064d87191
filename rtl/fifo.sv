// ============================================================================
// fifo.sv : synchronous FIFO in flops
// ============================================================================

module fifo #(
  parameter int WIDTH       = 8,
  parameter int DEPTH       = 4,
  parameter bit ENTRY_GATES = 1'b0
) (
  input  logic                     clk,
  input  logic                     rst,
  /* verilator lint_off UNUSEDSIGNAL */
  // Used only where each entry has its own clock gate
  input  logic                     scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,
  output logic [WIDTH-1:0]         pop_data,
  output logic                     not_empty,
  output logic [$clog2(DEPTH):0]   count
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [DEPTH-1:0][WIDTH-1:0] storage;

  // Pointers and count
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  assign not_empty = count != '0;
  assign pop_data  = storage[read_pointer];

  // Storage
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_write;
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    assign storage[entry] = entry_data;

    assign entry_write = push && write_pointer == entry[POINTER_WIDTH-1:0];

    if (ENTRY_GATES) begin : g_gated
      clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_write || rst),
        .test_enable (scan_en),
        .gclk        (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (entry_write) begin
          entry_data <= push_data;
        end
      end
    end else begin : g_plain
      assign entry_clk = clk;

      always_ff @(posedge entry_clk) begin
        if (entry_write) begin
          entry_data <= push_data;
        end
      end
    end
  end

endmodule
