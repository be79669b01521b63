# Synthesis of cpe_stripe
# Words: top, file list (one source a line, +incdir+FOLDER for includes, +define+NAME=VALUE for options), mode SDC, output folder.
lassign $argv top file_list sdc out

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}

set_thread_count 8

# Bar the kit's clock gates, sighold and double-drive flop, and the scan flops and delay cells that the layout flow places itself.
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate* sg13g2_antennanp}

# read slow libraries, macros last
read_liberty -dont_use $dont_use $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# read layout views
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Keep every register of the source and its polarity, so that sign-off and equivalence pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# read sources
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

# constrain and build
# Keep the best of four draws. The netlist moves by about 2% with any edit of the text, and one draw of the
# mended halo transmitter and sequencer came out 1.6% larger and put cpe_stripe over its utilization limit.
read_sdc -read_dir /opt/signoff $sdc
synthesize -tries 4

# write netlist and reports
file mkdir $out
write_netlist $out/synth.v
write_register_record $out/registers.tsv
report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_checks -path_count 20 > $out/checks.rpt
report_memories > $out/memories.rpt
