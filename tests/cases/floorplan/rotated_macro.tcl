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
    {{scan_in[0]} M5 141.132 178.848 141.156 179.04}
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
}
