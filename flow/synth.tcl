yosys -import

source flow/kit.tcl
source $::env(FLOW_SETTINGS)
set results $::env(FLOW_RESULTS)

# cells and SRAMs as black boxes
set libs [kit_libs $synth_corner $synth_vts]
foreach lib [concat $libs $kit_macro_libs] {
  read_liberty -lib $lib
}
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

read_slang --top $design --keep-hierarchy --ignore-assertions -D SYNTHESIS {*}$::env(FLOW_RTL)
setattr -unset init
hierarchy -check -top $design

# coarse pass, then keep the large units as modules
synth -top $design -run :fine
setattr -mod -set gate_cost_equivalent 1 =A:blackbox
keep_hierarchy -min_cost $keep_hierarchy_cost
synth -top $design -flatten -run coarse:fine
synth -top $design -noabc -run fine:check

# Name every flop after its register bit, so that scan, equivalence and the SDC can find it.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
opt -purge

# No adder map: the generic carry-lookahead meets the clock better than FAx1 and HAxp5.
dfflibmap -liberty [lsearch -inline $libs *SEQ*] {*}$dont_use_args
opt
setundef -zero

# Mapping for delay. Yosys's own delay script keeps the priority encoders as chains of 30 gates and more, so
# two rounds of SOP balancing and choice synthesis go ahead of the mapping (20% more cells, 5% more area).
set constraints $results/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $abc_driver"
puts $file "set_load $abc_load"
close $file
set abc_script [join {
  {&get -n} &st &dch &nf
  &st &syn2 {&if -g -K 6} &synch2 &nf
  &st &syn2 {&if -g -K 6} &synch2 &nf
  &put {buffer -c} topo {stime -c} {upsize -c} {dnsize -c}
} ";"]
abc -D $clock_period -script +$abc_script {*}$liberty_args {*}$dont_use_args -constr $constraints

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
check -assert -mapped

tee -o $results/synth_stat.txt stat -top $design {*}$liberty_args -liberty [lindex $kit_macro_libs 0]
write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v.part
