// ============================================================================
// ame_record_fifo.sv : 256-record FIFO on four single-port macros
// ============================================================================
module ame_record_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         checks_on,

  // write side
  input  logic         write_valid,
  input  logic [511:0] write_data,
  output logic         write_ready,

  // read side, data one cycle after the read
  input  logic         read_room,
  output logic         read_valid,
  output logic [511:0] read_data
);

  logic       write_slot;
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic [8:0] count;
  logic       write_enable;
  logic       read_enable;
  logic [7:0] address;

  // Writes and reads take alternate cycles on the single port. A read is
  // issued only when the export slice has room, because its data arrives a
  // cycle later and cannot wait.
  assign write_ready  = write_slot & ~count[8];
  assign write_enable = write_valid & write_ready;
  assign read_enable  = ~write_slot & (count != 9'd0) & read_room;
  assign address      = write_slot ? write_pointer : read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot    <= 1'b0;
      write_pointer <= 8'd0;
      read_pointer  <= 8'd0;
      count         <= 9'd0;
      read_valid    <= 1'b0;
    end else begin
      write_slot <= ~write_slot;
      read_valid <= read_enable;
      if (write_enable) begin
        write_pointer <= write_pointer + 8'd1;
        count         <= count + 9'd1;
      end
      if (read_enable) begin
        read_pointer <= read_pointer + 8'd1;
        count        <= count - 9'd1;
      end
    end
  end

  // bit slices, bank b holds bits 128b+127:128b
  ame_sram_256x128 u_bank0 (
    .clk          (clk),
    .select       (write_enable | read_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data[127:0]),
    .read_data    (read_data[127:0])
  );

  ame_sram_256x128 u_bank1 (
    .clk          (clk),
    .select       (write_enable | read_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data[255:128]),
    .read_data    (read_data[255:128])
  );

  ame_sram_256x128 u_bank2 (
    .clk          (clk),
    .select       (write_enable | read_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data[383:256]),
    .read_data    (read_data[383:256])
  );

  ame_sram_256x128 u_bank3 (
    .clk          (clk),
    .select       (write_enable | read_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data[511:384]),
    .read_data    (read_data[511:384])
  );

  // read data is always taken
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) ~read_valid | read_room);

endmodule
