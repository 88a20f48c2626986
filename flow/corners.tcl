# The kit's SIMPLE libraries carry timing groups on output pins, and the RVT cells have no LEF,
# since RVT is only read for the port driver that the constraints name.
suppress_message STA 1212
suppress_message ORD 2056

# CORNERS
# Slow for setup and fast for hold, both loaded so that repair sees both at once.
define_corners {*}$lib_corners
foreach corner $lib_corners {
  foreach vt {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
      read_liberty -corner $corner [glob $kit/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib]
    }
  }
  read_liberty -corner $corner [glob $kit/asap7sc7p5t_SEQ_LVT_${corner}_nldm_*.lib]
  read_liberty -corner $corner [glob $kit/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib]

  # The SRAM views are typical only, so every corner reads the same file.
  foreach master $sram_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$master.lib
  }
}
