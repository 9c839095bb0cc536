# The 1.0 GHz speed grade: the base revision's RTL, floorplan and scan at a
# 1.000 ns clock, built by flow/hsc_1g/grade.mk in build/hsc_1g
include = "signoff/hsc_1g.limits.toml"
design = "designs/hsc_1g.json"

[files]
synth = "build/hsc_1g/synth/hsc.v"
odb = "build/hsc_1g/final/hsc.odb"
gds = "build/hsc_1g/final/hsc.gds"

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
names = ["dsp_data[0]", "dsp_data[1]", "dsp_data[2]", "dsp_data[3]", "dsp_data[4]", "dsp_data[5]", "dsp_data[6]", "dsp_data[7]", "dsp_data[8]", "dsp_data[9]", "dsp_data[10]", "dsp_data[11]", "dsp_data[12]", "dsp_data[13]", "dsp_data[14]", "dsp_data[15]", "dsp_data[16]", "dsp_data[17]", "dsp_data[18]", "dsp_data[19]", "dsp_data[20]", "dsp_data[21]", "dsp_data[22]", "dsp_data[23]", "dsp_data[24]", "dsp_data[25]", "dsp_data[26]"]
reason = "the dispatch message's spare bits [26:0], driven zero as the interface specifies"

[[allow]]
what = "unread_input"
names = ["cpl_data[0]", "cpl_data[1]", "cpl_data[2]", "cpl_data[3]", "cpl_data[4]", "cpl_data[5]", "cpl_data[6]", "cpl_data[7]", "cpl_data[8]", "cpl_data[79]"]
reason = "the completion's spare bits [8:0] are ignored as the interface specifies; bit 79 only tells the kinds 2 and 3, which are not sent"
