# ------------------------------------------------------------------
# scan.tcl -- swap every flip-flop for its scan flip-flop
# ------------------------------------------------------------------
source flow/common.tcl
set stage scan
file mkdir $build_dir/$stage
read_views
read_db $build_dir/pdn/$design_name.odb

# scan_replace crashes on this kit, so the swap is done on the database.
# SDFHx* has QN only, like DFFHQNx*, and takes QN = !D with SE low, so
# D, CLK and QN keep their nets. SE goes to scan_en. SI loops back to
# the flop's own QN until the chains are stitched after placement.
set db        [ord::get_db]
set block     [ord::get_db_block]
set scan_net  [$block findNet scan_en]
if {$scan_net eq "NULL"} {
    error "no scan_en net"
}

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx[1-3]_ASAP7_75t_} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

set swapped 0
foreach inst $flops {
    regexp {^(DFFHQNx[1-3])(_ASAP7_75t_.*)$} [[$inst getMaster] getName] -> flop suffix
    set master [$db findMaster [dict get $scan_flop_map $flop]$suffix]
    set name   [$inst getName]
    set nets   {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
        dict set nets QN [odb::dbNet_create $block ${name}_QN]
    }

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    foreach pin {CLK D QN} {
        [$scan findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan findITerm SE] connect $scan_net
    [$scan findITerm SI] connect [dict get $nets QN]
    incr swapped
}
puts "swapped $swapped flip-flops for scan flip-flops"

global_connect
check_supplies
read_constraints
check_constraints $stage

write_db $build_dir/$stage/$design_name.odb
stage_report $stage [list swapped $swapped]
