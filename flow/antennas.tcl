# Antenna repair on routed wires

# Repair antennas and route the changes, for at most three rounds
# The repair reroutes globally, which stopped on congestion (GRT-0232) once the diodes of global routing were in
# place, so it may exceed the capacity here. The detailed route that follows resolves the overflow.
proc repair_routed_antennas {label} {
  set antennas $::report_dir/${label}_antennas.txt
  for {set round 1} {$round <= 3 && [check_antennas -report_file $antennas] > 0} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 -allow_congestion
    detailed_route -output_drc $::report_dir/${label}_drc.rpt -verbose 1
  }
  check_antennas -report_file $antennas
}
