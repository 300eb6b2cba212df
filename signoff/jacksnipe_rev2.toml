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

# Revision 2 is an ECO on release 1.0's final layout. The two new flip-flops join the clock tree, and
# the old cones of the three changed registers (ring read data bit 3, IDCODE bits 28 and 29) are
# removed, as the ECO stage's record lists them (runs/rev2.rst).
[frozen]
start = "build/jacksnipe/results/ihp-sg13g2/jacksnipe/eco2/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_input.clipped*", "u_config.input_clipped_flag*",
          "_074430_", "_074433_", "_074435_", "_074436_", "_074437_", "_074446_", "_074447_",
          "_074448_", "_074450_", "_074451_", "_074452_", "_074453_", "_074454_", "_074456_",
          "_074457_", "_074460_", "_074461_", "_074462_", "_074463_", "_074464_", "_074466_",
          "_074467_", "_074468_", "_074469_", "_074470_", "_074471_", "_074472_", "_074473_",
          "_074476_", "_074477_", "_074478_", "_074479_", "_074480_", "_074481_", "_074483_",
          "_074486_", "_074487_", "_074488_", "_074489_", "_074490_", "_074492_", "_074493_",
          "_074494_", "_074495_", "_074496_", "_074497_", "_074498_", "_074499_", "_074500_",
          "_075959_", "_075960_", "_075961_", "_075962_", "_075964_", "_075967_", "_075968_",
          "place30019", "wire33088", "wire33089", "wire33771", "wire34046"]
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

[[goal]]
figure = "cells_removed"
max = 61

[[goal]]
figure = "nets_rerouted"
max = 654
