First synthesis and the add-compare-select count
================================================

The first synthesis of the full RTL with the flow's Yosys script
(``flow/synth.tcl``, ABC area script, slow corner) measured each unit against
the architecture's planning estimates. The rule for ``ACS_UNITS`` was to take
whichever of 64 and 32 brings the block nearest 32,000 cells.

.. list-table:: Cells per unit, ACS_UNITS = 64 (commit 26de3d5, units.rpt)
   :header-rows: 1

   * - unit
     - cells
     - flops
     - area (um2)
     - estimate (cells)
   * - u_viterbi
     - 48,802
     - 2,085
     - 516,747
     - 16,500
   * - u_softbits
     - 25,212
     - 1,240
     - 274,963
     - 8,000
   * - u_symbol
     - 7,898
     - 797
     - 104,780
     - 4,000
   * - u_dematch
     - 3,755
     - 257
     - 44,314
     - 2,500
   * - u_list
     - 2,859
     - 966
     - 64,811
     - 2,500
   * - u_ring, u_seq, u_cdc, resets
     - 918
     - 199
     - 15,950
     - 1,500

The total was about 89,400 cells (1.02 mm2 of logic), against the plan's
35,000 cells and 0.68 mm2. The estimate missed in two places. An IHP flip-flop
has no enable pin, so every register that holds costs a multiplexer, and the
ABC area script maps to many small cells (about 11 um2 each). The soft-bit
array with four accumulate ports that reach any of 150 entries and three read
ports came out at 25,000 cells, three times its estimate.

Fix: ``ACS_UNITS`` was set to 32, and the Viterbi metric, tag and ranking
registers got their own clock gates so that they need no hold multiplexers
(commit 0748bb5).

.. list-table:: Before and after
   :header-rows: 1

   * - run
     - ACS_UNITS
     - u_viterbi cells
     - total cells
     - area with macros (um2)
   * - first synthesis
     - 64
     - 48,802
     - about 89,400
     - about 1,460,000
   * - after the change (units.rpt of the placed run)
     - 32
     - 28,741
     - 69,847
     - 1,305,322

At 69,847 cells (66,229 without buffers) the block is still about twice the
32,000-cell scale of the requirements. It stays within the sign-off size bar
(1.5 times the planned 64,000 cells, buffers aside). The soft-bit array is the
next candidate for area: reading it as a rotating register during the Viterbi
passes would remove its three 150-to-1 read multiplexers. This was not tried.

The die was derived from the 32-unit area at 47% utilization.
