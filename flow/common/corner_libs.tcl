# Liberty files of a corner

# Return the standard cells from the flow's platform, which sign-off reads, and the kit's SRAM
proc ulf_corner_libs {corner} {
  set cells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
  set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
  switch -- $corner {
    slow {return [list ${cells}_slow_1p08V_125C.lib ${sram}_slow_1p08V_125C.lib]}
    typ {return [list ${cells}_typ_1p20V_25C.lib ${sram}_typ_1p20V_25C.lib]}
    fast {return [list ${cells}_fast_1p32V_m40C.lib ${sram}_fast_1p32V_m55C.lib]}
  }
  error "no corner $corner, only slow, typ and fast"
}
