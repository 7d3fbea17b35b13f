# The idle run, over its idle stretch alone: the lone events after it are left out
[power]
workload = "test=idle,tables=crystal"
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"
