yosys -import

set top $::env(DESIGN)
set out $::env(OUT)
file mkdir $out/reports

# cell views
foreach lib $::env(SYNTH_LIBS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# design
set slang_args [list -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $top]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(SYNTH_FILES)
setattr -unset init
hierarchy -check -top $top

# generic synthesis
synth -flatten -top $top -run :fine
synth -top $top -run fine:check -noabc
chformal -remove
delete {t:$print}
opt -purge

# registers keep the names of their rtl signals
yosys rename -wire {t:$_*DFF*}

# flops without DFFHQx4, which has no scan equivalent
set dont_use {}
foreach cell $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $cell
}
set seq_lib [lsearch -inline -glob $::env(SYNTH_LIBS) *SEQ*]
dfflibmap -liberty $seq_lib {*}$dont_use
opt
setundef -zero

# mapping
set libs {}
foreach lib $::env(SYNTH_LIBS) {
  lappend libs -liberty $lib
}
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraints "set_load 3.898"
close $constraints
abc -script $::env(SYNTH_ABC_SCRIPT) {*}$libs {*}$dont_use -constr $out/abc.constr -D $::env(SYNTH_CLOCK_PS)
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
insbuf -buf BUFx2_ASAP7_75t_R A Y

# The partitions' parameters stay at their defaults, and the netlist reader in
# OpenROAD takes no parameter list on an instance, so the overrides are dropped.
foreach module $::env(SYNTH_BLACKBOXES) {
  foreach parameter $::env(SYNTH_BLACKBOX_PARAMETERS) {
    setparam -unset $parameter t:$module
  }
}

# checks and reports
tee -o $out/reports/synth_check.txt check -mapped
tee -o $out/reports/synth_stat.txt stat {*}$libs
check -assert -mapped
write_verilog -noexpr -nohex -nodec $out/1_synth.v
