// Reset synchronizer that asserts and releases its output on the clock edge.
module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n,
  output logic ports_closed
);

  logic first_stage;

  // No reset on these flops, so that the domain's reset is asserted on a
  // clock edge and every register crossing to the other domain stays timed.
  always_ff @(posedge clk) begin
    first_stage <= reset_in_n;
    reset_out_n <= first_stage;
  end

  // The domain's stream ports close on the inverse of reset_out_n, which reaches their gates ahead of the reset
  // tree. The first stage feeds reset_out_n alone, as a synchronizer stage must.
  assign ports_closed = !reset_out_n;

endmodule
