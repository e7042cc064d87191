// ============================================================================
// register_slice.sv : two-entry valid/ready register slice
// ============================================================================

module register_slice #(
  parameter int WIDTH      = 8,
  parameter int RESET_BITS = 0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             queued_valid,
  output logic [WIDTH-1:0] queued_data
);

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             spare_valid;
  logic             spare_valid_new;
  logic [WIDTH-1:0] spare_data;
  logic             ready;
  logic             accept;
  logic             main_load;

  // Ready and valid come straight from flops, so a port slice meets its
  // budget and stays closed until the reset has cleared it.
  assign in_ready  = ready;
  assign out_valid = main_valid;
  assign out_data  = main_data;

  // The entry behind the output, for a user that must see every transfer
  // taken and not yet passed on
  assign queued_valid = spare_valid;
  assign queued_data  = spare_data;

  assign accept          = in_valid && ready;
  assign main_load       = !main_valid || out_ready;
  assign spare_valid_new = !main_load && (spare_valid || accept);

  // Control
  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid  <= 1'b0;
      spare_valid <= 1'b0;
      ready       <= 1'b0;
    end else begin
      if (main_load) begin
        main_valid <= spare_valid || accept;
      end
      spare_valid <= spare_valid_new;
      ready       <= !spare_valid_new;
    end
  end

  // Data, with the low RESET_BITS bits cleared by the reset
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_main
    if (bit_index < RESET_BITS) begin : g_reset
      always_ff @(posedge clk) begin
        if (rst) begin
          main_data[bit_index] <= 1'b0;
        end else if (main_load && spare_valid) begin
          main_data[bit_index] <= spare_data[bit_index];
        end else if (main_load && accept) begin
          main_data[bit_index] <= in_data[bit_index];
        end
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        if (main_load && spare_valid) begin
          main_data[bit_index] <= spare_data[bit_index];
        end else if (main_load && accept) begin
          main_data[bit_index] <= in_data[bit_index];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!main_load && accept) begin
      spare_data <= in_data;
    end
  end

endmodule
