# Routing room above the spare cells' outputs
# A spare output drives no net, so the router gives it no way in and may run a wire right over it. A metal-only
# change must reach it later, so Metal2 above each output is blocked while the block is routed. The blockages
# are taken out before the layout is written, and the change's own routing finds the room free.

proc spare_outputs {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_spare $inst]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

proc reserve_spare_access {} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer Metal2]
    set count 0
    foreach iterm [spare_outputs] {
        set box [$iterm getBBox]
        odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr count
    }
    puts "spare_access: Metal2 kept clear above $count spare outputs"
}

# The block has no other routing blockage on Metal2, so every one found is a spare's.
proc release_spare_access {} {
    set layer [[ord::get_db_tech] findLayer Metal2]
    set count 0
    foreach obstruction [[ord::get_db_block] getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer} {
            odb::dbObstruction_destroy $obstruction
            incr count
        }
    }
    return $count
}
