# Analysis aid, not a check: failing setup endpoints at the slow corner, one
# line each (slack, start, end), from a database and optionally a SPEF
# usage: DB=file.odb [SPEF=file.spef] [CTS=1] OUT=list.txt openroad -exit -no_init scripts/analysis/failing_paths.tcl
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(DB)
if {[info exists ::env(CTS)]} {set ::clock_tree_built 1}
source [file join [file dirname [info script]] .. .. constraints vtx_func.sdc]
if {[info exists ::env(SPEF)]} { read_spef $::env(SPEF) } else { source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl; estimate_parasitics -placement }
report_wns
report_tns
set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0]
set f [open $::env(OUT) w]
foreach p $paths {
  set s [get_full_name [get_property $p startpoint]]
  set e [get_full_name [get_property $p endpoint]]
  puts $f "[format %.3f [get_property $p slack]] $s $e"
}
close $f
