// ============================================================================
// stall_buffer.sv : parked write data banks
// ============================================================================

module stall_buffer (
  input  logic         clk,
  input  logic         write_valid,
  input  logic [8:0]   write_slot,
  input  logic         write_beat,
  input  logic [255:0] write_data,
  input  logic [31:0]  write_strobe,
  input  logic         read_valid,
  input  logic [8:0]   read_slot,
  input  logic         read_beat,
  output logic [255:0] read_data,
  output logic [31:0]  read_strobe
);

  logic [255:0] bank_data [4];
  logic [31:0]  bank_strobe [4];
  logic [1:0]   read_bank;

  always_ff @(posedge clk) begin
    read_bank <= read_slot[1:0];
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic select_write;
    logic select_read;
    logic [7:0] address;

    assign select_write = write_valid && write_slot[1:0] == bank;
    assign select_read  = read_valid && read_slot[1:0] == bank;
    assign address      = select_read ? {read_slot[8:2], read_beat} : {write_slot[8:2], write_beat};

    sram_256x128 u_data_low (
      .clk          (clk),
      .enable       (select_write || select_read),
      .write_enable (select_write && !select_read),
      .address      (address),
      .write_data   (write_data[127:0]),
      .read_data    (bank_data[bank][127:0])
    );

    sram_256x128 u_data_high (
      .clk          (clk),
      .enable       (select_write || select_read),
      .write_enable (select_write && !select_read),
      .address      (address),
      .write_data   (write_data[255:128]),
      .read_data    (bank_data[bank][255:128])
    );

    sram_256x32 u_strobe (
      .clk          (clk),
      .enable       (select_write || select_read),
      .write_enable (select_write && !select_read),
      .address      (address),
      .write_data   (write_strobe),
      .read_data    (bank_strobe[bank])
    );
  end

  assign read_data   = bank_data[read_bank];
  assign read_strobe = bank_strobe[read_bank];

endmodule
