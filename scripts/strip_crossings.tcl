# Counts the signal nets with pins on both sides of strip M in a stage database, a pin of a strip M
# macro counted on the side that it faces (the rule of flow/strip_sides.tcl).
#   FPN_BUILD=<build folder> FPN_DATABASE=<stage database> openroad -exit -no_init scripts/strip_crossings.tcl
source flow/setup.tcl
read_db $::env(FPN_DATABASE)
source flow/strip_sides.tcl
lassign [strip_m_span] low high
set crossing 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set sides [dict create]
  foreach iterm [$net getITerms] {
    lassign [strip_pin_point $iterm] x y
    dict set sides [strip_side $y $low $high] 1
  }
  if {[dict exists $sides south] && [dict exists $sides north]} {
    incr crossing
  }
}
puts [format "strip M from %.2f to %.2f um: %d signal nets with pins on both sides" \
  [ord::dbu_to_microns $low] [ord::dbu_to_microns $high] $crossing]
