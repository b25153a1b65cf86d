# ============================================================================
# pdn.tcl  Top power grid
# ============================================================================
# Rails on M1 and M2 and M5 straps in the top's own rows, M6 to M9 straps
# over the whole die. The M6 straps cross the banks' M5 supply pins, and
# the M9 straps are the unit's supply pins.

source flow/lib/setup.tcl

hbu::supply_nets

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M9
hbu::rails core
hbu::straps core $hbu::strap
add_pdn_connect -grid core -layers {M2 M5}

foreach strap $hbu::mesh {
    hbu::straps core $strap
}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays between M6 and M7 and between M8 and M9 break the
# cut spacing rules, so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
hbu::macro_grid banks $hbu::macro_master {M5 M6} 0.0
