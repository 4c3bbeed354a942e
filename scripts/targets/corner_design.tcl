# One corner's design, for the project's standalone timing scripts: the database (or a DEF with the platform's LEFs)
# and that corner's Liberty only, because with both corners loaded OpenSTA mixes their delays. The caller defines
# fail, which reports and exits.
proc load_corner_design {platform database corner} {
  if {[file extension $database] eq ".def"} {
    set lefs [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/fakeram_256x64.lef]
    foreach flavour {L R SL} {
      lappend lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach lef $lefs {
      if {[catch {read_lef $lef} message]} {
        fail "cannot read $lef: $message"
      }
    }
    set reader read_def
  } else {
    set reader read_db
  }
  if {[catch {$reader $database} message]} {
    fail "cannot read $database: $message"
  }
  

  # LIBRARIES
  set process [dict get {slow SS fast FF} $corner]
  define_corners $corner
  set libraries {}
  foreach flavour {L R SL} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      lappend libraries $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${process}_nldm_$release
    }
  }
  lappend libraries $platform/lib/NLDM/fakeram_256x64.lib
  foreach library $libraries {
    if {![file isfile $library]} {
      fail "missing Liberty file $library"
    }
    if {[catch {read_liberty -corner $corner $library} message]} {
      fail "cannot read $library: $message"
    }
  }
}
