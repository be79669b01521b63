# Power of the workload on one extraction

source flow/settings.tcl
set kind $::env(FILL_POWER_KIND)
set spef $::env(FILL_POWER_DIR)/$kind.spef
set activity $::env(CHECK_ACTIVITY)
foreach file [list $spef $activity] {
    if {![file exists $file]} { error "fill_power: no $file" }
}

# read the typical corner
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $macro_masters {
    read_liberty [sram_liberty $master typ_1p20V_25C]
}
read_def $::env(CHECK_DESIGN)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Each extraction is read in a session of its own, because a second read_spef left the first one's power unchanged.
read_spef $spef
namespace eval ::so {}
source $activity
report_power -digits 5
