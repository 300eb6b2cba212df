include = ["signoff/jacksnipe.limits.toml", "signoff/jacksnipe.common.toml"]
design = "build/rev2/design.json"
patience = 4

[files]
synth = "build/jacksnipe/results/ihp-sg13g2/jacksnipe/rev2/1_2_yosys.v"
odb = "build/jacksnipe/results/ihp-sg13g2/jacksnipe/rev2/6_final.odb"
gds = "build/jacksnipe/results/ihp-sg13g2/jacksnipe/rev2/6_final.gds"

# memory BIST with a faulty SRAM model, which stands for the kit's in this bench
[[extra_bench]]
top = "jacksnipe_bist_fault_tb"
files = ["build/rev2/tb/jtag_driver.sv", "build/rev2/tb/jacksnipe_bist_fault_tb.sv", "tests/cases/sram_64x64_stuck_bit.v"]
plusargs = ["+fault_memory=all +fault_address=5 +fault_bit=9 +fault_value=1",
            "+fault_memory=spec_bank_a2 +fault_address=37 +fault_bit=5 +fault_value=0"]

# Revision 2 is an ECO on release 1.0's final layout. Its own cells (rev2*: the copied cones and the
# repair of the changed nets; the two new flip-flops) join the placement and the clock tree, the old
# cones of the three changed registers are removed, and fill cells are placed again around the new
# cells.
[frozen]
start = "build/jacksnipe/results/ihp-sg13g2/jacksnipe/eco2/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["rev2*", "u_input.clipped*", "u_config.input_clipped_flag*", "FILLER_*"]
reason = "revision 2's edit: the input clip flag, STATUS bit 3 in the ring read data and IDCODE bits 28 and 29"

# ECO budget (runs/rev2.rst)
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
