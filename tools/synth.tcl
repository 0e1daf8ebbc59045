set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(SYNTH_OUT)
file mkdir $out

# LIBRARIES
set corner SS
set vts {R L}
set libs {}
foreach vt $vts {
    set flavour [expr {$vt eq "R" ? "RVT" : "LVT"}]
    lappend libs $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
    lappend libs $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
    lappend libs $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
    lappend libs $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
    lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
foreach lib $libs { read_liberty $lib }

# Memories and hardened blocks come last, because the first library sets the units.
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
foreach lib [split [string trim [expr {[info exists ::env(SYNTH_EXTRA_LIBS)] ? $::env(SYNTH_EXTRA_LIBS) : ""}]]] {
    if {$lib ne ""} { read_liberty $lib }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef

source flow/cells.tcl

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

set_thread_count $::env(THREADS)

# DESIGN
set files [split [string trim $::env(SYNTH_FILES)]]
set options [list -top $::env(SYNTH_TOP)]
if {[info exists ::env(SYNTH_BLACKBOX)] && $::env(SYNTH_BLACKBOX) ne ""} {
    foreach box [split [string trim $::env(SYNTH_BLACKBOX)]] { lappend options -blackbox $box }
}
read_rtl {*}$options {*}$files

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/synth.v
