# ------------------------------------------------------------------
# vt_check.tcl -- a threshold-swap ECO changes nothing but flavors
# ------------------------------------------------------------------
# vt_snapshot records every instance's function (its master without the
# threshold suffix), place and orientation; vt_problems lists each
# instance that is new, removed or changed beyond its flavor since.

proc vt_base {master} {
    return [regsub {_ASAP7_75t_[A-Z]+$} $master {}]
}

proc vt_snapshot {block} {
    set state {}
    foreach inst [$block getInsts] {
        dict set state [$inst getName] [list [vt_base [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]]
    }
    return $state
}

proc vt_problems {block state} {
    set problems {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $state $name]} {
            lappend problems "new instance $name"
            continue
        }
        lassign [dict get $state $name] base location orient
        set master [[$inst getMaster] getName]
        if {[vt_base $master] ne $base || [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            lappend problems "$name changed beyond its threshold flavor ($master at [$inst getLocation] [$inst getOrient])"
        }
        dict unset state $name
    }
    foreach name [dict keys $state] {
        lappend problems "instance $name removed"
    }
    return $problems
}
