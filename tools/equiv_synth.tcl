# The level's own synthesis script, run again with its inner stages written to
# EQUIV_STAGES. The stages only guide the checker and leave the netlist as it was.
rename synthesize synthesize_plain
proc synthesize {args} {
    synthesize_plain {*}$args -stages $::env(EQUIV_STAGES)
}

source [file join [file dirname [info script]] synth.tcl]
