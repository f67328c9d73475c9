# ------------------------------------------------------------------
# parasitics.tcl -- routed parasitics for every corner
# ------------------------------------------------------------------

# extract_parasitics in a session with both corners defined left setup
# 266 ps better at SS than sign-off on the same layout (r15). The SPEF
# that it writes, read back for each corner, gave sign-off's worst
# setup slack to 0.1 ps and its worst hold slack at FF to 0.3 ps.
proc routed_parasitics {spef} {
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $spef
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
}
