# Scan flops: every flop but the reset synchronizers' becomes an SDFH
# The kit's SDFH has the pins of DFFHQN plus SE and SI, but odb swaps only
# masters with the same pins, so each flop is rebuilt under its own name.
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set unscanned {}
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} continue
  set name [$inst getName]
  if {[string match {u_rst_core.*} $name] || [string match {u_rst_reg.*} $name]} {
    lappend unscanned $name
    continue
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_$flavour] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped; left unscanned: [join $unscanned {, }]"
