# The idle run on the changed design, over its idle stretch alone: the lone events after it are left out
[power]
workload = "test=idle,tables=crystal,cases=cases"
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"
