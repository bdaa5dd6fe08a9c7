# floorplan
set fp_frozen_core {157.68 97.2}
set fp_utilization_range {0.60 0.68}
set fp_region_max_density 0.72

# the cache's west pins need room to reach the control band, since at this height the cache's foot
# stands 10 um below the band beside the last replay column
set fp_cache_gap 8.64
