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

  // A second flop on the first stage closes the domain's stream ports on the edge at which
  // reset_out_n falls, ahead of the reset tree. It holds the inverse so that synthesis keeps
  // it apart from reset_out_n, and it drives only the port gates.
  always_ff @(posedge clk) begin
    ports_closed <= !first_stage;
  end

endmodule
