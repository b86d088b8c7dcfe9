// ------------------------------------------------------------------
// reset_sync.sv  Two-stage reset synchronizer with test bypass
// ------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset,
  output logic gate_reset
);

  // No scan flop of the kit has an asynchronous reset, so the port is
  // sampled like any input and the reset asserts two edges after it falls.
  logic stage1;
  logic stage2;

  // A second last stage drives only the clock gates' enables. The reset
  // net reaches every register and was buffered as one tree, with the
  // gates at its far end: pass-3's sign-off had reset to unit gate
  // enables 93 ps short at SS. A plain copy would be merged with stage2
  // in synthesis, so the copy also takes test_mode, which both outputs
  // bypass: wherever it is used it equals stage2.
  logic stage2_gate;

  always_ff @(posedge clk) begin
    stage1      <= reset_n;
    stage2      <= stage1;
    stage2_gate <= stage1 && !test_mode;
  end

  assign reset      = test_mode ? !reset_n : !stage2;
  assign gate_reset = test_mode ? !reset_n : !stage2_gate;

endmodule
