# top grid: M1/M2 rails, M5/M6 straps in the top's own rows, M7 straps over everything at the pitch that the slices
# are placed on, and an M8/M9 mesh under the bump array
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

set strap_pitch $::env(TOP_M7_PITCH)
set bump_pitch $::env(TOP_BUMP_PITCH)
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 at half the M6 pitch, as in the slices: at 5.4 um the clock leaf buffers and window flops at the spine's west end
# drew their ground through rails up to 2.7 um long and a single cut at each level from M2 to M5
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.64 -pitch $strap_pitch -offset 2.0
# M8 and M9 carry the slices' current from the bumps, so both are filled as densely as their 2 um width limit and 1 um
# wide-metal spacing allow, VDD and VSS alternating. The M9 pair pitch is 100/15 um, so that a VSS strap lies under
# each VSS bump column and a VDD strap 50 um further east under each VDD column, and every 20 um pad covers three
# straps of its own net.
set m8_pitch 6.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing [expr {$m8_pitch / 2 - 2.0}] -pitch $m8_pitch -offset 1.0
set m9_pitch [expr {round(2000.0 * $bump_pitch / 15) / 1000.0}]
set vss_column [expr {$bump_pitch / 2 - 0.8}]
set m9_offset [expr {$vss_column - 3 * $m9_pitch}]
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.33 -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the default via arrays between M6 and M7 and between M8 and M9 break the spacing rules of those cuts
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name slices -macro -cells src_slice -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name sram -macro -cells fakeram7_2048x39 -halo {1 1 1 1}
add_pdn_connect -grid sram -layers {M4 M5}

# alert buffers: the east edge lies 45 to 60 um from the last VDD bump column, so the buffers' own stack from M8 down
# to their M4 pins is made as short as it can be. These straps replace the core grid's M5 to M7 over each buffer.
define_pdn_grid -name alert_buffers -macro -cells fakeram_256x64 -halo {1 1 1 1}
add_pdn_stripe -grid alert_buffers -layer M5 -width 0.216 -spacing 0.096 -pitch 1.8 -offset 0.3
add_pdn_stripe -grid alert_buffers -layer M6 -width 0.576 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid alert_buffers -layer M7 -width 0.544 -spacing 0.752 -pitch 2.592 -offset 0.5
add_pdn_connect -grid alert_buffers -layers {M2 M5}
add_pdn_connect -grid alert_buffers -layers {M4 M5}
add_pdn_connect -grid alert_buffers -layers {M5 M6}
add_pdn_connect -grid alert_buffers -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid alert_buffers -layers {M7 M8}
