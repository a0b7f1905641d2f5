// One per copy of the verdict, each with its own state decode and comparator. The hierarchy is kept so that
// synthesis cannot merge the two.
(* keep_hierarchy *)
module red_energy_compare
  import red_pkg::*;
(
  input  logic [5:0]             state,
  input  logic                   tag_valid,
  input  logic                   tag_power,
  input  logic [ENERGY_BITS-1:0] energy,
  input  logic [ENERGY_BITS+1:0] threshold,
  output logic                   start,
  output logic                   above
);

  assign start = state == ENERGY_POWER;
  assign above = tag_valid && !tag_power && (state == ENERGY_READ || state == ENERGY_DRAIN)
                 && (ENERGY_BITS+2)'(energy) > threshold;

endmodule
