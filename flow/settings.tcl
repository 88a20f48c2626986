set variant $::env(VARIANT)
set build $::env(BUILD_DIR)
set kit $::env(KIT_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

# KIT
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_masters {fakeram_256x64 fakeram_256x128}
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L

# RVT is read only for the port driver that the constraints name.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* *_ASAP7_75t_R}

# FLOORPLAN
set utilization [dict create base 0.50 revb 0.55]
set utilization_tolerance 0.005
# Core of the outline fixed at RTL freeze, in um: sized for the targets above from that netlist's
# 11,380 um2 of cells, about 2:1, with heights on the M4 pitch so that north macros flush with
# the top edge have their pins on tracks.
set outline [dict create width 260.766 base 130.368 revb 122.448]
set core_margin 2.16                     ;# die edge to core edge, all sides
set front_channel 10.0                   ;# between the particle buffers
set east_zone 8.0                        ;# least width east of the last lane
set macro_halo 1.08                      ;# rows cut around each macro

# PINS
set pin_clearance 1.0                    ;# from a macro outline
set pin_length 0.24

# POWER
set tap_distance 25
set straps [dict create \
  M5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.300} \
  M6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513} \
  M7 {width 0.544 spacing 0.544 pitch 10.8 offset 2.7} \
  M8 {width 1.6 spacing 1.1 pitch 5.4 offset 1.35} \
  M9 {width 1.6 spacing 1.1 pitch 5.4 offset 1.35}]
set sram_straps [dict create \
  M5 {width 0.12 spacing 0.072 pitch 2.7 offset 1.0}]

# PLACEMENT
set place_density 0.62

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7

# SCAN
set scan_chains [dict create clk_core 15 clk_fabric 1]
set scan_enable scan_en

# TIMING
set func_sdc constraints/func.sdc
set shift_sdc constraints/shift.sdc
