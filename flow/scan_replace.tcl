# Scan replacement, for both levels (scan_swap, scan_enable_port)

lassign $scan_swap plain_stem scan_stem
set block [ord::get_db_block]
set db [ord::get_db]
set enable_port [$block findBTerm $scan_enable_port]
if {$enable_port eq "NULL"} { error "scan replacement: no port $scan_enable_port" }
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable_port]
    $enable_port connect $enable_net
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set cell [get_lib_cells -quiet */$master_name]
    if {$cell eq "" || ![get_property $cell is_sequential] || [get_property $cell is_clock_gate]} continue
    if {![string match ${plain_stem}_* $master_name]} {
        if {![string match ${scan_stem}_* $master_name]} { lappend kept "[$inst getName] ($master_name)" }
        continue
    }
    set twin [$db findMaster [string map [list $plain_stem $scan_stem] $master_name]]
    if {$twin eq "NULL"} { error "scan replacement: $master_name has no scan twin" }

    # Same name, nets and place; SI stays open until stitching
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
    }
    set placed [$inst getPlacementStatus]
    set origin [$inst getOrigin]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable_net
    if {$placed ne "NONE"} {
        $scan setOrient $orient
        $scan setOrigin {*}$origin
        $scan setPlacementStatus $placed
    }
    incr swapped
}
global_connect

puts "scan replacement: $swapped flops to ${scan_stem}"
if {[llength $kept]} {
    error "scan replacement: [llength $kept] registers have no scan twin: [lrange $kept 0 9]"
}
