include = "signoff/txp.limits.toml"
design = "designs/txp_eco1.json"

# Release 1.2: the CONTROL register as an ECO on release 1.1's routed database. The RTL and testbench are the
# patched copies that make writes under build/eco1/src.
[vars]
odb = "build/eco1/txp/final.odb"
gds = "build/eco1/txp/final.gds"

[files]
synth = "build/eco1/txp/synth.v"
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

# FROZEN LAYOUT
# Release 1.1's final database is the start. Fill is removed and put back around the new cells; the comparison
# flagged no fill cell in a trial of the stage, so fill needs no exception.
[frozen]
start = "build/txp/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
    "_39367_", "_39368_", "_39369_", "_39370_", "_39371_", "_39372_", "_39373_", "_55737_", "_55738_", "_55739_",
    "_55740_", "_55741_", "_55742_", "_55743_", "_55744_", "_55745_", "_55746_", "_55747_", "_55748_", "_55749_",
    "_55750_", "_55751_", "_55752_", "_55753_", "_55754_", "_55755_", "_55756_", "_55757_", "_55758_", "_55759_",
    "_55760_", "_55761_", "_55762_", "_55763_", "_55764_", "_55765_", "_55766_", "_55767_", "_55768_", "_55769_",
    "_55770_", "_55771_", "_55772_", "_55773_", "_55774_", "_55775_", "_55776_", "_55777_", "_55778_", "_55779_",
    "_55780_", "_55781_", "_55782_", "_55783_", "_55784_", "_55785_", "_55786_", "_55787_", "_55788_", "_55789_",
    "_55790_", "_55791_", "_55792_", "_55793_", "_55794_", "_55796_", "_55797_", "_55798_", "_55799_", "_55800_",
    "_55801_", "_55802_", "_55803_", "_55805_", "_55806_", "_55807_", "_55808_", "_55809_", "_55810_", "_55811_",
    "_55813_", "_55814_", "_55815_", "_55817_", "_55819_", "_55820_", "_55821_", "_55823_", "_55824_", "_55825_",
    "_55826_", "_55827_", "_55828_", "_55829_", "_55830_", "_55831_", "_55832_", "_55833_", "_55835_", "_55836_",
    "_55837_", "_55838_", "_55839_", "_55840_", "_55841_", "_55842_", "_55843_", "_55844_", "_55845_", "_55846_",
    "_55847_", "_55848_", "_55849_", "_55850_", "_55851_", "_56351_", "_56352_", "_56353_", "load_slew13365",
    "place11945", "place11946", "place7209", "place7248", "place7679", "place7815", "place7893", "place7960",
]
reason = "The ECO removes the 127 cells that the change leaves without a load, as flow/eco1.tcl lists them under cells removed in build/eco1/txp/eco1.rpt. Each lies in the old fan-in cones of the five changed register inputs."

[[goal]]
figure = "cells_moved"
max = 0

# Bounds from the full fan-in cones of the changed register inputs (release note, section Cells): the new netlist's
# cones hold 291 gates and 2 registers on 392 nets, and release 1.1's database holds 271 cells in the old ones.
[[goal]]
figure = "cells_added"
max = 1469

[[goal]]
figure = "cells_removed"
max = 271

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"
