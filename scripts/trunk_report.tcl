# Clock trunk report

# Read the layout
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_def $::env(SLC_DEF)
puts "trunk_report: $::env(SLC_DEF)"

# Measure the trunks against the grade's rule
source [file join [file dirname [info script]] trunk_rule.tcl]

# Print the table by layer and width
puts [format "trunk_report: %d trunk nets, width factor %.1f, spacing factor %.1f, stub reach %.2f um" \
    [llength $trunks] $width_factor $spacing_factor [expr {double($stub_reach) / $dbu}]]
puts [format "%-10s %8s %14s %14s" Layer Width "Trunk (um)" "Stubs (um)"]
foreach key [lsort -unique -dictionary [concat [dict keys $lengths] [dict keys $stub_lengths]]] {
    add_length lengths $key 0.0
    add_length stub_lengths $key 0.0
    lassign $key layer width
    puts [format "%-10s %8s %14.1f %14.1f" $layer $width [dict get $lengths $key] [dict get $stub_lengths $key]]
}
puts [format "trunk_report: %d narrow pieces covered by wide wire, %.1f um of trunk over macros" \
    $covered_count $over_macro]
puts [format "trunk_report: %d trunk segments closer than %.1f times the minimum spacing" \
    [dict size $spacing_faults] $spacing_factor]

# Fail on wire off the rule, over a macro or missing
foreach name [lrange $unrouted 0 19] {
    puts "trunk_report: not routed: $name"
}
foreach fault [lrange $faults 0 19] {
    lassign $fault name layer width along place
    puts [format "trunk_report: off the rule: %s on %s, %.2f um wide, %.2f um long at %s" \
        $name $layer $width $along $place]
}
foreach fault [lrange [dict values $spacing_faults] 0 19] {
    puts "trunk_report: too close: $fault"
}
if {[llength $faults] > 0 || [llength $unrouted] > 0 || $over_macro > 0 || [dict size $spacing_faults] > 0} {
    puts "trunk_report: FAIL, [llength $faults] shapes off the rule, [dict size $spacing_faults] too close,\
        [llength $unrouted] nets not routed"
    exit 1
}
puts "trunk_report: PASS"
