grade_own_checks_1: the own checks on the grade's signed-off layouts
====================================================================

``OWN_TOP_LAYOUT=boucle_mme_1250 OWN_TILE_LAYOUT=mme_tile_1250
OWN_DESIGN=designs/boucle_mme_1250.json make own-checks`` ran in the
checkout at commit a241142 (4 threads, 59 s) on the layouts that
``mme_tile_1250_signoff_2`` and ``boucle_mme_1250_signoff_2`` signed off,
taking both from the sign-off command's own export. Reports are in
``build/own_checks_boucle_mme_1250``. ::

  ok   flat_timing_period_func_ss  clk timed at 800.0 ps, 800.0 ps in the configuration
  ok   flat_timing_setup_func_ss  worst setup slack 14.6 ps, total 0.0 ps over 0 endpoints
  ok   flat_timing_hold_func_ss  worst hold slack 26.3 ps, total 0.0 ps over 0 endpoints
  ok   flat_clock_insertion_func_ss  465.9 ps at g_collector[0].u_collector.g_word[6].stored[52]$_DFF_P_/CLK, earliest 427.8 ps, over 88403 flops, limit 595 ps
  ok   flat_clock_skew_func_ss  38.0 ps across the hierarchy, limit 100 ps
  ok   flat_timing_setup_func_ff  worst setup slack 138.9 ps, total 0.0 ps over 0 endpoints
  ok   flat_timing_hold_func_ff  worst hold slack 5.8 ps, total 0.0 ps over 0 endpoints
  ok   vt_mix_slvt_mme_tile  SLVT 7.1% of cells, limit 28%
  ok   vt_mix_rvt_mme_tile  RVT 79.7% of cells, at least 35%
  ok   vt_mix_slvt_boucle_mme  SLVT 7.5% of cells, limit 28%
  ok   vt_mix_rvt_boucle_mme  RVT 84.6% of cells, at least 35%
  own checks passed: flat_timing vt_mix final_floorplan scan_flush reset_unknowns

The floorplan check read the tile at 61.6% of its rows with cells and taps
and every channel at 11.880 um. The scan flush shifted 256 bits through the
tile's 2 chains (4,955 flops) and the top's 10 (88,401 flops) with none
wrong or unknown, and the reset simulation found every control output known
after reset at both levels, from three random starts each. Shift-mode flat
timing at SS and FF passed as well (setup +5,570.4 ps, hold +5.8 ps).
