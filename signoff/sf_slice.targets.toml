# Revision A targets

# Power on the workload at the power corner
[[goal]]
figure = "power_mw"
max = 150.0
