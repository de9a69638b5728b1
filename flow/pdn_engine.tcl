# Engine grid: rails and M5 straps for its own cells, an M8 and M9 mesh over everything

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $PDN_STRAP_PITCH -offset 0.3
add_pdn_stripe -grid core -layer M8 -width $PDN_MESH_WIDTH -pitch $PDN_MESH_PITCH -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $PDN_MESH_WIDTH -pitch $PDN_MESH_PITCH -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stacked vias keep the V6 cuts 48 nm apart (45 nm at least) and the M6 pads under 640 nm tall
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Drop from the mesh onto the partitions' M5 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {hje_slice hje_dispatch} \
  -halo [concat $MACRO_HALO $MACRO_HALO]
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 6

# Reach the overflow table's M4 pins
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $MACRO_CELLS \
  -halo [concat $MACRO_HALO $MACRO_HALO]
add_pdn_connect -grid macros -layers {M4 M5}
