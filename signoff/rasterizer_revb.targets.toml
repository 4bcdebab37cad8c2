# Revision B's targets: the compositor's new port budgets and the ECO's size. Included ahead of the locked
# limits, so that its port entries bind first.

[[timing.port]]
name = ["seg_*"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["cov_*"]
modes = ["func"]
input_ns = [0.0, 6.6]
output_ns = [0.0, 6.6]

# Cells added or moved against the frozen base
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 800
