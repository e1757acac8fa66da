// Reset synchronizer

module xfb_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic meta;
  logic sync;

  // Both edges pass two plain flops, because the logic behind uses
  // synchronous resets and an asynchronous assertion would reach its D pins
  // at any time.
  always_ff @(posedge clk) begin
    meta <= rst_n_in;
    sync <= meta;
  end

  assign rst_n_out = scan_mode ? rst_n_in : sync;

endmodule
