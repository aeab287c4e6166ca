# Izar-DSP synthesis, flat, for the slow corner
yosys -import

set out $::env(BUILD_DIR)
set design $::env(DESIGN)
set slow_libs $::env(SLOW_LIBS)

# Cells and macros as black boxes
foreach lib $slow_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL
read_slang --top $design --ignore-assertions -D SYNTHESIS {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# Coarse and fine synthesis, flattened
synth -flatten -booth -run :fine -extra-map $::env(ADDER_MAP)
synth -top $design -run fine:check -booth -extra-map $::env(ADDER_MAP)
chformal -remove
delete t:\$print
opt -purge

# Clock gates on shared enables
# The inserted gates get no test enable from the pass, so their SCE pins are tied to scan_en
# here, as the RTL's own gates are.
set gate_cell $::env(CLOCK_GATE_CELL)
set rtl_gates [tee -q -s result.string select -list t:$gate_cell]
clockgate -pos $gate_cell GATE:CLK:GCLK -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
foreach gate [tee -q -s result.string select -list t:$gate_cell] {
  if {[lsearch -exact $rtl_gates $gate] < 0} {
    connect -port [lindex [split $gate /] end] SCE scan_en
  }
}

# Register names survive mapping
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Flops, then logic
set dont_use {}
foreach cell $::env(DONT_USE) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty [lindex $slow_libs 0] {*}$dont_use
opt

setundef -zero
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER)"
puts $file "set_load $::env(ABC_LOAD_FF)"
close $file
set lib_args {}
foreach lib $slow_libs {
  lappend lib_args -liberty $lib
}
abc -script $::env(ABC_SCRIPT) {*}$lib_args {*}$dont_use -constr $constraints -D $::env(ABC_PERIOD_PS)

# Clean-up and ties
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)
insbuf -buf {*}$::env(MIN_BUFFER)
check -assert -mapped

# Reports
proc count {selection} {
  return [lindex [tee -q -s result.string select -count {*}$selection] 0]
}

tee -o $out/reports/synth_check.txt check
tee -o $out/reports/synth_stat.txt stat {*}$lib_args
set all [count t:*]
set buffers [count t:sg13g2_buf_*]
set ties [count t:sg13g2_tie*]
set macros [count t:RM_*]
set file [open $out/synth_stat.txt w]
puts $file "cells $all"
puts $file "buffers $buffers"
puts $file "ties $ties"
puts $file "macros $macros"
puts $file "logic_cells [expr {$all - $buffers - $ties - $macros}]"
puts $file "flops [count {t:*dfr* t:*sdf*}]"
puts $file "clock_gates [count t:$gate_cell]"
close $file

write_verilog -noexpr -nohex -nodec $out/1_synth.v
