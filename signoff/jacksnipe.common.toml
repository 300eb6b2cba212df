[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# modes
[[mode]]
name = "func"
sdc = ["constraints/clocks.sdc", "constraints/func.sdc", "constraints/interface.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/test_clocks.sdc", "constraints/shift.sdc", "constraints/interface.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/test_clocks.sdc", "constraints/capture.sdc", "constraints/interface.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/clocks.sdc", "constraints/mbist.sdc", "constraints/interface.sdc"]

# drive and load of every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# jtag_tdo has the budget of the other TAP ports
[[timing.port]]
name = "jtag_tdo"
output_ns = [0.0, 18.0]

# functional ports keep their budgets in the scan modes
[[timing.port]]
name = "in_*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.8]

[[timing.port]]
name = "out_*"
modes = ["shift", "capture"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "ring_in_*"
modes = ["shift", "capture"]
input_ns = [0.0, 22.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift", "capture"]
output_ns = [0.0, 22.0]

# scan ports in the functional modes, where the chains are idle: 45% of the core period each way
[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.125]

[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
output_ns = [0.0, 3.125]

[[timing.macro_pin]]
name = ["*.u_macro/A_DOUT*"]
reason = "the SRAM Liberty gives A_DOUT a maximum capacitance of 6.4e-14 pF, a unit slip against its own load tables that end at 0.064 pF; the SDC sets 0.064 pF"

# scan is inserted by the flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flip-flops after floorplan and the chains are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches where a scan chain passes from one clock domain to another"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_bist_crossing.acknowledge", "u_bist_crossing.request_toggle", "u_mbist.done", "u_ring_crossing.acknowledge", "u_ring_crossing.request_toggle"]
reason = "request and acknowledge toggles of the ring and BIST handshakes, and the BIST done flag, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_crossing.destination_data"]
reason = "command, address and data of a ring access, held in the ring domain until the synchronized request toggle selects them"

[[crossing]]
scheme = "qualified"
from = ["u_ring_crossing.source_response"]
reason = "read data and status of a ring access, held in the core until the synchronized acknowledge toggle selects them"

[[crossing]]
scheme = "qualified"
from = ["*.fail", "*.first_address"]
to = ["u_tap.data_shift"]
reason = "BIST results, static from the end of a run until the next start, which a core reset does not clear; the TAP captures them only while the synchronized done flag is set and no start is in flight"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "each domain reset is released through its own reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["jtag_trst_n"]
to = ["u_tap_reset.u_sync.capture", "u_tap_reset.u_sync.q"]
reason = "the TAP data registers that take part in a crossing are released through a reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.u_sync.q", "u_ring_reset.u_sync.q", "u_tap_reset.u_sync.q"]
reason = "a synchronized reset reaches another domain only through a far-reset synchronizer there, which catches the assertion and passes it on at an edge of that domain's clock, so each crossing is reset as a pair and no transfer is cut short"

[[crossing]]
scheme = "reset"
from = ["u_bist_crossing.u_destination_reset.u_sync.q", "u_ring_crossing.u_destination_reset.u_sync.q"]
reason = "the TAP's and the ring's view of the core reset, taken into the core by a two-stage synchronizer without reset, which holds the core's side of the crossing in reset until the far side has cleared its own"

[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
to = ["u_tap.instruction", "u_tap.instruction_shift", "u_tap.jtag_tdo", "u_tap.state"]
reason = "IEEE 1149.1 resets the TAP controller and instruction register directly; TMS is high at release, which holds Test-Logic-Reset for the first edge"

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["rst_n", "ring_rst_n", "jtag_trst_n", "u_ring_crossing.destination_data"]
reason = "in scan mode every reset comes from its port and changes only between capture pulses, and a capture cycle pulses one domain only"

# The chip taps each rail at five points along the length, x = (2k+1)L/10; each source is the centre
# of the rail's TopMetal1 pin nearest to a tap, at the middle of the core (scripts/supply_taps.tcl).
[power]
sources.VDD = [["TopMetal1", 487.68, 459.27], ["TopMetal1", 1387.68, 459.27], ["TopMetal1", 2287.68, 459.27], ["TopMetal1", 3187.68, 459.27], ["TopMetal1", 4177.68, 459.27]]
sources.VSS = [["TopMetal1", 477.68, 459.27], ["TopMetal1", 1377.68, 459.27], ["TopMetal1", 2277.68, 459.27], ["TopMetal1", 3177.68, 459.27], ["TopMetal1", 4167.68, 459.27]]

# The kit's extra rule decks (wells, latch-up and the rest) are left out, as the sign-off tool's
# release scope does for a design of over 10,000 cells; the tool prints this on every run. On run
# fp10 the latch-up deck alone ran over 4 h on one thread (runs/fp10.rst).
[decks]
extra_rules = false
