set passed 0
set failed 0

proc item {name figure limit ok} {
  if {$ok} {
    incr ::passed
    puts "PASS $name $figure $limit"
  } else {
    incr ::failed
    puts "FAIL $name $figure $limit"
  }
}

proc detail {text} {
  puts "    $text"
}

proc finish {} {
  puts "SUMMARY $::check_name: $::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

# A check that stops with an error is a failure, never a pass
proc guarded {name body} {
  if {[catch {uplevel 1 $body} message]} {
    item $name error - 0
    detail $message
  }
}
