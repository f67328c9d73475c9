# ------------------------------------------------------------------
# vt_check_bad.tcl -- the threshold-swap ECO's own check on bad input
# ------------------------------------------------------------------
# On a placed database: a threshold swap alone must give no problem;
# one instance moved by a site and one given another function must
# give exactly those two.
source flow/vt_check.tcl
read_db $::env(VT_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set state [vt_snapshot $block]

proc twin {master vt} {
    return [$::db findMaster [regsub {_ASAP7_75t_[A-Z]+$} $master "_ASAP7_75t_$vt"]]
}
set swapped ""
set moved ""
set resized ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$swapped eq "" && [string match *_ASAP7_75t_L $master] && [twin $master R] ne "NULL"} {
        $inst swapMaster [twin $master R]
        set swapped [$inst getName]
    } elseif {$moved eq "" && [$inst getPlacementStatus] eq "PLACED" && [string match INVx1_* $master]} {
        set moved $inst
    } elseif {$resized eq "" && [string match BUFx2_ASAP7_75t_* $master]} {
        set resized $inst
    }
}
if {$swapped eq "" || $moved eq "" || $resized eq ""} {
    puts "FAIL vt check bad: the database lacks a cell to change"
    exit 1
}
set problems [vt_problems $block $state]
if {[llength $problems]} {
    puts "FAIL vt check bad: a threshold swap alone ($swapped) gave [llength $problems] problems"
    exit 1
}
puts "vt check: threshold swap of $swapped alone passes"
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
$resized swapMaster [$db findMaster [regsub {^BUFx2_} [[$resized getMaster] getName] BUFx3_]]
set problems [vt_problems $block $state]
foreach problem $problems {
    puts "vt check: $problem"
}
if {[llength $problems] != 2} {
    puts "FAIL vt check bad: a moved and a resized instance gave [llength $problems] problems, not 2"
    exit 1
}
puts "vt check: the moved and the resized instance both fail, as they must"
