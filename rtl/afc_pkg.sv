// Engine-wide constants

package afc_pkg;

  // Profiles per space, accepted from 4 to 16
  localparam int N_PROFILES = 4;

endpackage
