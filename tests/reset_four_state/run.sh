#!/bin/bash
# Four-state reset simulation of the RTL in Icarus
# Icarus cannot elaborate the RTL's parameter arrays, so Yosys elaborates the
# RTL first (read_slang, proc) and writes plain Verilog with X-capable registers.
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/reset_four_state
mkdir -p $out
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram

# Elaborate the RTL
echo "reset_four_state: elaborating the RTL with Yosys"
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
cat > $out/elaborate.ys <<YS
read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -lib $sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -lib $sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_slang -D SYNTHESIS --ignore-assertions --top chindwin_pbch $files
hierarchy -top chindwin_pbch
proc
bwmuxmap
opt_clean
write_verilog -noattr $out/chindwin_pbch_elaborated.v
YS
TMPDIR=/tmp yosys -q -l $out/elaborate.log -s $out/elaborate.ys

# Simulate with the kit's cell and SRAM models
echo "reset_four_state: compiling with Icarus"
iverilog -g2012 -gno-specify -DFUNCTIONAL -o $out/sim -s reset_four_state_tb \
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $out/chindwin_pbch_elaborated.v tests/reset_four_state/reset_four_state_tb.v 2> $out/iverilog.log || { cat $out/iverilog.log; exit 1; }
vvp -n $out/sim | tee $out/sim.log
grep -q "^reset_four_state: PASS" $out/sim.log
