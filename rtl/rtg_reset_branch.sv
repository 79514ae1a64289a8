// One register of the reset tree, kept as a module of its own.
(* keep_hierarchy *)
module rtg_reset_branch (
  input  logic clock,
  input  logic reset_in,
  output logic reset_out
);

  always_ff @(posedge clock) begin
    reset_out <= reset_in;
  end

endmodule
