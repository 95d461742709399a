# Nancy-DAM setup paths grouped by the units at both ends

# A path's unit is the first part of its instance name, or the port.
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[llength [get_ports -quiet $name]]} { return "port [regsub {\[.*$} $name {}]" }
  return [lindex [split $name .] 0]
}

# Write the worst slack and the endpoint count of each pair, worst first
proc report_unit_pairs {paths out} {
  set groups [dict create]
  set worst [dict create]
  foreach path $paths {
    set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
    dict incr groups $key
    set slack [get_property $path slack]
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} { dict set worst $key $slack }
  }
  foreach key [lsort -command [list apply {{worst a b} {
      expr {[dict get $worst $a] < [dict get $worst $b] ? -1 : 1}
    }} $worst] [dict keys $worst]] {
    puts $out [format "%8.1f ps %6d endpoints  %s" [dict get $worst $key] [dict get $groups $key] $key]
  }
}
