# global connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The M9 straps are the block's supply pins. Layers alternate from M5 up:
# M5 stripes run north-south, M6 east-west, M7 straps north-south, M8
# east-west and M9 north-south, and each pair of neighbours is joined where
# they cross. Run 8 joined M5 to M8 by stacked vias through M6 and M7 under
# each M8 strap, and those stacks left M6 landing pads 1.6 um tall, over the
# deck's 640 nm limit on an M6 shape's height (M6.W.2), and V7 cuts without
# their 11 nm M7 enclosure (V7.M7.EN.1). M7 straps of 0.544 um (on the
# layer's width table, and an odd multiple of its 32 nm minimum) take their
# place. pdngen's default via arrays set cuts 34 nm apart above M5, and the
# deck wants 45, so the M6 to M7 and M8 to M9 vias get explicit cut pitches.
#
# Pitches come from the drop at full load. Run 11's grid (M5 at 5.4 um, M7
# to M9 at 21.6 um) dropped 1.85% on VDD, over the block's 1% share of the
# rail's budget: about 6 mV everywhere from the upper straps, and 12.9 mV
# where clock buffers sit at a row's end beside a macro, 5 um of 18 nm
# rail away from the nearest M5 stripe that meets the rail. M7 to M9 at
# 10.8 um took the same placement to 1.20% (VDD) and 0.98% (VSS), and M5
# at 2.7 um halves the rail run at row ends. M5 carried 11% of its
# signal capacity in run 9 and M7 1.2%.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.416 -pitch 10.8 -offset 7.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macro grids
# The SRAMs bring their supplies on M4 straps, which the core's M5 stripes
# cross over the macro.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -orient {R0 MY MX R180} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
