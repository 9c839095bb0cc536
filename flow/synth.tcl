# Synthesis of hsc
yosys -import
source [file join [file dirname [info script]] config.tcl]

set out $build/synth
set reports $build/reports/synth
file mkdir $out $reports $build/lib

# Unpack the slow Liberty for ABC
set libs {}
foreach lib [cell_libs $synth_corner] {
    set plain $build/lib/[file rootname [file tail $lib]]
    if {[file extension $lib] eq ".gz"} {
        if {![file exists $plain]} { exec gzip -dc $lib > $plain }
        lappend libs $plain
    } else {
        lappend libs $lib
    }
}
set dff_lib [lsearch -inline -glob $libs *SEQ_[dict get $flavor_names [lindex $flavors 0]]_*]

set dont_use {}
foreach pattern $synth_dont_use { lappend dont_use -dont_use $pattern }

# Read cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$libs
read_liberty -overwrite -setattr liberty_cell -lib {*}$macro_libs

# Read the RTL
set sources [split [string trim $::env(RTL_FILES)]]
read_slang -D SYNTHESIS --no-implicit-memories --ignore-assertions --top $design {*}$sources
hierarchy -check -top $design

# Elaborate and optimize
synth -top $design -flatten -noabc
opt_clean -purge

# Name flops after their outputs
splitnets
yosys rename -wire t:*DFF*

# Map flops
dfflibmap -liberty $dff_lib {*}$dont_use
opt

# Map logic for delay
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle
set script "+strash;dch;map,-D,$clock_period_ps,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"
set lib_args {}
foreach lib $libs { lappend lib_args -liberty $lib }
abc -script $script -constr $constraints {*}$lib_args {*}$dont_use

# Tidy the netlist
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$min_buffer
check -assert -mapped

# Report cells and area
tee -o $reports/stat.txt stat {*}$lib_args
set all_cells [tee -q -s result.string select -count t:*]
set logic_cells [tee -q -s result.string select -count t:* t:BUF* %d t:TIEHI* %d t:TIELO* %d t:fake* %d]
set slvt_cells [tee -q -s result.string select -count t:*_ASAP7_75t_SL]
set flops [tee -q -s result.string select -count t:DFF* t:SDF*]
set handle [open $reports/cells.txt w]
foreach {name value} [list cells $all_cells logic_cells $logic_cells flops $flops slvt_cells $slvt_cells] {
    puts $handle "$name [regsub -all {\D} $value {}]"
}
close $handle

write_verilog -noattr -noexpr -nohex -nodec $out/$design.v
