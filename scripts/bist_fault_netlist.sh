#!/bin/bash
# usage: [SIGNOFF_CONFIG=FILE] scripts/bist_fault_netlist.sh NETLIST_OR_DATABASE WORK
set -euo pipefail

design=$(realpath -e "$1")
work=$2
root=$(cd "$(dirname "$0")/.." && pwd)
lib=$FLOW_HOME/platforms/ihp-sg13g2/lib
sram=RM_IHPSG13_1P_64x64_c2_bm_bist
mkdir -p "$work"
cd "$work"

fail() {
  echo "bist fault: $*" >&2
  echo "BIST FAULT FAIL"
  exit 1
}
trap 'kill $(jobs -p) 2> /dev/null || true' EXIT

netlist=$design
if [[ $design == *.odb ]]; then
  netlist=$PWD/netlist.v
  echo "read_db $design; write_verilog $netlist" > netlist.tcl
  openroad -no_splash -exit netlist.tcl > netlist.log 2>&1 || { tail -5 netlist.log >&2; fail "no netlist"; }
fi

# fault bench and its runs from the sign-off configuration
python3 - "$root/${SIGNOFF_CONFIG:-signoff/jacksnipe.toml}" > bench.txt <<'EOF' || fail "no fault bench in the sign-off configuration"
import sys, tomllib
with open(sys.argv[1], "rb") as config:
    benches = [bench for bench in tomllib.load(config).get("extra_bench", []) if bench["top"] == "jacksnipe_bist_fault_tb"]
if len(benches) != 1 or not benches[0]["plusargs"]:
    sys.exit(1)
print(" ".join(benches[0]["files"]))
for plusargs in benches[0]["plusargs"]:
    print(plusargs)
EOF
read -r -a bench_files < <(head -1 bench.txt)
mapfile -t cases < <(tail -n +2 bench.txt)
sources=()
model=
for file in "${bench_files[@]}"; do
  sources+=("$root/$file")
  grep -q "^module $sram\b" "$root/$file" && model=$root/$file
done
[ -n "$model" ] || fail "the fault bench has no model of $sram"

# standard cell models
yosys -q -p "read_liberty -ignore_miss_func $lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr liberty_cells.v"
sed -e 's/^  assign Q = IQ;/  assign #0.1 Q = IQ;/' -e 's/^  assign Q_N = IQN;/  assign #0.1 Q_N = IQN;/' liberty_cells.v > cells.v
if [ "$(grep -c 'assign #0.1 Q = IQ;' cells.v)" -eq 0 ]; then
  fail "no sequential cell output found in the Liberty models"
fi
for cell in $(awk '$1 ~ /^[A-Za-z_]/ && $1 !~ /^(input|output|inout|wire|reg|assign|module|endmodule)$/ && $3 ~ /^\(/ { print $1 }' "$netlist" | sort -u); do
  grep -q "^module $cell\b" cells.v "$root/tests/scan/clock_gate_model.v" "$model" || fail "no model for $cell"
done

# faulty SRAM model against the macro
# The model must have the macro's pins exactly, because Verilator only warns on a width that
# differs, and -Wno-lint hides that warning.
yosys -q -p "read_liberty -lib $lib/${sram}_typ_1p20V_25C.lib; write_verilog -blackboxes -noattr sram.v"
pins() {
  awk '$1 == "input" || $1 == "output" {
    width = ""
    for (i = 2; i < NF; i++) if ($i ~ /^\[/) width = $i
    name = $NF
    sub(/[,;]$/, "", name)
    print $1, width, name }' "$1" | sort
}
pins sram.v > macro_pins.txt
pins "$model" > model_pins.txt
[ -s macro_pins.txt ] || fail "no pins read from the $sram Liberty"
diff macro_pins.txt model_pins.txt > pins.diff || { cat pins.diff >&2; fail "the fault model's pins differ from $sram"; }
macros=$(grep -c "^ *$sram " "$netlist" || true)
echo "bist fault: $macros instances of $sram"
[ "$macros" -eq 15 ] || fail "$macros instances of $sram, expected 15"

verilator --binary --timing --timescale 1ns/1ps -j 4 -O1 --top-module jacksnipe_bist_fault_tb --Mdir obj -o bist_fault \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-LATCH -Wno-COMBDLY -Wno-MULTIDRIVEN \
  cells.v "$root/tests/scan/clock_gate_model.v" "$netlist" "${sources[@]}" \
  > verilator.log 2>&1 || { tail -20 verilator.log >&2; fail "no simulation model"; }

# runs
jobs_running=()
for index in "${!cases[@]}"; do
  read -r -a plusargs <<< "${cases[$index]}"
  timeout 1800 obj/bist_fault "${plusargs[@]}" > run$index.log 2>&1 &
  jobs_running+=($!)
done
for index in "${!cases[@]}"; do
  wait "${jobs_running[$index]}" || fail "run '${cases[$index]}' ended with status $?"
done

# The model picks its memory by the name in its instance path, which the flat netlist keeps in
# escaped names such as \spec_bank_a2.u_sram.u_macro, and it prints each memory that it makes
# faulty. The count is checked as well as the bench's verdict, because a name that matched no
# instance would leave every memory whole.
status=0
for index in "${!cases[@]}"; do
  log=run$index.log
  echo "run '${cases[$index]}'"
  grep "^stuck bit" $log || true
  grep "BENCH" $log || true
  expected=1
  [[ " ${cases[$index]} " == *" +fault_memory=all "* ]] && expected=15
  faulty=$(grep -c "^stuck bit" $log || true)
  if [ "$faulty" -ne "$expected" ]; then
    echo "bist fault: $faulty faulty memories in run '${cases[$index]}', expected $expected" >&2
    status=1
  fi
  if grep -q "BENCH FAIL\|%Error\|Assertion failed" $log || [ "$(grep -v '^- ' $log | tail -1)" != "BENCH PASS" ]; then
    echo "bist fault: run '${cases[$index]}' failed" >&2
    status=1
  fi
done
[ $status -eq 0 ] || fail "${#cases[@]} runs, not all passed"
echo "BIST FAULT PASS"
