// ============================================================================
// ame_context_store.sv : flow contexts on four bit-slice banks
// ============================================================================
module ame_context_store (
  input  logic         clk,
  input  logic         select,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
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

endmodule
