include = "signoff/txp.limits.toml"
design = "designs/txp_eco2.json"

# Release 2.1: CONTROL bit 1 (add_disable) and ID 0x54585003 as a metal-only ECO on release 2.0's final database,
# with spare cells alone. The RTL and testbench are the patched copies that make writes under build/eco2/src, and
# files.synth is the patched RTL synthesized with release 2.0's script.
[vars]
odb = "build/eco2/txp/final.odb"
gds = "build/eco2/txp/final.gds"

[files]
synth = "build/eco2/txp/synth.v"
odb = "$odb"
gds = "$gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/txp_scan_off.sdc", "constraints/txp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txp_shift.sdc"]

# MACROS
# Run-time copies from flow/kit.tcl: the LEFs carry an antenna gate area on every input, and the Liberty files
# lack the 0.04 ns transition limit on the address and mask pins.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { typical = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { typical = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "The SRAM view is characterised only up to 0.04 ns of input slew, which no driven net meets. Its tables are flat over that range, so the pins are held to the SDC's data slew limit instead."

# STRUCTURE
[[allow]]
what = "latch"
names = ["*g_latch*u_latch"]
reason = "These are the SRAM read latches. The macro drives dout1 only while clk1 is low, so a latch open while ring_clk is high holds the word for the capture register."

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches where a scan chain passes between the apb_clk and ring_clk flops. Each is open while its launching flop's clock is low, so the next flop samples the shifted bit half a cycle late and shift holds across the two trees."

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "Every register is a 32-bit word, so the slave ignores the two low bits of the APB byte address."

# CROSSINGS
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n", "apb_rst_n"]
reason = "The reset ports are asserted asynchronously and released through a two-stage synchronizer in their own domain."

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["ring_rst_n", "apb_rst_n"]
reason = "Scan mode bypasses the reset synchronizers so that the ports reach every flop. The tester holds both resets inactive through shift."

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_toggle_reg", "u_apb.ack_toggle_reg"]
reason = "The APB request and acknowledge toggles each pass a two-flop synchronizer and are detected two stages later."

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.apb_ready_reg", "u_apb.ring_ready_reg"]
reason = "The ready flag of each half passes a two-flop synchronizer into the other half, where it clears the handshake."

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_write_reg", "u_apb.held_addr*", "u_apb.held_wdata*"]
reason = "The held request is stable from the request toggle until the acknowledge. The ring half loads it through a clock gate that the synchronized toggle enables."

[[crossing]]
scheme = "qualified"
from = ["u_regs.rsp_rdata*", "u_regs.rsp_error_reg"]
reason = "The holding register is stable from the acknowledge toggle until the next request. The APB half loads it when the synchronized acknowledge arrives."

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops, chains and lockup latches are added in the layout flow. Functional operation holds both scan controls low."

# POWER
# The chip feeds each met5 strap only where it enters the block, so every strap is fed at its west and east
# ends, 15 um in from the die edge. The straps alternate VDD and VSS 90 um apart from 45 um above the lower
# edge. The points are those that `make power-sources` writes for the 3,159.74 x 1,974.72 um die of the outline
# frozen at RTL freeze.
[power]
mode = "func"
sources.VDD = [
    ["met5", 15.00, 45.0], ["met5", 3144.74, 45.0], ["met5", 15.00, 225.0], ["met5", 3144.74, 225.0],
    ["met5", 15.00, 405.0], ["met5", 3144.74, 405.0], ["met5", 15.00, 585.0], ["met5", 3144.74, 585.0],
    ["met5", 15.00, 765.0], ["met5", 3144.74, 765.0], ["met5", 15.00, 945.0], ["met5", 3144.74, 945.0],
    ["met5", 15.00, 1125.0], ["met5", 3144.74, 1125.0], ["met5", 15.00, 1305.0], ["met5", 3144.74, 1305.0],
    ["met5", 15.00, 1485.0], ["met5", 3144.74, 1485.0], ["met5", 15.00, 1665.0], ["met5", 3144.74, 1665.0],
    ["met5", 15.00, 1845.0], ["met5", 3144.74, 1845.0],
]
sources.VSS = [
    ["met5", 15.00, 135.0], ["met5", 3144.74, 135.0], ["met5", 15.00, 315.0], ["met5", 3144.74, 315.0],
    ["met5", 15.00, 495.0], ["met5", 3144.74, 495.0], ["met5", 15.00, 675.0], ["met5", 3144.74, 675.0],
    ["met5", 15.00, 855.0], ["met5", 3144.74, 855.0], ["met5", 15.00, 1035.0], ["met5", 3144.74, 1035.0],
    ["met5", 15.00, 1215.0], ["met5", 3144.74, 1215.0], ["met5", 15.00, 1395.0], ["met5", 3144.74, 1395.0],
    ["met5", 15.00, 1575.0], ["met5", 3144.74, 1575.0], ["met5", 15.00, 1755.0], ["met5", 3144.74, 1755.0],
    ["met5", 15.00, 1935.0], ["met5", 3144.74, 1935.0],
]

# CLOCK POWER
# The clock tree of release 2.1 is held to release 2.0's bound, 20.5 mW on the workload run. The ECO adds one sink.
# Total power is recorded without a bound, since the workload's activity moves it by more than the tree's share.
[[goal]]
figure = "clock_power_mw"
max = 20.5

[[goal]]
figure = "power_mw"

# FROZEN LAYOUT
# Release 2.0's final database is the start. base_layers holds every cell to the same master in the same place, names
# aside, so it is the proof that the change is metal-only. The met5 power straps and the via4 cuts under them are
# not touched. Sign-off counts cells by name, so each used spare reads as one cell removed and one added.
[frozen]
start = "build/txp/final.odb"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline"]
layers = ["met5", "via4"]
except = [
    "spare_12_buffer", "spare_14_buffer", "spare_16_mux2", "spare_16_or2", "spare_25_or2",
    "spare_34_and2", "spare_34_buffer", "spare_34_flop_0", "spare_34_mux2", "spare_34_or2",
]
reason = "The spare cells that the ECO uses, under their names in release 2.0. Each one is renamed to its function (flow/eco2.tcl, edit list eco/eco2_edits.txt), so it reads as removed under this name and added under the new one."

[[goal]]
figure = "cells_added"
min = 10
max = 10

[[goal]]
figure = "cells_removed"
min = 10
max = 10

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
