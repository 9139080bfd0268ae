# Libraries, database and parasitics of one corner, for the hand-off sessions

proc ::handoff_libraries {corner} {
  switch $corner {
    SS { return $::env(SLOW_LIB_FILES) }
    FF { return $::env(FAST_LIB_FILES) }
    TT {
      # The flow loads no typical corner, so its list is made here: the kit's
      # TT cells, the sensor's TT view and the SRAMs' only view.
      return [concat $::env(TC_NLDM_LIB_FILES) $::env(SENSOR_VIEWS)/thermal_sensor_TT.lib \
        $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
        $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib]
    }
  }
  error "no corner $corner: SS, TT or FF"
}

proc ::handoff_load {corner {spef ""}} {
  foreach lib [handoff_libraries $corner] {
    read_liberty $lib
  }
  read_db $::env(HANDOFF_DATABASE)
  if {$spef ne ""} {
    read_spef $spef
  }
}
