// ============================================================================
// ame_capture_store.sv : open field bytes on eight bit-slice banks
// ============================================================================
module ame_capture_store (
  input  logic         clk,
  input  logic         select,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  ame_sram_256x32 u_bank0 (
    .clk          (clk),
    .select       (select),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data[31:0]),
    .read_data    (read_data[31:0])
  );

  ame_sram_256x32 u_bank1 (
    .clk          (clk),
    .select       (select),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data[63:32]),
    .read_data    (read_data[63:32])
  );

  ame_sram_256x32 u_bank2 (
    .clk          (clk),
    .select       (select),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data[95:64]),
    .read_data    (read_data[95:64])
  );

  ame_sram_256x32 u_bank3 (
    .clk          (clk),
    .select       (select),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data[127:96]),
    .read_data    (read_data[127:96])
  );

  ame_sram_256x32 u_bank4 (
    .clk          (clk),
    .select       (select),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data[159:128]),
    .read_data    (read_data[159:128])
  );

  ame_sram_256x32 u_bank5 (
    .clk          (clk),
    .select       (select),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data[191:160]),
    .read_data    (read_data[191:160])
  );

  ame_sram_256x32 u_bank6 (
    .clk          (clk),
    .select       (select),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data[223:192]),
    .read_data    (read_data[223:192])
  );

  ame_sram_256x32 u_bank7 (
    .clk          (clk),
    .select       (select),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data[255:224]),
    .read_data    (read_data[255:224])
  );

endmodule
