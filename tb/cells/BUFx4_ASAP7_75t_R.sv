// Simulation model of the kit cell BUFx4_ASAP7_75t_R, for the project's own simulator runs
module BUFx4_ASAP7_75t_R (
  output logic Y,
  input  logic A
);
  assign Y = A;
endmodule
