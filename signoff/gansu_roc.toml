include = ["signoff/gansu_roc.limits.toml", "signoff/gansu_roc.power.toml", "signoff/gansu_roc.common.toml"]

# power over the full-rate segment of the workload run
[power]
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
