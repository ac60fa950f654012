include = ["signoff/gansu_roc.limits.toml", "signoff/gansu_roc.power.toml", "signoff/gansu_roc.common.toml"]

# power and static drop over the zero sweep after reset, at the start of the workload run
[power]
workload = "+test=workload"
from_ns = "sweep_from_ns"
to_ns = "sweep_to_ns"
