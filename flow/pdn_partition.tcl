# Partition grid: M1 and M2 rails, vertical M5 straps as supply pins

define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $PDN_STRAP_PITCH -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Reach the macros' M4 pins from the straps that cross them
if {[llength $MACRO_CELLS]} {
  define_pdn_grid -name macros -voltage_domains CORE -macro -cells $MACRO_CELLS \
    -halo [concat $MACRO_HALO $MACRO_HALO]
  add_pdn_connect -grid macros -layers {M4 M5}
}
