# TYPICAL VIEWS
# Read from the kit where it keeps them, one corner in the session as sign-off reads it.
proc typical_libraries {} {
  global platform macro_libs
  set found {}
  foreach vt {R L SL} {
    foreach view [list SEQ_${vt}VT_TT_nldm_220123 INVBUF_${vt}VT_TT_nldm_220122 \
                    SIMPLE_${vt}VT_TT_nldm_211120 AO_${vt}VT_TT_nldm_211120 OA_${vt}VT_TT_nldm_211120] {
      set lib $platform/lib/NLDM/asap7sc7p5t_$view.lib
      if {![file exists $lib]} {
        set lib $lib.gz
      }
      if {![file exists $lib]} {
        error "no typical view $view in the kit"
      }
      lappend found $lib
    }
  }
  return [concat $found $macro_libs]
}
