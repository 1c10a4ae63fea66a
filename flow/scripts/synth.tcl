# Synthesis
yosys -import

source flow/settings/platform.tcl
foreach settings $::env(FLOW_SETTINGS) {
  source $settings
}
set out $::env(FLOW_OUT)
file mkdir $out/reports

# Read cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$ss_libs {*}$macro_libs

# Read the RTL; a hardened level below stays a black box
set slang_args [list --top $design --keep-hierarchy --ignore-assertions]
foreach name $synth_blackboxes {
  lappend slang_args --blackboxed-module $name
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# Black box instances carry no parameters into the netlist, since the
# hardened level has none
foreach name $synth_blackboxes {
  set cells_text [tee -q -s result.string dump $design/t:$name]
  foreach parameter [lsort -unique [regexp -all -inline {parameter \\(\S+)} $cells_text]] {
    if {![string match "parameter*" $parameter]} {
      setparam -unset $parameter $design/t:$name
    }
  }
}

# Keep each unit below the level as a module, so that its cells keep its name
foreach unit [tee -q -s result.string select -list-mod $design/c:* %M] {
  if {$unit ni $synth_blackboxes} {
    setattr -mod -set keep_hierarchy 1 $unit
  }
}

# Elaborate and flatten inside the units. State registers stay as written,
# since FSM extraction grows exponentially with a wide encoder's inputs
hierarchy -check -top $design
yosys proc
check
flatten

# Drop the logic behind unit outputs that the level leaves open
opt_hier
opt_clean

# Optimize generic logic, keeping don't-care values and every register out of
# the memories' read ports. A register with no reset is then never merged with
# a twin, tied to its constant input or copied, so each flop holds the function
# of the RTL register whose name it carries, as the proof against the RTL needs
opt_expr -keepdc
opt_clean
check
opt -nodffe -nosdff -keepdc
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap -nordff
opt_clean

# Map to generic gates
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -fast -keepdc
hierarchy -check
check
chformal -remove
delete t:\$print
renames -wire
opt -purge -keepdc

# Map flops to the first flavour, leaving out cells with no scan twin
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty [lindex $ss_seq_libs 0] {*}$dont_use_args
opt -keepdc
setundef -zero

# Map logic for delay; adders stay in generic gates, and SLVT is left to
# timing repair so that its share stays small
set constraint_file $out/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $buffer_cell"
puts $handle "set_load 3.898"
close $handle
set lib_args {}
foreach lib $ss_libs {
  if {[regexp {_([A-Z]+)VT_} $lib -> tag] && $tag in $synth_flavours} {
    lappend lib_args -liberty $lib
  }
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
  -constr $constraint_file -D $synth_clock_period

# Tidy the netlist for OpenROAD
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf $buffer_cell A Y
tee -o $out/reports/synth_check.txt check
check -assert -mapped
set stat_args {}
foreach lib [concat $ss_libs $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -o $out/reports/synth_stat.txt stat -top $design {*}$stat_args

# Write the netlist and the cell list for the unit report
write_verilog -noexpr -nohex -nodec -noattr $out/1_synth.v
write_json $out/1_synth.json
