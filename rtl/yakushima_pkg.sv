// Array sizing, frozen with the RTL
package yakushima_pkg;

  // PE chain depth, set at the trial synthesis (3 to 5 allowed)
  localparam int PE_DEPTH = 5;

  // The neighbor's output buffer depth. A credit is away for the latency (3D + 13) plus
  // four cycles of return loop, and three more cycles are left to the neighbor.
  localparam int CREDITS = 3 * PE_DEPTH + 20;

endpackage
