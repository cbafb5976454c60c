# Usage: awk -f lef_antennas.awk BLOCK.lef > OUT.lef
# An input pin that reaches no gate inside the block has no antenna gate area in the
# abstract. It gets 0.06 um2, as the SRAM pins do, so that the top's antenna repair still
# treats the wire to it as ending at a gate.
# A gate area that the abstract gives on a layer (met4, where the partition's own wire
# rises to reach the gate) loses the layer. Sign-off's antenna check counts the gate from
# the pin's own layer up in any case, so the top's repair has to count it there as well.
function flush(    i) {
    for (i = 1; i <= count; i++) {
        print lines[i]
        if (input && !gate && lines[i] ~ /^    DIRECTION INPUT/) {
            print "    ANTENNAGATEAREA 0.06 ;"
            added++
        }
    }
    count = 0
}
/^  PIN / { flush(); inside = 1; input = 0; gate = 0 }
inside && /^    DIRECTION INPUT/ { input = 1; inputs++ }
inside && /ANTENNAGATEAREA/ { gate = 1; if (sub(/ LAYER [^ ;]+ ;/, " ;")) moved++ }
{ lines[++count] = $0 }
inside && /^  END / { flush(); inside = 0 }
END {
    flush()
    if (inputs == 0) {
        print FILENAME ": no input pins found" > "/dev/stderr"
        exit 1
    }
    print FILENAME ": " inputs " input pins, " added " given the default antenna gate area, " moved " gate areas taken off their layer" > "/dev/stderr"
}
