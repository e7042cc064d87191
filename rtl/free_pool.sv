// ============================================================================
// free_pool.sv : free bitmap with a two-entry prefetch
// ============================================================================

module free_pool #(
  parameter int SIZE = 128
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic [SIZE-1:0]         release_mask,
  input  logic                    take,
  output logic                    available,
  output logic [$clog2(SIZE)-1:0] index,
  output logic                    refill_pending
);

  localparam int INDEX_WIDTH = $clog2(SIZE);

  logic [SIZE-1:0]        free_mask;
  logic                   candidate_valid;
  logic [INDEX_WIDTH-1:0] candidate;
  logic                   refill;
  logic [1:0]             prefetch_count;
  logic [SIZE-1:0]        taken_mask;
  logic [INDEX_WIDTH-1:0] prefetch [2];

  // Lowest free entry
  lowest_one #(
    .WIDTH (SIZE)
  ) u_search (
    .bits  (free_mask),
    .found (candidate_valid),
    .index (candidate)
  );

  // The bitmap bit is cleared as the entry moves into the prefetch, so the
  // search never runs on a value that the allocator may take this cycle.
  assign refill         = candidate_valid && prefetch_count != 2'd2;
  assign refill_pending = refill;

  assign taken_mask = {{(SIZE-1){1'b0}}, refill} << candidate;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_mask <= '1;
    end else begin
      free_mask <= (free_mask & ~taken_mask) | release_mask;
    end
  end

  // Prefetch queue
  assign available = prefetch_count != 2'd0;
  assign index     = prefetch[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      prefetch_count <= 2'd0;
    end else begin
      prefetch_count <= prefetch_count + {1'b0, refill} - {1'b0, take};
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      prefetch[0] <= (prefetch_count == 2'd2) ? prefetch[1] : candidate;
    end else if (prefetch_count == 2'd0) begin
      prefetch[0] <= candidate;
    end
    if (prefetch_count == 2'd2 && take) begin
      prefetch[1] <= candidate;
    end else if (prefetch_count == 2'd1 && !take) begin
      prefetch[1] <= candidate;
    end
  end

endmodule
