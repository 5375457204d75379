# the slice after detailed placement, shortened, with the monitor's keep-out, corridor and supply fingers as built.
# It meets every target, and the monitor access cases each change one thing in it.
set description {
  die {0 0 232.774 179.04}
  core {0.054 0.27 232.686 178.74}
  site {0.054 0.27}
  rows {
    {0.054 0.54 57.294 0.81}
    {0.054 0.81 57.294 1.08}
    {0.054 100.17 30.564 100.44}
    {0.054 114.48 30.564 114.75}
    {0.054 150.12 30.564 150.39}
    {100.116 100.17 108.108 100.44}
    {128.898 100.17 214.002 100.44}
    {128.898 114.48 214.002 114.75}
    {128.898 150.12 214.002 150.39}
    {51.354 100.17 86.076 100.44}
    {51.354 114.48 108.108 114.75}
    {51.354 150.12 108.108 150.39}
  }
  cell_area 12492.7
  tap_area 172.1
  floorplan {cell_area 12140.5 allowance 0.12 utilization 0.5472}
  macros {
    {{g_engine[0].u_metric_ram.u_macro} fakeram_256x128 MY 32.616 95.04 49.336 179.04}
    {{g_engine[1].u_metric_ram.u_macro} fakeram_256x128 MY 110.16 95.04 126.88 179.04}
    {{g_engine[2].u_metric_ram.u_macro} fakeram_256x128 R0 59.346 0 76.066 84}
    {{g_engine[3].u_metric_ram.u_macro} fakeram_256x128 R0 136.89 0 153.61 84}
    {u_boundary_store.u_ram.u_macro fakeram_256x64 MY 76.066 0 92.786 42}
    {{u_extrinsic_store.g_bank[0].u_ram.u_macro} fakeram_256x128 R0 216.054 95.04 232.774 179.04}
    {{u_extrinsic_store.g_bank[1].u_ram.u_macro} fakeram_256x128 MY 153.61 0 170.33 84}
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
    {met_valid M4 0 45.072 0.192 45.096}
    {{met_data[0]} M4 0 46.464 0.192 46.488}
    {{met_data[127]} M4 0 133.92 0.192 133.944}
    {post_valid M4 232.582 5.376 232.774 5.4}
    {{post_llr[0]} M4 232.582 6.864 232.774 6.888}
    {ext_valid M4 232.582 43.344 232.774 43.368}
    {{ext_llr[47]} M4 232.582 80.544 232.774 80.568}
    {clk M5 137.04 178.848 137.064 179.04}
    {clk_reg M5 161.904 178.848 161.928 179.04}
    {rst_n M5 139.2 178.848 139.224 179.04}
    {rst_reg_n M5 163.152 178.848 163.176 179.04}
    {reg_req M5 164.448 178.848 164.472 179.04}
    {{reg_rdata[15]} M5 212.4 178.848 212.424 179.04}
    {scan_en M5 140.448 178.848 140.472 179.04}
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
  }
  supply {
    M8 {STRIPE FOLLOWPIN DRCFILL 232.632}
    M6 {DRCFILL 0.168}
    M5 {DRCFILL 0.138}
    M9 {STRIPE 178.519}
    M2 {FOLLOWPIN 232.632}
    M1 {FOLLOWPIN 232.632}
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
      {{g_engine[2].u_engine.word[33]$_DFF_P_} SDFHx1_ASAP7_75t_R clk}
      {{g_engine[2].u_engine.word[32]$_DFF_P_} SDFHx1_ASAP7_75t_R clk}
      {{g_engine[2].u_engine.word[0]$_DFF_P_} SDFHx1_ASAP7_75t_R clk}
    }}
    {{scan_in[1]} {scan_out[1]} {
      {{g_engine[3].u_engine.entry[310]$_DFF_P_} SDFHx1_ASAP7_75t_R clk}
      {{g_engine[3].u_engine.entry[334]$_DFF_P_} SDFHx1_ASAP7_75t_R clk}
      {{g_engine[3].u_engine.entry[308]$_DFF_P_} SDFHx1_ASAP7_75t_R clk}
    }}
    {{scan_in[2]} {scan_out[2]} {
      {{g_engine[2].u_engine.entry[1276]$_DFF_P_} SDFHx1_ASAP7_75t_R clk}
      {{g_engine[2].u_engine.entry[1277]$_DFF_P_} SDFHx1_ASAP7_75t_R clk}
      {{g_engine[2].u_engine.entry[1274]$_DFF_P_} SDFHx1_ASAP7_75t_R clk}
    }}
    {{scan_in[3]} {scan_out[3]} {
      {{u_prior.g_queue[1].value[37]$_DFF_P_} SDFHx1_ASAP7_75t_R clk}
      {{u_prior.g_queue[1].value[8]$_DFF_P_} SDFHx1_ASAP7_75t_R clk}
      {{u_prior.g_queue[1].value[10]$_DFF_P_} SDFHx1_ASAP7_75t_R clk}
    }}
    {{scan_in[4]} {scan_out[4]} {
      {{g_engine[0].u_llr_lane.gamma_beta[84]$_DFF_P_} SDFHx1_ASAP7_75t_R clk}
      {{g_engine[0].u_llr_lane.gamma_beta[60]$_DFF_P_} SDFHx1_ASAP7_75t_R clk}
      {{g_engine[0].u_llr_lane.gamma_beta[128]$_DFF_P_} SDFHx1_ASAP7_75t_R clk}
    }}
    {{scan_in[5]} {scan_out[5]} {
      {{g_engine[1].u_llr_lane.pair_max[120]$_DFF_P_} SDFHx1_ASAP7_75t_R clk}
      {{g_engine[1].u_llr_lane.prior1_s2[1]$_DFF_P_} SDFHx1_ASAP7_75t_R clk}
      {{g_engine[1].u_llr_lane.pair_max[82]$_DFF_P_} SDFHx1_ASAP7_75t_R clk}
    }}
    {{scan_in[6]} {scan_out[6]} {
      {{g_engine[0].u_engine.entry[516]$_DFF_P_} SDFHx1_ASAP7_75t_R clk}
      {{g_engine[0].u_engine.entry[518]$_DFF_P_} SDFHx1_ASAP7_75t_R clk}
      {{g_engine[0].u_engine.entry[519]$_DFF_P_} SDFHx1_ASAP7_75t_R clk}
    }}
    {{scan_in[7]} {scan_out[7]} {
      {{u_reg_port.reg_rdata[12]$_DFFE_PP_} SDFHx1_ASAP7_75t_R clk_reg}
      {{u_reg_port.reg_rdata[10]$_DFFE_PP_} SDFHx1_ASAP7_75t_R clk_reg}
      {scan_lockup_7 DLLx1_ASAP7_75t_R clk_reg}
      {{g_engine[1].u_engine.forward_branch[88]$_DFF_P_} SDFHx1_ASAP7_75t_R clk}
    }}
  }
  sequential {
    {{g_engine[2].u_engine.word[33]$_DFF_P_} SDFHx1_ASAP7_75t_R}
    {{g_engine[2].u_engine.word[32]$_DFF_P_} SDFHx1_ASAP7_75t_R}
    {{g_engine[2].u_engine.word[0]$_DFF_P_} SDFHx1_ASAP7_75t_R}
    {{g_engine[3].u_engine.entry[310]$_DFF_P_} SDFHx1_ASAP7_75t_R}
    {{g_engine[3].u_engine.entry[334]$_DFF_P_} SDFHx1_ASAP7_75t_R}
    {{g_engine[3].u_engine.entry[308]$_DFF_P_} SDFHx1_ASAP7_75t_R}
    {{g_engine[2].u_engine.entry[1276]$_DFF_P_} SDFHx1_ASAP7_75t_R}
    {{g_engine[2].u_engine.entry[1277]$_DFF_P_} SDFHx1_ASAP7_75t_R}
    {{g_engine[2].u_engine.entry[1274]$_DFF_P_} SDFHx1_ASAP7_75t_R}
    {{u_prior.g_queue[1].value[37]$_DFF_P_} SDFHx1_ASAP7_75t_R}
    {{u_prior.g_queue[1].value[8]$_DFF_P_} SDFHx1_ASAP7_75t_R}
    {{u_prior.g_queue[1].value[10]$_DFF_P_} SDFHx1_ASAP7_75t_R}
    {{g_engine[0].u_llr_lane.gamma_beta[84]$_DFF_P_} SDFHx1_ASAP7_75t_R}
    {{g_engine[0].u_llr_lane.gamma_beta[60]$_DFF_P_} SDFHx1_ASAP7_75t_R}
    {{g_engine[0].u_llr_lane.gamma_beta[128]$_DFF_P_} SDFHx1_ASAP7_75t_R}
    {{g_engine[1].u_llr_lane.pair_max[120]$_DFF_P_} SDFHx1_ASAP7_75t_R}
    {{g_engine[1].u_llr_lane.prior1_s2[1]$_DFF_P_} SDFHx1_ASAP7_75t_R}
    {{g_engine[1].u_llr_lane.pair_max[82]$_DFF_P_} SDFHx1_ASAP7_75t_R}
    {{g_engine[0].u_engine.entry[516]$_DFF_P_} SDFHx1_ASAP7_75t_R}
    {{g_engine[0].u_engine.entry[518]$_DFF_P_} SDFHx1_ASAP7_75t_R}
    {{g_engine[0].u_engine.entry[519]$_DFF_P_} SDFHx1_ASAP7_75t_R}
    {{u_reg_port.reg_rdata[12]$_DFFE_PP_} SDFHx1_ASAP7_75t_R}
    {{u_reg_port.reg_rdata[10]$_DFFE_PP_} SDFHx1_ASAP7_75t_R}
    {scan_lockup_7 DLLx1_ASAP7_75t_R}
    {{g_engine[1].u_engine.forward_branch[88]$_DFF_P_} SDFHx1_ASAP7_75t_R}
  }
}

# the spare islands of the base with spares
source [file join [file dirname [info script]] spare_islands.tcl]
