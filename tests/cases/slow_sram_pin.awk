# Slows one SRAM input pin in a SPEF: the wire segment that ends at INST:PIN gets the
# resistance RES (ohm) and the pin's node the capacitance CAP (pF), so that the pin switches
# slowly while the net's driver, behind the resistance, keeps a fast edge. INST is the
# instance's name as the SPEF's name map writes it. Exits 1 when the pin's net was not found.
# Usage: awk -v INST='u_ram0\\.u_sram' -v PIN='addr0[0]' -v RES=30000 -v CAP=0.015 -f THIS IN.spef
/^\*NAME_MAP/ { in_map = 1 }
/^\*D_NET/    { in_map = 0; section = "" }
in_map && NF == 2 && $2 == INST { id = $1 }
/^\*CONN/ { section = "conn" }
/^\*CAP/  { section = "cap" }
/^\*RES/  { section = "res" }
/^\*END/  { section = "" }
{
    target = id ":" PIN
    if (section == "cap" && NF == 3 && $2 == target) { $3 = CAP; caps++ }
    else if (section == "res" && NF == 4 && ($2 == target || $3 == target)) { $4 = RES; resistances++ }
    print
}
END {
    if (id == "" || caps != 1 || resistances != 1) {
        printf "slow_sram_pin: %s %s not found once (instance id '%s', %d caps, %d resistances)\n", INST, PIN, id, caps, resistances > "/dev/stderr"
        exit 1
    }
}
