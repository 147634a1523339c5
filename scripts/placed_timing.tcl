# Timing of a placed or routed DEF at one corner, with estimated parasitics when no SPEF is given.
# Environment: DEF, CORNER (slow or fast), SDC, optional SPEF, REPORT.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set root [file normalize [file join [file dirname [info script]] ..]]
set sram RM_IHPSG13_2P_256x32_c2_bm_bist

# views
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $kit/sg13g2_sram/lef/$sram.lef
read_lef $root/views/afe/cierzo_afe.lef
if {$::env(CORNER) eq "slow"} {
  read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
  read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
  read_liberty $root/views/afe/cierzo_afe_slow.lib
} else {
  read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  read_liberty $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
  read_liberty $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib
  read_liberty $root/views/afe/cierzo_afe_fast.lib
}
read_def $::env(DEF)
read_sdc $::env(SDC)

# parasitics
source $platform/setRC.tcl
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# reports
set report $::env(REPORT)
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
