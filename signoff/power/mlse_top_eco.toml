# Power of one bench run over the interval that it prints, for the power ratios.
include = "signoff/mlse_top_eco.toml"

[vars]
power_run = "test=workload,seed=1"
power_from = "steady_start_ns"
power_to = "steady_end_ns"

[power]
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"
