# Supply of level dre32: workload and the feed points of the assumed chip grid
[power]
workload = "test=workload"
