# slc_top antenna repair on the global routes

# Repair slew and load once more after the stage's timing repair
# Setup repair can leave a long net behind a small rebuffer (an inverter drove
# 818 um at 1.29 ns against the 1.2 ns limit), and the stage checks slew only
# before it.
estimate_parasitics -global_routing
repair_design
detailed_placement

# Route every net again after the repairs of this stage
# The repairs' incremental updates left an edge or two over capacity, which
# the congestion rounds of a full route remove.
global_route -congestion_iterations 50 -verbose

# Repair with a margin below the kit's ratios
# Detailed routes come out a little longer than the global ones, so the
# margin keeps nets that just pass here from failing after detailed routing.
set diodes [repair_antennas $::env(SLC_ANTENNA_CELL) -ratio_margin $::env(SLC_ANTENNA_MARGIN)]
puts "antennas: repair added [llength $diodes] diodes"
global_connect
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
