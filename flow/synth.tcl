# Flat synthesis to LVT at the slow corner
yosys -import
source flow/kit.tcl

set top $::env(TOP)
set out_dir $::env(OUT_DIR)
set period_ps $::env(CLOCK_PERIOD_PS)

# Cells and macros as black boxes
foreach flavour $flavours {
    foreach file [kit_liberty SS $flavour] {
        read_liberty -lib -overwrite $file
    }
}
read_liberty -lib -overwrite $sram_liberty

# RTL
set include_args {}
foreach dir $::env(RTL_INCLUDES) {
    lappend include_args -I $dir
}
read_slang -D SYNTHESIS --top $top --ignore-assertions {*}$include_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Generic synthesis
# Kogge-Stone carry lookahead and Booth multipliers, and no early ABC pass, since the
# adders and multipliers set the clock.
synth -flatten -top $top -noabc -booth \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Register names
# Flops keep the name of the register that they hold, which the equivalence check and
# the scan swap report rely on.
splitnets
yosys rename -wire t:*DFF*

# Flops
set map_liberty [kit_liberty SS L]
set dont_use_args {}
foreach pattern $synth_dont_use {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lsearch -inline $map_liberty *_SEQ_*] {*}$dont_use_args
opt

# Gates
# ORFS's area script maps with 'map -B', which targets delay and then recovers area.
setundef -zero
set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
set liberty_args {}
foreach file $map_liberty {
    lappend liberty_args -liberty $file
}
abc -script $::env(FLOW_HOME)/scripts/abc_area.script {*}$liberty_args {*}$dont_use_args \
    -constr $constraints -D $period_ps

# Clean-up and ties
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Reports and netlist
tee -o $out_dir/synth_check.txt check -assert -mapped
set stat_args {}
foreach flavour $flavours {
    foreach file [kit_liberty SS $flavour] {
        lappend stat_args -liberty $file
    }
}
tee -o $out_dir/synth_stat.txt stat {*}$stat_args -liberty $sram_liberty
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
