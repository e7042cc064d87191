// ============================================================================
// release_engine.sv : release pick and tag store
// ============================================================================

module release_engine (
  input  logic         clk,
  input  logic         tag_write_valid,
  input  logic [8:0]   tag_write_slot,
  input  logic [127:0] tag_write_data,
  input  logic         tag_read_valid,
  input  logic [8:0]   tag_read_slot,
  output logic [127:0] tag_read_data
);

  logic [127:0] bank_tag [2];
  logic         read_bank;

  always_ff @(posedge clk) begin
    read_bank <= tag_read_slot[0];
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_tag_bank
    logic select_write;
    logic select_read;
    logic [7:0] address;

    assign select_write = tag_write_valid && tag_write_slot[0] == bank;
    assign select_read  = tag_read_valid && tag_read_slot[0] == bank;
    assign address      = select_read ? tag_read_slot[8:1] : tag_write_slot[8:1];

    sram_256x64 u_tag_low (
      .clk          (clk),
      .enable       (select_write || select_read),
      .write_enable (select_write && !select_read),
      .address      (address),
      .write_data   (tag_write_data[63:0]),
      .read_data    (bank_tag[bank][63:0])
    );

    sram_256x64 u_tag_high (
      .clk          (clk),
      .enable       (select_write || select_read),
      .write_enable (select_write && !select_read),
      .address      (address),
      .write_data   (tag_write_data[127:64]),
      .read_data    (bank_tag[bank][127:64])
    );
  end

  assign tag_read_data = bank_tag[read_bank];

endmodule
