# Lewis-PCR hand-off repeat check

set first $env(FIRST_DIR)
set second $env(SECOND_DIR)
set failures 0

proc result {name passed detail} {
  global failures
  puts [format "%-5s %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} { incr failures }
}

# Compare two binary files in blocks
proc same_bytes {one two} {
  set left [open $one rb]
  set right [open $two rb]
  set same 1
  while {$same} {
    set block [read $left 1048576]
    if {$block ne [read $right 1048576]} { set same 0 }
    if {[eof $left]} break
  }
  if {$same && ![eof $right]} { set same [expr {[read $right 1] eq ""}] }
  close $left
  close $right
  return [list $same "byte for byte"]
}

# Compare two text files line by line, leaving out the date lines
# Only the parasitics carry a date (SPEF *DATE). Every other view is written without one.
proc same_text {one two} {
  set left [open $one]
  set right [open $two]
  set count 0
  set difference ""
  while {1} {
    while {[set left_length [gets $left left_line]] >= 0 && [string match {\*DATE *} $left_line]} {}
    while {[set right_length [gets $right right_line]] >= 0 && [string match {\*DATE *} $right_line]} {}
    if {$left_length < 0 || $right_length < 0} {
      if {$left_length != $right_length} { set difference "one file ends at line [expr {$count + 1}]" }
      break
    }
    incr count
    if {$left_line ne $right_line} {
      set difference "line $count differs"
      break
    }
  }
  close $left
  close $right
  if {$difference ne ""} { return [list 0 $difference] }
  return [list 1 "$count lines alike"]
}

# Compare every view
set names [lsort [glob -nocomplain -tails -directory $first *]]
set others [lsort [glob -nocomplain -tails -directory $second *]]
# Both writes must hold the nine views under the same names.
result "views" [expr {[llength $names] >= 9 && $names eq $others}] "[llength $names] files in the first write, [llength $others] in the second"
foreach name $others {
  if {$name ni $names} { result $name 0 "only in the second write" }
}
foreach name $names {
  puts "check_repeat: comparing $name"
  if {![file exists $second/$name]} {
    result $name 0 "missing from the second write"
    continue
  }
  if {[string match *.gds $name]} {
    lassign [same_bytes $first/$name $second/$name] same detail
  } else {
    lassign [same_text $first/$name $second/$name] same detail
  }
  result $name $same $detail
}

puts "check_repeat: $failures failed"
if {$failures} { exit 1 }
