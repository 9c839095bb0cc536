# hsc_1g with the error overflow flag, a metal-only change on the spare
# cells of hsc_1g's final database, built by eco/fix.mk in build/hsc_1g_fix
include = "signoff/hsc_1g.limits.toml"
design = "designs/hsc_1g_fix.json"

# The change's build folder and its start, the released final database
[vars]
fix_build = "build/hsc_1g_fix"
fix_start = "build/hsc_1g/final/hsc.odb"

[files]
synth = "build/hsc_1g_fix/synth/hsc.v"
odb = "$fix_build/final/hsc.odb"
gds = "$fix_build/final/hsc.gds"

[frozen]
start = "$fix_start"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "the change connects spare cells that stand in the released layout, so every cell, the fill, the clock tree, the ports, pins, pin order and outline stay as released; it routes only the nets that it touches, on the signal layers M1 to M7 (run f1 of hsc_fix used all seven), so the supply layers M8 and M9 and their vias V7 and V8 stay as released"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/hsc_1g/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, released through the two-flop synchronizer"

[[allow]]
what = "constant_output"
names = ["dsp_data[0]", "dsp_data[1]", "dsp_data[2]", "dsp_data[3]", "dsp_data[4]", "dsp_data[5]", "dsp_data[6]", "dsp_data[7]", "dsp_data[8]", "dsp_data[9]", "dsp_data[10]", "dsp_data[11]", "dsp_data[12]", "dsp_data[13]", "dsp_data[14]", "dsp_data[15]", "dsp_data[16]", "dsp_data[17]", "dsp_data[18]", "dsp_data[19]", "dsp_data[20]", "dsp_data[21]", "dsp_data[22]", "dsp_data[23]", "dsp_data[24]", "dsp_data[25]"]
reason = "the dispatch message's spare bits [25:0], driven zero as the interface specifies; bit 26 carries the error overflow flag"

[[allow]]
what = "unread_input"
names = ["cpl_data[0]", "cpl_data[1]", "cpl_data[2]", "cpl_data[3]", "cpl_data[4]", "cpl_data[5]", "cpl_data[6]", "cpl_data[7]", "cpl_data[8]", "cpl_data[79]"]
reason = "the completion's spare bits [8:0] are ignored as the interface specifies; bit 79 only tells the kinds 2 and 3, which are not sent"
