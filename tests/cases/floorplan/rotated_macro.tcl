# extrinsic bank 0 is turned by 180 degrees, so that its pins face the east edge.
# Everything else meets the targets, and the floorplan check must fail on the orientation alone.
set description {
  die {0 0 232.774 179.04}
  core {0.054 0.27 232.686 179.01}
  site {0.054 0.27}
  rows {
    {0.054 0.27 30.618 0.54}
    {94.824 0.27 134.892 0.54}
    {0.054 100.17 86.076 100.44}
    {100.116 100.17 108.162 100.44}
    {0.054 114.48 30.618 114.75}
  }
  cell_area 12377.7
  tap_area 172.4
  floorplan {cell_area 11997.4 allowance 0.12 utilization 0.54}
  macros {
    {{g_engine[0].u_metric_ram.u_macro} fakeram_256x128 MY 32.616 95.04 49.336 179.04}
    {{g_engine[2].u_metric_ram.u_macro} fakeram_256x128 R0 59.346 0 76.066 84.0}
    {{u_boundary_store.u_ram.u_macro} fakeram_256x64 MY 76.066 0 92.786 42.0}
    {{g_engine[1].u_metric_ram.u_macro} fakeram_256x128 MY 110.16 95.04 126.88 179.04}
    {{g_engine[3].u_metric_ram.u_macro} fakeram_256x128 R0 136.89 0 153.61 84.0}
    {{u_extrinsic_store.g_bank[1].u_ram.u_macro} fakeram_256x128 MY 153.61 0 170.33 84.0}
    {{u_extrinsic_store.g_bank[0].u_ram.u_macro} fakeram_256x128 R180 216.054 95.04 232.774 179.04}
  }
  blockages {{86.11 100.424 100.11 114.424 0}}
  obstructions {
    {M1 86.11 100.424 100.11 114.424}
    {M2 86.11 100.424 100.11 114.424}
    {M3 86.11 100.424 100.11 114.424}
    {M4 86.11 100.424 100.11 114.424}
    {M5 86.11 100.424 100.11 114.424}
    {M6 86.11 100.424 100.11 114.424}
    {M7 86.11 100.424 100.11 114.424}
    {M5 92.11 114.424 94.11 179.04}
    {M7 92.11 114.424 94.11 179.04}
  }
  keepout_cells 0
  legalized 1
  pins {
    {met_valid M4 0 60.348 0.192 60.372}
    {{met_data[0]} M4 0 61.02 0.192 61.044}
    {post_valid M4 232.582 5.28 232.774 5.304}
    {{ext_llr[0]} M4 232.582 40.32 232.774 40.344}
    {clk M5 137.052 178.848 137.076 179.04}
    {rst_n M5 139.092 178.848 139.116 179.04}
    {{scan_in[0]} M5 141.696 178.848 141.72 179.04}
    {{scan_in[1]} M5 142.992 178.848 143.016 179.04}
    {{scan_in[2]} M5 144.24 178.848 144.264 179.04}
    {{scan_in[3]} M5 145.488 178.848 145.512 179.04}
    {{scan_in[4]} M5 146.736 178.848 146.76 179.04}
    {{scan_in[5]} M5 148.032 178.848 148.056 179.04}
    {{scan_in[6]} M5 149.28 178.848 149.304 179.04}
    {{scan_in[7]} M5 150.528 178.848 150.552 179.04}
    {{scan_out[0]} M5 151.824 178.848 151.848 179.04}
    {{scan_out[1]} M5 153.072 178.848 153.096 179.04}
    {{scan_out[2]} M5 154.32 178.848 154.344 179.04}
    {{scan_out[3]} M5 155.616 178.848 155.64 179.04}
    {{scan_out[4]} M5 156.864 178.848 156.888 179.04}
    {{scan_out[5]} M5 158.112 178.848 158.136 179.04}
    {{scan_out[6]} M5 159.408 178.848 159.432 179.04}
    {{scan_out[7]} M5 160.656 178.848 160.68 179.04}
    {reg_req M5 168.708 178.848 168.732 179.04}
  }
  supply {
    M1 {FOLLOWPIN 232.632}
    M2 {FOLLOWPIN 232.632}
    M5 {NONE 0.1}
    M8 {FOLLOWPIN 232.632}
    M9 {STRIPE 178.74}
  }
  supply_pins M9
  fingers {
    {VDD 86.272 101.44 86.816 113.408}
    {VSS 88.384 101.44 88.928 113.408}
    {VSS 89.024 101.44 89.568 113.408}
    {VDD 91.072 101.44 91.616 113.408}
    {VDD 91.712 101.44 92.256 113.408}
    {VSS 93.76 101.44 94.304 113.408}
    {VSS 94.4 101.44 94.944 113.408}
    {VDD 96.512 101.44 97.056 113.408}
    {VDD 97.152 101.44 97.696 113.408}
    {VSS 99.2 101.44 99.744 113.408}
  }
  monitor_fingers {
    {VDD 86.272 101.44 86.816 113.408}
    {VSS 88.384 101.44 88.928 113.408}
    {VSS 89.024 101.44 89.568 113.408}
    {VDD 91.072 101.44 91.616 113.408}
    {VDD 91.712 101.44 92.256 113.408}
    {VSS 93.76 101.44 94.304 113.408}
    {VSS 94.4 101.44 94.944 113.408}
    {VDD 96.512 101.44 97.056 113.408}
    {VDD 97.152 101.44 97.696 113.408}
    {VSS 99.2 101.44 99.744 113.408}
  }
  straps {
    {VDD 85.654 0.261 87.254 178.78}
    {VSS 88.354 0.261 89.954 178.749}
    {VDD 91.054 0.261 92.654 178.749}
    {VSS 93.754 0.23 95.354 178.749}
    {VDD 96.454 0.261 98.054 178.78}
    {VSS 99.154 0.23 100.754 178.749}
  }
  regions {
    keepout {
      supply {
        M8 {145 {VSS 94.3 112.67 94.34 112.71}}
        M9 {102 {VSS 94.3 112.67 94.34 112.71}}
      }
      finger {
        M7 {1450 {VSS 99.621 112.658 99.675 112.712}}
        M8 {2664 {VSS 99.621 112.658 99.675 112.712}}
        M9 {1200 {VSS 99.64 112.67 99.68 112.71}}
      }
      wire {}
      via {}
      fill {}
    }
    corridor {
      supply {
        M1 {478 {VSS 51.354 178.461 108.108 178.479}}
        M2 {478 {VSS 50.554 178.461 108.108 178.479}}
        M8 {239 {VSS 50.554 114.65 108.108 114.85}}
        M9 {2 {VSS 93.754 0.23 95.354 178.749}}
      }
      finger {}
      wire {}
      via {}
      fill {}
    }
  }
  chains {
    {{scan_in[0]} {scan_out[0]} {
      {{g_engine[2].u_engine.u_forward.metric[37]$_DFF_P_} SDFHx1_ASAP7_75t_R clk}
      {{g_engine[2].u_engine.u_forward.metric[39]$_DFF_P_} SDFHx1_ASAP7_75t_R clk}
      {{g_engine[2].u_engine.u_forward.metric[38]$_DFF_P_} SDFHx1_ASAP7_75t_R clk}
    }}
    {{scan_in[1]} {scan_out[1]} {
      {{g_engine[3].u_engine.lane_alpha[2]$_SDFF_PN0_} SDFHx1_ASAP7_75t_R clk}
      {{g_engine[3].u_engine.entry[1023]$_DFF_P_} SDFHx1_ASAP7_75t_R clk}
      {{g_engine[3].u_engine.entry[1021]$_DFF_P_} SDFHx1_ASAP7_75t_R clk}
    }}
    {{scan_in[2]} {scan_out[2]} {
      {{g_engine[2].u_engine.entry[1044]$_DFF_P_} SDFHx1_ASAP7_75t_R clk}
      {{g_engine[2].u_engine.entry[1203]$_DFF_P_} SDFHx1_ASAP7_75t_R clk}
      {{g_engine[2].u_engine.entry[1130]$_DFF_P_} SDFHx1_ASAP7_75t_R clk}
    }}
    {{scan_in[3]} {scan_out[3]} {
      {{g_engine[2].u_engine.entry[168]$_DFF_P_} SDFHx1_ASAP7_75t_R clk}
      {{g_engine[2].u_engine.lane_alpha[27]$_SDFF_PN0_} SDFHx1_ASAP7_75t_R clk}
      {{g_engine[2].u_engine.lane_alpha[30]$_SDFF_PN0_} SDFHx1_ASAP7_75t_R clk}
    }}
    {{scan_in[4]} {scan_out[4]} {
      {{g_engine[0].u_llr_lane.pair_max[12]$_DFF_P_} SDFHx1_ASAP7_75t_R clk}
      {{g_engine[0].u_llr_lane.pair_max[14]$_DFF_P_} SDFHx1_ASAP7_75t_R clk}
      {{g_engine[0].u_llr_lane.pair_max[21]$_DFF_P_} SDFHx1_ASAP7_75t_R clk}
    }}
    {{scan_in[5]} {scan_out[5]} {
      {{g_engine[0].u_engine.entry[1041]$_DFF_P_} SDFHx1_ASAP7_75t_R clk}
      {{g_engine[0].u_engine.entry[1040]$_DFF_P_} SDFHx1_ASAP7_75t_R clk}
      {{g_engine[0].u_engine.entry[1126]$_DFF_P_} SDFHx1_ASAP7_75t_R clk}
    }}
    {{scan_in[6]} {scan_out[6]} {
      {{g_engine[0].u_engine.entry[92]$_DFF_P_} SDFHx1_ASAP7_75t_R clk}
      {{g_engine[0].u_engine.entry[1124]$_DFF_P_} SDFHx1_ASAP7_75t_R clk}
      {{g_engine[0].u_engine.entry[608]$_DFF_P_} SDFHx1_ASAP7_75t_R clk}
    }}
    {{scan_in[7]} {scan_out[7]} {
      {{u_reg_reset_sync.sync_meta$_DFF_P_} SDFHx1_ASAP7_75t_R clk_reg}
      {{u_reg_reset_sync.q$_DFF_P_} SDFHx1_ASAP7_75t_R clk_reg}
      {scan_lockup_7 DLLx1_ASAP7_75t_R clk_reg}
      {{g_engine[1].u_engine.entry_write[35]$_DFF_P_} SDFHx1_ASAP7_75t_R clk}
    }}
  }
  sequential {
    {{g_engine[2].u_engine.u_forward.metric[37]$_DFF_P_} SDFHx1_ASAP7_75t_R}
    {{g_engine[2].u_engine.u_forward.metric[39]$_DFF_P_} SDFHx1_ASAP7_75t_R}
    {{g_engine[2].u_engine.u_forward.metric[38]$_DFF_P_} SDFHx1_ASAP7_75t_R}
    {{g_engine[3].u_engine.lane_alpha[2]$_SDFF_PN0_} SDFHx1_ASAP7_75t_R}
    {{g_engine[3].u_engine.entry[1023]$_DFF_P_} SDFHx1_ASAP7_75t_R}
    {{g_engine[3].u_engine.entry[1021]$_DFF_P_} SDFHx1_ASAP7_75t_R}
    {{g_engine[2].u_engine.entry[1044]$_DFF_P_} SDFHx1_ASAP7_75t_R}
    {{g_engine[2].u_engine.entry[1203]$_DFF_P_} SDFHx1_ASAP7_75t_R}
    {{g_engine[2].u_engine.entry[1130]$_DFF_P_} SDFHx1_ASAP7_75t_R}
    {{g_engine[2].u_engine.entry[168]$_DFF_P_} SDFHx1_ASAP7_75t_R}
    {{g_engine[2].u_engine.lane_alpha[27]$_SDFF_PN0_} SDFHx1_ASAP7_75t_R}
    {{g_engine[2].u_engine.lane_alpha[30]$_SDFF_PN0_} SDFHx1_ASAP7_75t_R}
    {{g_engine[0].u_llr_lane.pair_max[12]$_DFF_P_} SDFHx1_ASAP7_75t_R}
    {{g_engine[0].u_llr_lane.pair_max[14]$_DFF_P_} SDFHx1_ASAP7_75t_R}
    {{g_engine[0].u_llr_lane.pair_max[21]$_DFF_P_} SDFHx1_ASAP7_75t_R}
    {{g_engine[0].u_engine.entry[1041]$_DFF_P_} SDFHx1_ASAP7_75t_R}
    {{g_engine[0].u_engine.entry[1040]$_DFF_P_} SDFHx1_ASAP7_75t_R}
    {{g_engine[0].u_engine.entry[1126]$_DFF_P_} SDFHx1_ASAP7_75t_R}
    {{g_engine[0].u_engine.entry[92]$_DFF_P_} SDFHx1_ASAP7_75t_R}
    {{g_engine[0].u_engine.entry[1124]$_DFF_P_} SDFHx1_ASAP7_75t_R}
    {{g_engine[0].u_engine.entry[608]$_DFF_P_} SDFHx1_ASAP7_75t_R}
    {{u_reg_reset_sync.sync_meta$_DFF_P_} SDFHx1_ASAP7_75t_R}
    {{u_reg_reset_sync.q$_DFF_P_} SDFHx1_ASAP7_75t_R}
    {scan_lockup_7 DLLx1_ASAP7_75t_R}
    {{g_engine[1].u_engine.entry_write[35]$_DFF_P_} SDFHx1_ASAP7_75t_R}
  }
}

# the spare islands of the base with spares
source [file join [file dirname [info script]] spare_islands.tcl]
