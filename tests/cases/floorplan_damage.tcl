# Damage for the floorplan check's bad-input case

set block [ord::get_db_block]

# mirror the first row buffer in y
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $rowbuf_master} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
        break
    }
}

# move east_credit[0] one track off its partner
foreach bpin [[$block findBTerm {east_credit[0]}] getBPins] {
    foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set area [list [$box xMin] [expr {[$box yMin] + 420}] [$box xMax] [expr {[$box yMax] + 420}]]
    }
    odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create [$block findBTerm {east_credit[0]}]]
odb::dbBox_create $bpin $layer {*}$area
$bpin setPlacementStatus PLACED

# cut chain 3 after its first register, past the buffer of its scan_in port
set net [[$block findBTerm {scan_in[3]}] getNet]
set first ""
while {$first eq ""} {
    set next ""
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} { set first [$iterm getInst] }
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            set next [[[$iterm getInst] findITerm X] getNet]
        }
    }
    if {$first eq "" && $next eq ""} { error "damage: no register found on chain 3" }
    set net $next
}
foreach iterm [[[$first findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { $iterm disconnect }
}

# drop one register of the egress
# Its reset pin hangs on a dont_touch net of the reset tree, which is released first.
foreach inst [$block getInsts] {
    if {[string match u_egress* [$inst getName]] && [is_register $inst]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
        }
        odb::dbInst_destroy $inst
        break
    }
}
