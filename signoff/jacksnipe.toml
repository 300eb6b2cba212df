include = ["signoff/jacksnipe.limits.toml", "signoff/jacksnipe.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/jacksnipe/results/ihp-sg13g2/jacksnipe/base/1_2_yosys.v"
odb = "build/jacksnipe/results/ihp-sg13g2/jacksnipe/eco3/6_final.odb"
gds = "build/jacksnipe/results/ihp-sg13g2/jacksnipe/eco3/6_final.gds"

# memory BIST with a faulty SRAM model, which stands for the kit's in this bench
[[extra_bench]]
top = "jacksnipe_bist_fault_tb"
files = ["tb/jtag_driver.sv", "tb/jacksnipe_bist_fault_tb.sv", "tests/cases/sram_64x64_stuck_bit.v"]
plusargs = ["+fault_memory=all +fault_address=5 +fault_bit=9 +fault_value=1",
            "+fault_memory=spec_bank_a2 +fault_address=37 +fault_bit=5 +fault_value=0"]

