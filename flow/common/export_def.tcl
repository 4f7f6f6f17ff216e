# Database to DEF

puts "export_def: $::env(SLC_ODB) to $::env(SLC_DEF)"
read_db $::env(SLC_ODB)
write_def $::env(SLC_DEF)
