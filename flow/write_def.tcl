read_db $::env(BUILD_DIR)/$::env(STAGE).odb
if {[info exists ::env(DEF)]} {
  write_def $::env(DEF)
} else {
  write_def $::env(BUILD_DIR)/$::env(STAGE).def
}
