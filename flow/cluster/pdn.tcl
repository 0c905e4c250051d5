# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells and the mesh
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
# three straps of each rail on M8 and M9 in every 40 um bump period, so that each core has eleven of
# each rail across it; the first set keeps the bumps (VSS at 10 um, VDD at 30 um) on their crossings
foreach layer {M8 M9} {
  add_pdn_stripe -grid top -layer $layer -width 1.6 -spacing 18.4 -pitch 40.0 -offset 10.0
  add_pdn_stripe -grid top -layer $layer -width 1.6 -spacing 18.4 -pitch 40.0 -offset 3.333 -starts_with POWER
  add_pdn_stripe -grid top -layer $layer -width 1.6 -spacing 18.4 -pitch 40.0 -offset 16.667 -starts_with POWER
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# the default cut arrays break the via spacing rules between M6 and M7 and between M8 and M9
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# cores land on their M6 straps through M7
define_pdn_grid -name cores -voltage_domains CORE -macro -cells mce_core -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid cores -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_connect -grid cores -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid cores -layers {M7 M8}

pdngen
