source flow/settings.tcl
set_thread_count $thread_count
set flow_dir $::env(FLOW_DIR)

# kit libraries of one corner, with the memories' typical views
proc corner_libs {corner} {
  global platform_dir vt_flavors macro_libs
  set libs {}
  foreach flavor $vt_flavors {
    foreach {group release} {INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz SEQ 220123.lib} {
      lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_[string toupper $corner]_nldm_$release
    }
  }
  concat $libs $macro_libs
}

# one named corner alone, as sign-off times it, or slow and fast together for repair
if {[info exists ::env(TIMING_CORNER)]} {
  foreach lib [corner_libs $::env(TIMING_CORNER)] {
    read_liberty $lib
  }
} else {
  define_corners ss ff
  foreach corner {ss ff} {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}
