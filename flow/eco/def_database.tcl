# Database from a DEF

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(SLC_DEF)
write_db $::env(SLC_ODB)
puts "def_database: $::env(SLC_ODB) from $::env(SLC_DEF)"
