# ASAP7 view lists, read in place from the installed platform

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set liberty_dir $platform_dir/lib/NLDM

# Liberty of one corner (SS, TT, FF) and one threshold flavour (L, R, SL), in the
# releases that the platform names
proc kit_liberty {corner flavour} {
    global liberty_dir
    set files {}
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz} {
        lappend files $liberty_dir/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_$release
    }
    lappend files [unconditioned_gates $liberty_dir/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib]
    return $files
}

# Clock gate arcs without their condition
# The ICG's falling CLK to GCLK arc carries 'when : "(ENA) + (!ENA * SE)"'. With SE held at 1 in
# shift mode, OpenSTA then passes no clock edge through the gate, so 3,610 registers
# had no clock arrival, the mean arrival that the port budgets count from moved, and
# our sessions read hold at the scan inputs 6.6 ps apart from signoff's, which times
# the arcs without the condition. Every session reads such a copy, written once into
# build/kit.
proc unconditioned_gates {path} {
    set copy [file join build kit [file tail $path]]
    if {[file exists $copy]} {
        return $copy
    }
    file mkdir [file dirname $copy]
    set handle [open $path]
    set text [read $handle]
    close $handle
    set removed [regsub -all {(timing_type : combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} \
        $text {\1        } text]
    if {$removed == 0} {
        error "unconditioned_gates: no clock gate condition in $path"
    }
    set partial $copy.[pid]
    set handle [open $partial w]
    puts -nonewline $handle $text
    close $handle
    file rename -force $partial $copy
    return $copy
}

proc kit_cell_lef {flavour} {
    global platform_dir
    return $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set sram_master fakeram7_256x32
set sram_lef $platform_dir/lef/$sram_master.lef

# The SRAM has a single typical view, so every corner reads it
set sram_liberty $liberty_dir/$sram_master.lib

# Synthesis maps to LVT, and repair may take RVT or SLVT. RVT is also needed for the
# port driver and the tap cell.
set flavours {L R SL}

# The platform's own list, plus DFFHQx4, which has no scan twin. Scan flops are kept out
# of synthesis only, so that repair can size them after the swap.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
set synth_dont_use [concat $dont_use SDF*]
