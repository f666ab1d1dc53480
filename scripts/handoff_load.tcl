# Hand-off layout

source [file join [file dirname [info script]] handoff_libraries.tcl]
set platform $::env(PLATFORM_DIR)
set database $::env(HANDOFF_DB)
set design $::env(HANDOFF_TOP)

# Read the database, or a DEF over the kit's LEFs
puts "Reading $database"
if {[file extension $database] eq ".odb"} {
  read_db $database
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  read_def $database
}
