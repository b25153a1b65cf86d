# ============================================================================
# pdn.tcl  Bank power grid
# ============================================================================
# Rails on M1 and M2, M5 straps across the whole bank that are also its
# supply pins, and the macros' M4 supply pins joined to the straps above.

source flow/lib/setup.tcl

hbu::supply_nets

define_pdn_grid -name core -voltage_domains CORE -pins [dict get $hbu::strap layer]
hbu::rails core
hbu::straps core $hbu::strap
add_pdn_connect -grid core -layers {M2 M5}

hbu::macro_grid macros $hbu::macro_master {M4 M5} 1.0
