# Outline of Chindwin-PBCH, as figures
# These are the outline of release 1.0: the floorplan script derived them
# from the synthesized instance area (1,393,201 um2) at 47% utilization and a
# 3.5:1 die, and the run that signed off release 1.0 was placed in them. The
# derivation is kept in doc/plan.rst, section "Floorplan". Derived on every
# run, the die had moved between builds of the same RTL (3,269.76 um wide in
# routing 3, 3,274.08 um in the release 1.0 run), so the floorplan now uses
# these figures, and flow/check_floorplan.tcl holds the placed design to
# them. All figures are in um.

namespace eval outline {
  # Die and core; the core's corner sits on the row and site grid
  variable die {0 0 3274.08 933.66}
  variable core {10.08 11.34 3264.00 922.32}

  # Lower-left corner and orientation of each memory
  # North row R0 with pins facing south, south row MX with pins facing north,
  # and u_decision4 behind u_decision0 with a 60 um channel between them.
  variable macros {
    u_softbuf0  {10.08 803.54 R0}
    u_decision1 {1054.68 857.96 R0}
    u_decision4 {2099.28 857.96 R0}
    u_decision0 {2099.28 733.60 R0}
    u_softbuf1  {10.08 11.34 MX}
    u_decision2 {934.56 11.34 MX}
    u_decision3 {2099.28 11.34 MX}
  }

  # Pin spans: edge, from, to, ports
  variable pins {
    symbol {bottom 804.56 924.56 {sym_valid sym_iq[*] sym_side[*] sym_ready}}
    clock  {bottom 1729.04 2089.28 {clk_core rst_core_n}}
    result {top 2893.76 3254.00 {res_valid res_data[*] res_ready}}
    ring   {left 140.12 793.54 {ring_clk rst_ring_n ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*] scan_en test_mode scan_in[*] scan_out[*]}}
  }
}
