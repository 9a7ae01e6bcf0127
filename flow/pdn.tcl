# Power grid

# Connect supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid with block pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0

# Cover M8 and M9 densely with straps just under the 2 um width limit, since no signal runs there
# With 1.6 um straps on a 21.6 um pitch the static drop reached 4.5% of the supply at the memories.
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 1.0

# Stack the vias, with cut pitches that keep V6 and V8 spacing legal
# M6 and M8 both run horizontally, so sparse vertical M7 straps join them.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the core grid's M5 straps, which run over the memories, to their M4 supply stripes
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x128} \
  -orient {R0 MX MY R180} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid memories -layers {M4 M5}

# Each meta memory draws the most current for its pins' length, and its static drop at 5 mW and 1.0 ns reached
# 2.2% of the supply through the core grid's M5 pairs alone. One more M5 pair over each, midway between the core
# grid's two pairs (centres 4.28 and 4.472 um from the memory's left edge), joins its M4 supply stripes to the M6
# straps above and brings that drop to about 1.55%. A memory may lie in one macro grid only, so the meta memories
# take a grid of their own; since a macro grid's M5 replaces the core grid's over the macro and its halo, that grid
# draws the core grid's two pairs too (offsets 1.58 and 6.98 um, the core pitch halved). Its halo is half the other
# memories', so that the core straps stop short of the rails beside the macro and keep their vias to them.
define_pdn_grid -name meta_memories -voltage_domains CORE -macro -cells {fakeregfile_128x64} \
  -orient {R0 MX MY R180} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid meta_memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.58
add_pdn_connect -grid meta_memories -layers {M4 M5}
add_pdn_connect -grid meta_memories -layers {M5 M6}
