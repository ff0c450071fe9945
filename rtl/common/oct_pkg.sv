// Sizing shared by the slice and the spine
package oct_pkg;

  // Messages per domain window, 32 to 64. The done word is 64 bits wide whatever the window.
  localparam int WINDOW = 64;

endpackage
