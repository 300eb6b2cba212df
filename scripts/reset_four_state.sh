#!/bin/bash
# usage: scripts/reset_four_state.sh WORK DATABASE_OR_VERILOG...
set -euo pipefail

work=$1
shift
root=$(cd "$(dirname "$0")/.." && pwd)
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sources=()
for design in "$@"; do
  sources+=("$(realpath -e "$design")")
done
mkdir -p "$work"
cd "$work"

if [[ ${sources[0]} == *.odb ]]; then
  echo "read_db ${sources[0]}; write_verilog $PWD/netlist.v" > netlist.tcl
  openroad -no_splash -exit netlist.tcl > netlist.log 2>&1 || { tail -5 netlist.log >&2; exit 1; }
  sources=("$PWD/netlist.v")
fi

# cell models
# The kit's models take every input through the delayed copies of their timing checks, which Icarus
# leaves undriven without SDF, so the copies are replaced by the pins. Sequential outputs get 100 ps,
# because behind a clock tree of zero-delay buffers a flop would otherwise see its neighbour's new
# value in the same step.
sed -e 's/delayed_\([A-Z_]*\)/\1/g' \
    -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #0.1 (Q, int_fwire_IQ);/' \
    -e 's/^\(\s*\)buf (Q_N, int_fwire_IQN);/\1buf #0.1 (Q_N, int_fwire_IQN);/' \
    "$cells/sg13g2_stdcell.v" > cells.v
if [ "$(grep -c 'buf #0.1 (Q, int_fwire_IQ);' cells.v)" -eq 0 ]; then
  echo "reset: no sequential cell output found in the cell models" >&2
  exit 1
fi

iverilog -g2012 -o reset.vvp -s reset_four_state_tb -I "$root/rtl" \
  "$cells/sg13g2_udp.v" cells.v "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "${sources[@]}" "$root/tests/reset/reset_four_state_tb.v" \
  > iverilog.log 2>&1 || { tail -20 iverilog.log >&2; exit 1; }

timeout 1800 vvp -n reset.vvp > reset.log 2>&1 || { tail -20 reset.log >&2; exit 1; }
tail -12 reset.log
grep -q "^RESET PASS" reset.log
