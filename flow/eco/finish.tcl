# ECO'd partition: checks and database

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(SLC_DEF)

# Check the routing rules and the antenna rules
# Dead ends are expected where a cut leaves a stub under a held via.
check_wiring
drt::check_drc -output_file $::env(SLC_DRC)
check_antennas -report_file $::env(SLC_ANTENNA)
foreach {report what} [list $::env(SLC_DRC) "routing rule violations" $::env(SLC_ANTENNA) "antenna violations"] {
    if {[file size $report] > 0} {
        puts "eco_finish: FAIL, $what in $report"
        exit 1
    }
}
write_db $::env(SLC_ODB)
puts "eco_finish: no routing rule or antenna violation, database $::env(SLC_ODB)"
