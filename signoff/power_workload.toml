# The power check's run: the sustained workload
[power]
workload = "test=workload,tables=crystal"
