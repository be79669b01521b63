# Synthesis onto the spare cell types
# Words: top, file list, mode SDC, output folder, allowed cell types (one word, separated by commas).
lassign $argv top file_list sdc out allowed

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set library $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

set_thread_count 8

# Bar every cell of the library but the spare types and the clock gate that the RTL instantiates. A metal-only
# change can only use cells that are already placed.
set allowed [concat [split $allowed ,] sg13g2_slgcp_1]
set dont_use {}
set channel [open $library]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*cell\s*\(\s*"?(sg13g2_\w+)"?\s*\)} $line -> cell] && $cell ni $allowed} {
        lappend dont_use $cell
    }
}
close $channel
read_liberty -dont_use $dont_use $library
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Keep every register and its polarity, as the release's synthesis does, so that registers pair by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set sources {}
set includes {}
set channel [open $file_list]
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {[string match +incdir+* $line]} {
        lappend includes -include [string range $line 8 end]
    } elseif {[string match +define+* $line]} {
        lappend includes -define [string range $line 8 end]
    } elseif {$line ne ""} {
        lappend sources $line
    }
}
close $channel
read_rtl -top $top {*}$includes {*}$sources

read_sdc -read_dir /opt/signoff $sdc
synthesize

file mkdir $out
write_netlist $out/synth.v
report_cell_usage > $out/cell_usage.rpt
