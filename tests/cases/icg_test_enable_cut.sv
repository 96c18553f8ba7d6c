// ============================================================================
// icg_test_enable_cut.sv : kit clock gate with its test enable cut
// ============================================================================
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic  enable_latched;
  logic  test_cut = 1'b0;
  string cut_path;
  string path;

  // the instances whose paths hold +cut_gate=TEXT
  initial begin
    path = $sformatf("%m");
    if ($value$plusargs("cut_gate=%s", cut_path) && cut_path.len() > 0)
      for (int start = 0; start + cut_path.len() <= path.len(); start++)
        if (path.substr(start, start + cut_path.len() - 1) == cut_path) test_cut = 1'b1;
    if (test_cut) $display("NOTE test enable cut at %s", path);
  end

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | (SE & !test_cut);
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
