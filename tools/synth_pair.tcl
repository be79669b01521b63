# Synthesis of the pair
# Words: top, file list (one source a line, +incdir+FOLDER for includes, +define+NAME=VALUE for options), mode SDC, block view folder, output folder.
lassign $argv top file_list sdc views out

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set block [expr {[info exists ::env(PAIR_BLOCK)] ? $::env(PAIR_BLOCK) : "cpe_stripe"}]

set_thread_count 8

# read the slow libraries, the block's view last
read_liberty -dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate* sg13g2_antennanp} \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $views/${block}_slow.lib

# read layout views
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $views/$block.lef

# read sources with the block as a box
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
read_rtl -top $top -blackbox $block {*}$includes {*}$sources

# Write plain wires where a port only passes a net, because the layout puts the port buffers in.
set_port_buffer -none

# constrain and build
read_sdc -read_dir /opt/signoff -read_dir $views $sdc
synthesize

# write netlist and reports
file mkdir $out
write_netlist $out/synth.v
report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_checks -path_count 20 > $out/checks.rpt
