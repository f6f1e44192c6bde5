# Every signal net with two or more pins has wiring (DB = database to read)
# The detailed router leaves a net without guides unrouted and says nothing:
# on flow-13 two delay-buffer nets of the ECO were left so, and sign-off
# found them open. The ECO stage runs this on its routed database, and a
# net without wiring fails the stage.
read_db $::env(DB)
set block [ord::get_db_block]
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  lappend unrouted [$net getName]
}
if {[llength $unrouted]} {
  puts "FAIL $::env(DB): [llength $unrouted] nets with two or more pins have no wiring: [lrange $unrouted 0 9]"
  exit 1
}
puts "PASS $::env(DB): every net with two or more pins has wiring"
