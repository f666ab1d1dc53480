// Grade settings of the 1,500 MHz grade
package paola_grade_pkg;

  // Hold each rotator level on operations that are idle or belong to an empty issue window
  localparam bit HOLD_IDLE = 1'b1;

endpackage
