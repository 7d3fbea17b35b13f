# The power check's run on the changed design: the sustained workload, whose cases the
# patched copy of the sources holds
[power]
workload = "test=workload,tables=crystal,cases=cases"
