# Procedures shared by the project's own checks

proc quit {message} {
  puts "ERROR $message"
  exit 2
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    quit "$name is not set"
  }
  return [string trim $::env($name)]
}

# loads of a pin's net (OpenSTA)
proc load_count {pin} {
  set net [$pin net]
  if {$net eq "NULL"} { return 0 }
  set pins [$net connected_pin_iterator]
  set loads 0
  while {[$pins has_next]} {
    if {[[$pins next] is_load]} { incr loads }
  }
  $pins finish
  return $loads
}
