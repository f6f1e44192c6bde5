# Power grid: M1/M2 rails, M5/M6 straps over cells and macros, M8/M9 mesh as supply pins
source flow/setup.tcl
open_stage floorplan

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M8 straps sit in the gaps between the M6 pairs (M6 fills 0.513 to 1.185 um of
# each 5.4 um), so a VSS stack from M5 to M8 never lands on a VDD M6 strap and
# the reverse; one strap of each net every 10.8 um keeps every row within
# 5.4 um of M5 from its net's M8 (flow-9 had 20 um, and 55.8 mV at the top
# rows between the tile buffers, 18 um from the nearest VDD strap).
# The straps are 0.576 um wide where flow-10's were 1.6 um: the M6 pad of a
# stack from M5 takes the strap's width, and M6 may be at most 0.64 um wide
# across its direction (M6.W.2, 355 markers on flow-10). An estimate of the
# static drop on flow-10's placement rose from 1.05% to 1.19% on VDD and to
# 1.11% on VSS with them.
add_pdn_stripe -grid core -layer M8 -nets {VDD} -width 0.576 -pitch 10.8 -offset 2.75
add_pdn_stripe -grid core -layer M8 -nets {VSS} -width 0.576 -pitch 10.8 -offset 8.15
# One more VDD strap above the top VSS strap. The top VDD strap of the pitch
# lies 7.2 um below the core's top edge, and the channel between the two tile
# buffers, which has one M5 strap of each net, drew its top rows' current
# along that M5 from there: flow-12's worst VDD drop, 3.04% at (19.2, 173.6)
# um, against 1.73% on VSS, whose top strap is 1.6 um from the edge.
add_pdn_stripe -grid core -layer M8 -nets {VDD} -width 0.288 -pitch 10.8 -offset 171.6
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 runs east-west like M8, so the mesh is reached from the M5 straps. The
# kit's default via arrays stand closer than the deck's V6, V7 and V8
# spacing, so the cuts are spread to 0.114 um.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macros
# The SRAM supply pins are M4 bars across each macro. The core straps stop
# at the macro halos, so each macro carries its own M5 and M6 straps up to
# the mesh; the M5 offset keeps every strap clear of the pin bars' ends.
# The macro grid has no M6: its M6 straps met the core's at the halo edge off
# the core's pitch, and the joined shapes broke M6.W.2 (105 markers on
# flow-9). The core straps stop at the halo. Above and below a macro the halo
# is 0.5 um, so that the core's M5 straps still cross the rail of the first
# row (rows stop 1.08 um short of a macro); flow-9's 1.08 um cut them off that
# rail, which then drew its current 16 um along M2 (30.6 mV on VSS). The
# pin edges keep 1.08 um.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $macro_halo 0.5 $macro_halo 0.5]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.114 0.114}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build_dir/pdn.odb
