# ------------------------------------------------------------------
# slvt_share.tcl -- share of SLVT among the standard cells
# ------------------------------------------------------------------
source flow/settings.tcl

set build_dir build
if {[info exists ::env(BUILD_DIR)]} { set build_dir $::env(BUILD_DIR) }

# The routed database, another database, or a netlist
set layout $build_dir/final/$design_name.odb
if {[info exists ::env(SLVT_DB)]} { set layout $::env(SLVT_DB) }

if {[info exists ::env(SLVT_NETLIST)]} {
    set layout $::env(SLVT_NETLIST)

    # The count needs the masters only, so no Liberty is read.
    suppress_message ORD 2011
    read_lef $tech_lef
    foreach vt {L R SL} {
        read_lef [stdcell_lef $vt]
    }
    foreach master $macro_masters {
        read_lef $lef_dir/$master.lef
    }
    read_verilog $layout
    link_design [file rootname [file tail $layout]]
} else {
    read_db $layout
}

set share_limit 25.0

# ------------------------------------------------------------------
# Cells by flavour
# ------------------------------------------------------------------
# Taps, fill and decap carry no logic, so they are counted apart and
# left out of the share.
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST
                    ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
foreach flavour {L R SL other physical} { set count($flavour) 0 }
set physical_slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { continue }
    set name [$master getName]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} { set flavour other }
    if {[$master getType] in $physical_types} {
        incr count(physical)
        if {$flavour eq "SL"} { incr physical_slvt }
        continue
    }
    incr count($flavour)
}

set cells [expr {$count(L) + $count(R) + $count(SL) + $count(other)}]
puts "checking $layout"
puts [format "cells %d: LVT %d, RVT %d, SLVT %d, other %d; physical cells left out %d (SLVT %d)" \
    $cells $count(L) $count(R) $count(SL) $count(other) $count(physical) $physical_slvt]

if {$cells == 0} {
    puts "FAIL no standard cells"
    puts "slvt share: no cells to count"
    exit 1
}
set share [expr {100.0 * $count(SL) / $cells}]
set passed [expr {$share <= $share_limit}]
puts [format "%s slvt share %.2f%% (%d of %d cells), limit %.0f%%" \
    [expr {$passed ? "PASS" : "FAIL"}] $share $count(SL) $cells $share_limit]
if {!$passed} {
    puts "slvt share: over the limit"
    exit 1
}
puts "slvt share: within the limit"
