// ============================================================================
// register_slice.sv : two-entry valid/ready register slice
// ============================================================================

module register_slice #(
  parameter int WIDTH      = 8,
  parameter bit RESET_DATA = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             accept;
  logic             main_load;

  // Both ready and valid are held low through reset, so no transfer is
  // taken while the logic behind the slice is still clearing.
  assign in_ready  = !spare_valid && !rst;
  assign out_valid = main_valid && !rst;
  assign out_data  = main_data;

  assign accept    = in_valid && in_ready;
  assign main_load = !main_valid || out_ready;

  // Control
  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else if (main_load) begin
      main_valid  <= spare_valid || accept;
      spare_valid <= 1'b0;
    end else if (accept) begin
      spare_valid <= 1'b1;
    end
  end

  // Data
  always_ff @(posedge clk) begin
    if (rst && RESET_DATA) begin
      main_data <= '0;
    end else if (main_load && spare_valid) begin
      main_data <= spare_data;
    end else if (main_load && accept) begin
      main_data <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!main_load && accept) begin
      spare_data <= in_data;
    end
  end

endmodule
