yosys -import

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set out_dir $::env(FLOW_DIR)

# LIBRARIES
# Every flavour is read as a black box, because the RTL instantiates SLVT
# clock cells and the RVT clock gate by name.
foreach vt {L R SL} {
  set tag [string map {L LVT R RVT SL SLVT} $vt]
  read_liberty -lib -overwrite $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty -lib -overwrite [glob $lib_dir/asap7sc7p5t_${group}_${tag}_SS_nldm_2*.lib.gz]
  }
}
read_liberty -lib -overwrite $lib_dir/fakeram_256x64.lib
read_liberty -lib -overwrite $lib_dir/fakeram7_256x32.lib

set all_libs {}
foreach tag {LVT RVT SLVT} {
  foreach file [glob $lib_dir/asap7sc7p5t_*_${tag}_SS_nldm_2*.lib*] {
    lappend all_libs -liberty $file
  }
}
lappend all_libs -liberty $lib_dir/fakeram_256x64.lib -liberty $lib_dir/fakeram7_256x32.lib

set logic_libs {}
foreach vt $::env(LOGIC_VT) {
  set tag [string map {L LVT R RVT SL SLVT} $vt]
  foreach group {AO INVBUF OA SIMPLE} {
    lappend logic_libs -liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${tag}_SS_nldm_2*.lib.gz] 0]
  }
}
set flop_tag [string map {L LVT R RVT SL SLVT} $::env(FLOP_VT)]
set flop_lib $lib_dir/asap7sc7p5t_SEQ_${flop_tag}_SS_nldm_220123.lib

set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}

# ELABORATION
read_slang -D SYNTHESIS --top awg_top -G EQ_TAPS=$::env(EQ_TAPS) {*}$::env(SYNTH_FILES)
setattr -unset init
hierarchy -check -top awg_top

# REGISTER NAMES
# The output wire of each register is marked, so that opt_clean keeps its
# name over the names of the ports it drives, and every flop is named after
# its own register.
yosys proc
setattr -set awg_register 1 t:$*dff* %co:+\[Q\] w:* %i

# Equal registers are not merged, so that every register of the RTL keeps a
# flop of its own. The RTL copies some registers on purpose, to share out
# their load, and the proof of the netlist against the RTL pairs registers
# by name. The mark is taken off once mapping is done, so that registers
# that nothing reads still go.
setattr -set keep 1 t:$*dff*

# GENERIC SYNTHESIS
# Kogge-Stone carry lookahead in place of the kit's full-adder cells, which
# are slow at SS. ABC is left out here and run once below with the kit.
# State machines keep the encoding of the RTL, for the same proof.
synth -flatten -nofsm -top awg_top -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
opt -purge

# FLOP NAMES
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# FLIP-FLOPS
dfflibmap -liberty $flop_lib {*}$dont_use
opt
setundef -zero

# LOGIC
set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$::env(FLOP_VT)"
puts $handle "set_load 3.898"
close $handle
# The Kogge-Stone adders are mapped alone first, with no resynthesis, which
# keeps their log-depth prefix trees. Over the whole flattened logic, ABC's
# choices and resynthesis once turned a lane phase adder into a chain of 13
# MAJ cells, its own critical path at 915 ps and -113 ps at placement. An
# adder's cells are the gates between its sum bits and its a and b inputs.
set gates {$_AND_,$_OR_,$_XOR_,$_XNOR_,$_NOT_,$_NAND_,$_NOR_,$_ANDNOT_,$_ORNOT_,$_MUX_,$_BUF_}
yosys select -set adder_sums {w:u_accum.g_lane_phase*adder.sum[*} {w:u_accum.u_loop_adder.sum[*} %u %ci*:+$gates
yosys select -set adder_inputs {w:u_accum.g_lane_phase*adder.a[*} {w:u_accum.g_lane_phase*adder.b[*} {w:u_accum.u_loop_adder.a[*} {w:u_accum.u_loop_adder.b[*} %u %u %u %ci*:+$gates
yosys select -set prefix_adders @adder_sums @adder_inputs %d {t:$_*} %i
abc -script flow/abc_map.script {*}$logic_libs {*}$dont_use -constr $constraints @prefix_adders

# REST OF THE LOGIC
abc -script $::env(ABC_SCRIPT) {*}$logic_libs {*}$dont_use -constr $constraints -D $::env(SYNTH_PERIOD_PS)

# NETLIST CLEAN-UP
setattr -unset keep t:DFF*
splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_$::env(FLOP_VT) H -locell TIELOx1_ASAP7_75t_$::env(FLOP_VT) L
insbuf -buf BUFx2_ASAP7_75t_$::env(FLOP_VT) A Y
check -assert -mapped

# REPORTS
tee -o $out_dir/synth_stat.txt stat {*}$all_libs
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
