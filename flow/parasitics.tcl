# ------------------------------------------------------------------
# parasitics.tcl -- routed parasitics for every corner
# ------------------------------------------------------------------

# extract_parasitics in a session with both corners defined left setup
# 266 ps better at SS than sign-off on the same layout (r15). The SPEF
# that it writes, read back for each corner, gave sign-off's worst
# setup slack to 0.1 ps and its worst hold slack at FF to 0.3 ps.
proc routed_parasitics {spef} {
    unique_net_names
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $spef
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
}

# The clock tree names each buffer's output net after the buffer. A
# SPEF node of such a net (name:index) then reads as a pin of the cell,
# and read_spef drops it with STA-1652 (over 1,000 warnings on the
# detailed route of r19, which had 885 such nets). A Verilog netlist
# cannot hold a cell and a net of one name either.
proc unique_net_names {} {
    set block [ord::get_db_block]
    set nets 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] ne "NULL"} {
            $net rename ${name}_net
            incr nets
        }
    }
    return $nets
}
