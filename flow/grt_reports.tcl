set stage_name 5_1_grt
source flow/stage_reports.tcl

# The picture needs the GUI library, which the installed OpenROAD has, and never stops the stage.
if {[ord::openroad_gui_compiled] && [catch {gui::show "source flow/congestion_picture.tcl" false} message]} {
  utl::warn FLW 941 "no congestion picture: $message"
}
