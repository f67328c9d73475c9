# ------------------------------------------------------------------
# flavors.tcl -- the SLVT flavor, from the threshold-swap ECO on
# ------------------------------------------------------------------
# Synthesis and every repair up to the ECO route map to LVT and RVT
# (settings.tcl). SLVT cells come in only through timing repair, within
# 25% of the cells (Anemone-PMI specification, section 9): the
# threshold-swap ECO may swap an LVT cell of a failing setup path to
# its SLVT twin, whose LEF differs from the LVT cell's only in the
# threshold implant layers, so that no wire changes. Every stage from
# that ECO on reads the SLVT views as well.
set swap_only_vts {SL}

# The filler placer matches each gap's implant to its neighbours', so a
# gap beside an SLVT cell takes an SLVT filler
set swap_fill_cells {FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# The SLVT Liberty at each corner of the session (common.tcl's corners),
# read before the database
proc read_swap_libs {} {
    foreach corner $::corners {
        foreach vt $::swap_only_vts {
            foreach file [stdcell_libs $vt $::corner_tag($corner)] {
                read_liberty -corner $corner $file
            }
        }
    }
}

# The SLVT masters, into a database that lacks them. A database read
# with read_db keeps the libraries that it was written with.
proc read_swap_lefs {} {
    foreach vt $::swap_only_vts {
        set lef [stdcell_lef $vt]
        if {[[ord::get_db] findLib [file rootname [file tail $lef]]] eq "NULL"} {
            read_lef -library $lef
        }
    }
}
