include = ["signoff/hsc_eco.limits.toml", "signoff/hsc.limits.toml"]
design = "design.json"

# The ECO's build folder and its start, the routed base database
[vars]
eco_build = "build/hsc_eco"
eco_start = "build/hsc/final/hsc.odb"

[files]
synth = "build/hsc/synth/hsc.v"
odb = "$eco_build/final/hsc.odb"
gds = "$eco_build/final/hsc.gds"

[frozen]
start = "$eco_start"
keep = ["ports", "logic", "clock_tree", "outline", "pins", "pin_order"]
except = ["cpl_*"]
reason = "the ECO revision is a script on the routed base database that repairs port paths with data cells, so the ports, the logic up to sizes and buffers, the clock tree, the outline and every pin stay as in the base; the completion pins alone are excepted, since the ECO moves them to the north edge in the order of eco/completion_pins.txt"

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
sdc = ["eco/func.sdc"]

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
names = ["dsp_data[0]", "dsp_data[1]", "dsp_data[2]", "dsp_data[3]", "dsp_data[4]", "dsp_data[5]", "dsp_data[6]", "dsp_data[7]", "dsp_data[8]", "dsp_data[9]", "dsp_data[10]", "dsp_data[11]", "dsp_data[12]", "dsp_data[13]", "dsp_data[14]", "dsp_data[15]", "dsp_data[16]", "dsp_data[17]", "dsp_data[18]", "dsp_data[19]", "dsp_data[20]", "dsp_data[21]", "dsp_data[22]", "dsp_data[23]", "dsp_data[24]", "dsp_data[25]", "dsp_data[26]"]
reason = "the dispatch message's spare bits [26:0], driven zero as the interface specifies"

[[allow]]
what = "unread_input"
names = ["cpl_data[0]", "cpl_data[1]", "cpl_data[2]", "cpl_data[3]", "cpl_data[4]", "cpl_data[5]", "cpl_data[6]", "cpl_data[7]", "cpl_data[8]", "cpl_data[79]"]
reason = "the completion's spare bits [8:0] are ignored as the interface specifies; bit 79 only tells the kinds 2 and 3, which are not sent"
