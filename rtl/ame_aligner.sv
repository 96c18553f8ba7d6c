// ============================================================================
// ame_aligner.sv : byte funnel shifter over a two-beat window
// ============================================================================
module ame_aligner (
  input  logic [255:0] low_beat,
  input  logic [255:0] high_beat,
  input  logic [4:0]   shift,
  output logic [255:0] aligned
);

  // Each row keeps only the bytes that the rows below it can still reach.
  // The rows are modules of their own, so synthesis maps one multiplexer a
  // bit instead of merging the five rows for delay at about twice the cells.
  logic [8*47-1:0] row16;
  logic [8*39-1:0] row8;
  logic [8*35-1:0] row4;
  logic [8*33-1:0] row2;
  logic [4:0]      keep;

  assign keep = ~shift;

  ame_shift_row #(
    .BYTES (47),
    .STEP  (16)
  ) u_row16 (
    .data_in  ({high_beat[8*31-1:0], low_beat}),
    .shift    (shift[4]),
    .keep     (keep[4]),
    .data_out (row16)
  );

  ame_shift_row #(
    .BYTES (39),
    .STEP  (8)
  ) u_row8 (
    .data_in  (row16),
    .shift    (shift[3]),
    .keep     (keep[3]),
    .data_out (row8)
  );

  ame_shift_row #(
    .BYTES (35),
    .STEP  (4)
  ) u_row4 (
    .data_in  (row8),
    .shift    (shift[2]),
    .keep     (keep[2]),
    .data_out (row4)
  );

  ame_shift_row #(
    .BYTES (33),
    .STEP  (2)
  ) u_row2 (
    .data_in  (row4),
    .shift    (shift[1]),
    .keep     (keep[1]),
    .data_out (row2)
  );

  ame_shift_row #(
    .BYTES (32),
    .STEP  (1)
  ) u_row1 (
    .data_in  (row2),
    .shift    (shift[0]),
    .keep     (keep[0]),
    .data_out (aligned)
  );

endmodule
