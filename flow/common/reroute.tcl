# Count of the router's markers in its report

proc marker_count {report} {
  set channel [open $report]
  set count [regexp -all {violation type:} [read $channel]]
  close $channel
  return $count
}

# Nets named in the router's markers
proc marker_nets {report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set nets {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    dict set nets $name 1
  }
  return [dict keys $nets]
}
