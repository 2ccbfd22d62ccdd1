# Scan flops in place of plain ones
# Each flop is rebuilt as the scan flop of its kind under the same name, with the same
# connections, and its scan enable on the enable port. The scan data pins stay open until the
# chains are stitched after the first placement.

set block [ord::get_db_block]
set db [ord::get_db]
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set kind [[$inst getMaster] getName]
    if {![dict exists $scan_flops $kind]} continue
    set master [$db findMaster [dict get $scan_flops $kind]]
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $master "${name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $enable_net
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
}
puts "Scan: $swapped flops swapped for scan flops"
