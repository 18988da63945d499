# ============================================================================
# mtf_refit_3lane_full_rate.toml: derivative's power with its lanes at full rate
# ============================================================================

# The derivative's configuration with the power window of its workload's
# throughput window (cycles 2,174 to 3,674 after reset), where every lane
# stage holds a candidate. Run with --only bench,power,ir for the power and
# static drop at full rate.
include = ["signoff/mtf_refit_3lane.toml"]

[power]
workload = "case=workload,cases=cases"
from_ns  = 2200
to_ns    = 3650
