source $::env(FLOW_SETUP)
set corner $::env(VIEW_CORNER)
set work $::env(ABSTRACT_WORK)

set ::clock_tree_built 1
read_db $build/final.odb
read_sdc $work/block.sdc
source $platform/setRC.tcl
read_spef -corner $corner $build/final.spef

# clock figures, with the constraints' uncertainty as the views count it
with_output_to_variable periods {report_clock_min_period}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![regexp "(?n)^$name period_min = (\\S+)" $periods -> period]} {
    error "no minimum period reported for $name"
  }
  with_output_to_variable latency_report {report_clock_latency -clock $name -digits 2}
  if {![regexp {(-?[\d.]+)\s+(-?[\d.]+) latency} $latency_report -> earliest latest]} {
    error "no latency reported for $name"
  }
  puts "CLOCK $corner $name period_min $period"
  puts "CLOCK $corner $name latency $earliest $latest"
  puts [format "CLOCK %s %s mean %.2f" $corner $name [mean_clock_arrival $name]]
}

# port paths from an ideal clock edge at zero delay, with no uncertainty
unset_clock_uncertainty [all_clocks]
set table [open $work/ports.tsv]
foreach line [split [string trim [read $table]] "\n"] {
  lassign [split $line "\t"] name direction clock
  if {$direction eq "output"} {
    with_output_to_variable text {report_arrival [get_ports $name]}
    set kind arrival
  } else {
    with_output_to_variable text {report_slack [get_ports $name]}
    set kind slack
  }
  puts "PORT $corner block $name $kind [join [split [string trim $text] "\n"] |]"
}
close $table
puts DONE
