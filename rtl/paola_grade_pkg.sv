// Grade settings of the 1.41 GHz block
package paola_grade_pkg;

  // Clock every rotator level while the array is busy
  localparam bit HOLD_IDLE = 1'b0;

endpackage
