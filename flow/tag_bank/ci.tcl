# CI PLACEMENT
# CI holds the bank to its constraints, macros and supplies, and full runs judge its
# timing, so it places without the timing-driven passes and setup repair.
set place_modes {}
set place_repair_timing 0
