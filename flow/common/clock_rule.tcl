# Clock net routing rule

# Give every clock net a rule of double spacing, the leaves and the port nets included, because a clock wire
# beside a switching neighbour moves both edges of every path that it clocks
proc apply_clock_rule {name} {
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule $name]
  if {$rule eq "NULL"} {
    create_ndr -name $name -spacing *2
    set rule [$block findNonDefaultRule $name]
  }
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      $net setNonDefaultRule $rule
      incr count
    }
  }
  puts "clock rule: $name on $count clock nets"
  return $count
}
