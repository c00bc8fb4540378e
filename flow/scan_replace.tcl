# Scan flop replacement: every flip-flop becomes its scan twin, with SCE on the
# scan_en pad's net and SCD looped to its own Q until the chains are stitched

set scan_twin {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_IOPadIn"} {
        continue
    }
    set pad_pin [$inst findITerm pad]
    if {$pad_pin ne "NULL" && [$pad_pin getNet] ne "NULL" && [[$pad_pin getNet] getName] eq "scan_en"} {
        set scan_enable [[$inst findITerm p2c] getNet]
    }
}
if {$scan_enable eq ""} {
    error "no pad drives the scan_en net"
}

set replaced 0
foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![dict exists $scan_twin $old_master]} {
        continue
    }
    set new_master [$db findMaster [dict get $scan_twin $old_master]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $new_master $name]
    dict for {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    [$scan_inst findITerm SCD] connect [dict get $connections Q]
    incr replaced
}
puts "scan: $replaced flip-flops replaced by their scan twins"
