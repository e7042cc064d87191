// ============================================================================
// context_tracker.sv : stream contexts and sequence links
// ============================================================================

module context_tracker (
  input  logic        clk,
  input  logic        link_write_valid,
  input  logic [8:0]  link_write_slot,
  input  logic [33:0] link_write_data,
  input  logic        link_read_valid,
  input  logic [8:0]  link_read_slot,
  output logic [33:0] link_read_data
);

  logic [33:0] bank_link [2];
  logic        read_bank;

  always_ff @(posedge clk) begin
    read_bank <= link_read_slot[0];
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_link_bank
    logic select_write;
    logic select_read;
    logic [7:0] address;

    assign select_write = link_write_valid && link_write_slot[0] == bank;
    assign select_read  = link_read_valid && link_read_slot[0] == bank;
    assign address      = select_read ? link_read_slot[8:1] : link_write_slot[8:1];

    sram_256x34 u_link (
      .clk          (clk),
      .enable       (select_write || select_read),
      .write_enable (select_write && !select_read),
      .address      (address),
      .write_data   (link_write_data),
      .read_data    (bank_link[bank])
    );
  end

  assign link_read_data = bank_link[read_bank];

endmodule
