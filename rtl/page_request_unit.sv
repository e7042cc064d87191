// ============================================================================
// page_request_unit.sv : page groups and page requests
// ============================================================================

module page_request_unit (
  input  logic        clk,
  input  logic        table_write_valid,
  input  logic        table_read_valid,
  input  logic [7:0]  table_group,
  input  logic [63:0] table_write_data,
  output logic [63:0] table_read_data
);

  sram_256x64 u_group_table (
    .clk          (clk),
    .enable       (table_write_valid || table_read_valid),
    .write_enable (table_write_valid),
    .address      (table_group),
    .write_data   (table_write_data),
    .read_data    (table_read_data)
  );

endmodule
