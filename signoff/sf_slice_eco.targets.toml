# Revision B targets

# West edge
# Revision B tightens the request inputs and the response outputs. The
# ready signals keep revision A's budgets.
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.550]

# ECO size
# Each figure is a share of the base's placed standard cells, which are the
# final layout's less the added and plus the removed ones.
[[goal]]
figure = "eco_added_pct"
value = "100.0 * cells_added / (placed_cells - cells_added + cells_removed)"
max = 3.0

[[goal]]
figure = "eco_resized_pct"
value = "100.0 * cells_resized / (placed_cells - cells_added + cells_removed)"
max = 3.0

[[goal]]
figure = "eco_moved_pct"
value = "100.0 * cells_moved / (placed_cells - cells_added + cells_removed)"
max = 3.0

[[goal]]
figure = "eco_changed_pct"
value = "100.0 * (cells_added + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 3.0

# Power on the workload at the power corner, as in revision A
[[goal]]
figure = "power_mw"
max = 150.0
