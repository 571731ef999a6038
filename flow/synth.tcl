yosys -import

set top $::env(DESIGN)
set result $::env(RESULT)
set reports $::env(REPORTS)

set dont_use {}
foreach cell $::env(DONT_USE) {
  lappend dont_use -dont_use $cell
}
set liberty {}
foreach lib $::env(SYNTH_LIBS) {
  lappend liberty -liberty $lib
}

# READ
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -lib $lib
}
read_slang -D SYNTHESIS --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top

# GENERIC SYNTHESIS
# Booth multipliers and Kogge-Stone carry trees, because the kit's adder
# cells gave slower multipliers than plain gates at this clock.
synth -top $top -flatten -booth -noabc -extra-map +/choices/kogge-stone.v
opt_clean -purge

# READABLE REGISTER NAMES
splitnets
yosys rename -wire t:*DFF*
opt -purge

# FLOPS
dfflibmap -liberty $::env(FLOP_LIB) {*}$dont_use
opt
select -assert-none t:\$_*DFF* t:\$_*LATCH* t:\$_SR*
select -assert-none t:DFF*_ASAP7_75t_* t:DFFHQN*_ASAP7_75t_* %d

# LOGIC
set constr [open $result/abc.constr w]
puts $constr "set_driving_cell $::env(ABC_DRIVER)"
puts $constr "set_load $::env(ABC_LOAD_FF)"
close $constr
setundef -zero
abc -D $::env(SYNTH_DELAY_PS) -constr $result/abc.constr {*}$liberty {*}$dont_use
splitnets
opt_clean -purge

# TIES AND FEEDTHROUGHS
hilomap -singleton -hicell {*}$::env(TIEHI) -locell {*}$::env(TIELO)
insbuf -buf {*}$::env(FEED_BUFFER)
# The order in which insbuf walks the feedthroughs differs between runs, so
# the buffers are named after the nets they drive, which gives the same
# netlist text on every run.
yosys rename -wire -suffix _feed c:\$auto\$insbuf*
check -assert -mapped

# REPORTS AND NETLIST
tee -o $reports/synth_stat.rpt stat {*}$liberty {*}[concat {*}[lmap lib $::env(MACRO_LIBS) {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec $result/1_synth.v.tmp
file rename -force $result/1_synth.v.tmp $result/1_synth.v
