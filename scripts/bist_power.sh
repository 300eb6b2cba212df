#!/bin/bash
# usage: [BIST_OFFSET=CYCLES] [TB_DIR=DIR] scripts/bist_power.sh DATABASE WORK
set -euo pipefail

database=$(realpath -e "$1")
work=$2
root=$(cd "$(dirname "$0")/.." && pwd)
tb=$(realpath -e "${TB_DIR:-$root/tb}")
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=RM_IHPSG13_1P_64x64_c2_bm_bist
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"
cd "$work"

fail() {
  echo "bist power: $*" >&2
  echo "BIST POWER FAIL"
  exit 1
}
trap 'kill $(jobs -p) 2> /dev/null || true' EXIT

# Generated files are replaced only when they change, so a second run on the same database skips
# the Verilator build.
update() {
  cmp -s "$1" "$2" || mv "$1" "$2"
  rm -f "$1"
}

# netlist
echo "read_db $database; write_verilog netlist.new" > netlist.tcl
openroad -no_splash -exit netlist.tcl > netlist.log 2>&1 || { tail -5 netlist.log >&2; fail "no netlist"; }
update netlist.new netlist.v

# cell models
# Only the cell pins are traced, because the power tool matches activity to pins. Without this the
# trace carries every internal node of every cell model.
yosys -q -p "read_liberty -ignore_miss_func $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr liberty_cells.v"
sed -e 's/^  assign Q = IQ;/  assign #0.1 Q = IQ;/' -e 's/^  assign Q_N = IQN;/  assign #0.1 Q_N = IQN;/' liberty_cells.v |
  awk '/^module / { print "/* verilator tracing_on */"; delete port; off = 0 }
       /^  (input|output|inout) / { name = $NF; sub(/;$/, "", name); port[name] = 1 }
       /^  (reg|wire) / && !off { name = $NF; sub(/;$/, "", name); if (!(name in port)) { print "/* verilator tracing_off */"; off = 1 } }
       { print }
       END { print "/* verilator tracing_on */" }' > cells.new
update cells.new cells.v
if [ "$(grep -c 'assign #0.1 Q = IQ;' cells.v)" -eq 0 ]; then
  fail "no sequential cell output found in the Liberty models"
fi
for cell in $(grep -o '^ *sg13g2_[a-z0-9_]*' netlist.v | sort -u); do
  grep -q "^module $cell\b" cells.v "$root/tests/scan/clock_gate_model.v" || fail "no model for $cell"
done

# simulation
# Verilator leaves names that begin with an underscore out of the trace, and synthesis gives such
# names to most cells, so --trace-underscore is needed. The testbench's main process compiles into
# one very large function, which builds in half the time at -O1.
verilator --binary --timing --trace --trace-underscore --timescale 1ns/1ps -j 3 -MAKEFLAGS OPT_FAST=-O1 \
  --top-module power_tb --Mdir obj -o power_sim \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-LATCH -Wno-COMBDLY -Wno-MULTIDRIVEN -Wno-ZERODLY \
  +define+FUNCTIONAL cells.v "$root/tests/scan/clock_gate_model.v" \
  "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram_models/$sram.v" netlist.v \
  "$tb/ring_node_model.sv" "$tb/ring_host.sv" "$tb/jtag_driver.sv" "$tb/jacksnipe_tb.sv" \
  "$root/tests/power/power_tb.sv" > verilator.log 2>&1 || { tail -20 verilator.log >&2; fail "no simulation model"; }

# The testbench reads its vectors from tests/cases below the working directory.
ln -sfn "$root/tests" tests
rm -f workload.vcd mbist.vcd
timeout 1800 obj/power_sim +test=workload +vcd=workload.vcd > workload.log 2>&1 &
workload_job=$!
timeout 1800 obj/power_sim +test=mbist +vcd=mbist.vcd ${BIST_OFFSET:++bist_offset=$BIST_OFFSET} > mbist.log 2>&1 &
mbist_job=$!
wait $workload_job || fail "workload simulation ended with status $?"
wait $mbist_job || fail "BIST simulation ended with status $?"

for test in workload mbist; do
  grep "^POWER WINDOW" $test.log || true
  ! grep -q "BENCH FAIL" $test.log || fail "testbench errors in the $test run"
  grep -q "^POWER WINDOW $test PASS" $test.log || fail "no valid $test window"
  [ -s $test.vcd ] || fail "no $test activity"
done

# power, typical corner, placement parasitics
cat > power.tcl <<EOF
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform/lib/${sram}_typ_1p20V_25C.lib
read_db $database
source $platform/setRC.tcl
read_sdc $root/constraints/clocks.sdc
estimate_parasitics -placement

read_vcd -scope power_tb/bench/dut \$::env(ACTIVITY)
report_activity_annotation
report_power -digits 4
EOF
ACTIVITY=workload.vcd timeout 1800 openroad -no_splash -exit -threads 1 power.tcl > power_workload.log 2>&1 &
workload_job=$!
ACTIVITY=mbist.vcd timeout 1800 openroad -no_splash -exit -threads 1 power.tcl > power_mbist.log 2>&1 &
mbist_job=$!
wait $workload_job || fail "power analysis of the workload ended with status $?"
wait $mbist_job || fail "power analysis of BIST ended with status $?"

# Pins that the trace misses take the tool's default activity, so a low share of annotated pins
# makes the figure meaningless.
for test in workload mbist; do
  read -r annotated total < <(awk '$1 == "vcd" { vcd = $2 }
    $1 ~ /^(vcd|saif|user|input|clock|constant|propagated|defaulted|unannotated)$/ && NF == 2 { sum += $2 }
    END { print vcd + 0, sum + 0 }' power_$test.log)
  [ "$total" -gt 0 ] || fail "no activity annotation in the $test run"
  share=$(awk -v a="$annotated" -v t="$total" 'BEGIN { printf "%.3f", a / t }')
  echo "$test: $annotated of $total pins annotated ($share)"
  awk -v s="$share" 'BEGIN { exit !(s >= 0.95) }' || fail "only $share of the pins annotated in the $test run"
  awk '$1 == "Total" && NF == 6 { exit !($3 > 0) }' power_$test.log || fail "no switching in the $test run"
done

workload=$(awk '$1 == "Total" && NF == 6 { printf "%.2f", $5 * 1000 }' power_workload.log)
bist=$(awk '$1 == "Total" && NF == 6 { printf "%.2f", $5 * 1000 }' power_mbist.log)
[ -n "$workload" ] && [ -n "$bist" ] || fail "no power report"
for test in workload mbist; do
  awk -v test=$test '$1 == "Macro" || $1 == "Sequential" || $1 == "Combinational" || $1 == "Clock" {
    printf "%s %s %.2f mW\n", test, tolower($1), $5 * 1000 }' power_$test.log
done
ratio=$(awk -v w="$workload" -v b="$bist" 'BEGIN { printf "%.3f", b / w }')
echo "workload $workload mW, bist $bist mW, ratio $ratio"
awk -v r="$ratio" 'BEGIN { exit !(r < 1.0) }' || fail "BIST power is not below the workload's"
echo "BIST POWER PASS"
