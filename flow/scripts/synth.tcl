# Synthesis

yosys -import

set out_dir $::env(BUILD_DIR)
set report_dir $::env(REPORT_DIR)
set lib_cache $out_dir/lib
file mkdir $lib_cache

# Unpack the slow corner
# ABC reads only plain Liberty, so the kit's gzipped files are expanded into the build folder.
set slow_libs {}
foreach lib $::env(SLOW_LIBS) {
  set plain $lib_cache/[file rootname [file tail $lib]]
  if {[file extension $lib] ne ".gz"} {
    set plain $lib_cache/[file tail $lib]
  }
  if {![file exists $plain]} {
    exec gzip -dcf $lib > $plain
  }
  lappend slow_libs $plain
}
set dff_lib $lib_cache/[file tail $::env(DFF_LIB)]

set lib_args {}
foreach lib $slow_libs {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use_args -dont_use $pattern
}

# Read cells and macros as black boxes
foreach lib [concat $slow_libs $::env(MACRO_LIBS)] {
  read_liberty -lib -overwrite $lib
}

# Read the design in design.json order
# Every RAM is a macro, so arrays are never inferred as memories. Assertions are
# for simulation only.
set slang_args [list --top $::env(TOP) --keep-hierarchy --no-implicit-memories --ignore-assertions -D SYNTHESIS --threads $::env(THREADS)]
foreach macro $::env(MACROS) {
  lappend slang_args --blackboxed-module $macro
}
read_slang {*}$slang_args {*}$::env(DESIGN_FILES)
setattr -unset init
hierarchy -check -top $::env(TOP)

# Keep every module
# The units and wrappers stay separate so that reports, placement scripts and SDC
# can name them. Derived parameter modules keep the name of their source module.
foreach module [tee -q -s result.string select -list-mod =A:src] {
  setattr -mod -set keep_hierarchy 1 $module
}

# Run generic synthesis
synth -top $::env(TOP) -noabc -extra-map $::env(KOGGE_STONE)
opt -purge

# Name registers after their outputs
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Map flops
# Every flop goes to a DFFHQN size with an SDFH twin, so scan can swap it in place.
dfflibmap -liberty $dff_lib {*}$dont_use_args
opt
setundef -zero

# Map logic for delay at the slow corner
set constraint_file $out_dir/abc.constr
set fh [open $constraint_file w]
puts $fh "set_driving_cell $::env(ABC_DRIVER)"
puts $fh "set_load $::env(ABC_LOAD_FF)"
close $fh
abc -D $::env(CLOCK_PERIOD_PS) -constr $constraint_file {*}$lib_args {*}$dont_use_args

# Clean up
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$::env(PRIMARY_TAG) H -locell TIELOx1_ASAP7_75t_$::env(PRIMARY_TAG) L
insbuf -buf BUFx2_ASAP7_75t_$::env(PRIMARY_TAG) A Y

# Report
tee -o $report_dir/synth_check.txt check -mapped -assert
tee -o $report_dir/synth_stat.txt stat -top $::env(TOP) {*}$lib_args {*}[concat {*}[lmap lib $::env(MACRO_LIBS) {list -liberty $lib}]]

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
