set stage_name 5_1_grt
source flow/stage_reports.tcl
